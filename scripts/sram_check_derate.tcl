# ----------------------------------------------------------------------------
# sram_check_derate.tcl    SRAM setup and hold checks in one mode's SDC
# ----------------------------------------------------------------------------
source [file dirname [info script]]/check_design.tcl
set check_name sram_check_derate

set netlist  [check_input CHECK_NETLIST]
set sdc      [check_input CHECK_SDC]
if {![info exists ::env(CHECK_LIB_DIR)] || ![file isdirectory $::env(CHECK_LIB_DIR)]} {
    check_stop "CHECK_LIB_DIR, the folder of the flow's SS Liberty copies"
}
set lib_dir $::env(CHECK_LIB_DIR)
set expected 55.0

# Synthesised netlist at SS, ideal clocks
suppress_message STA 1212
set libs [glob -nocomplain $lib_dir/asap7sc7p5t_*_SS_nldm_*.lib]
if {[llength $libs] == 0} {
    check_stop "SS Liberty files in $lib_dir"
}
foreach lib $libs {
    read_liberty $lib
}
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $check_platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $check_platform/lib/NLDM/fakeregfile_64x64.lib
foreach lef [check_lefs] {
    read_lef $lef
}
read_verilog $netlist
link_design wcb
read_sdc $sdc

# OpenSTA passes no clock edge through a bank's clock gate whose SE is held at
# 1, which in shift mode leaves the SRAMs unclocked. The derate is what is
# judged here, so scan_enable is left free as in the views' SDC writer.
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_enable]
}

# One SRAM's write enable and first write address bit
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
if {[llength $macros] != 18} {
    check_stop "18 fakeregfile_64x64 instances in $netlist (found [llength $macros])"
}
set macro [get_full_name [lindex $macros 0]]
foreach pin_name {wen_in waddr_in[0]} {
    set pin [get_pins "$macro/$pin_name"]
    if {$pin eq ""} {
        check_stop "pin $macro/$pin_name"
    }
    foreach {delay label sign} {min "library hold time" 1 max "library setup time" -1} {
        tee -variable report -quiet "report_checks -to [get_full_name $pin] -path_delay $delay -format full -digits 2"
        if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+$label" $report -> value]} {
            check_stop "'$label' in the $delay report to $macro/$pin_name"
        }
        set check [expr {$sign * $value}]
        check_item "$pin_name $label" [format "%.2f ps" $check] [format "%.2f ps" $expected] \
            [expr {abs($check - $expected) < 0.005}]
    }
}
check_end
