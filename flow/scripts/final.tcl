# ----------------------------------------------------------------------------
# final.tcl    Final database, netlist, DEF and GDS
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set backend_out  $::env(BACKEND_OUT)
set func_sdc     $::env(BACKEND_FUNC_SDC)
set kit_dir      $backend_out/kit

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
suppress_message STA 1212
suppress_message STA 1111
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner \
                [lindex [lsort [glob $backend_out/lib/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib]] 0]
        }
        read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

read_db $backend_out/5_vt.odb
set ::clock_tree_built 1
read_sdc $func_sdc

# ----------------------------------------------------------------------------
# Rail vias under router markers
# ----------------------------------------------------------------------------
# The router can leave a signal wire on M3 through or beside the M3 pads of
# a rail via stack, which it reports as a short or a spacing marker to VDD
# or VSS (three shorts in run full-3, after six passes). The stack's M2-M3
# and M3-M4 vias within 100 nm of each such marker are taken out: with the
# vias under the marker alone taken out, a via's pad beside the wire was left
# at M3 spacing (run eco1-2). The rail keeps its vias at every other strap,
# 5.4 um away. The markers are read by drc_markers.tcl, line by line.
source [file join [file dirname [info script]] drc_markers.tcl]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round(0.1 * $dbu)}]
set removed_vias 0
set rail_markers 0
foreach marker [read_drc_markers $backend_out/5_eco_fixed_drc.rpt $dbu] {
    lassign $marker type sources layer mx0 my0 mx1 my1
    if {$layer ne "M3"} continue
    set mx0 [expr {$mx0 - $halo}]
    set my0 [expr {$my0 - $halo}]
    set mx1 [expr {$mx1 + $halo}]
    set my1 [expr {$my1 + $halo}]
    foreach supply {VDD VSS} {
        if {[lsearch -exact $sources "net:$supply"] < 0} continue
        incr rail_markers
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL" || ![regexp {^VIA(23|34)_} [$via getName]]} continue
                if {[$box xMax] < $mx0 || [$box xMin] > $mx1 || [$box yMax] < $my0 || [$box yMin] > $my1} continue
                odb::dbSBox_destroy $box
                incr removed_vias
            }
        }
    }
}
puts "final: $rail_markers M3 markers on a rail"
puts "final: $removed_vias rail vias taken out under router markers"

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# They are written ahead of extraction, which drops the router's patches.
# The netlist leaves out taps and fill, which have no logic.
write_db      $backend_out/6_final.odb
write_def     $backend_out/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* FILLERxp5*} \
    $backend_out/6_final.v

# ----------------------------------------------------------------------------
# Timing with extracted parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $backend_out/6_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $backend_out/6_final.spef
}

set report [open $backend_out/6_final.rpt w]
puts $report [format "%-12s %s" "setup WNS" [sta::format_time [sta::worst_slack_cmd max] 1]]
puts $report [format "%-12s %s" "setup TNS" [sta::format_time [sta::total_negative_slack_cmd max] 1]]
puts $report [format "%-12s %s" "hold WNS"  [sta::format_time [sta::worst_slack_cmd min] 1]]
puts $report [format "%-12s %s" "hold TNS"  [sta::format_time [sta::total_negative_slack_cmd min] 1]]

# Clock latency per clock and corner, midway between early and late, at the
# register clock pins. The three flops on the clk_core pin, ahead of the
# scan mux and behind its port buffer, make clk_ctl and are left out.
set times {}
dict for {clock pins} [::clock_arrival::latencies fakeregfile_64x64] {
    dict for {pin corners} $pins {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || [string match port_buffer_* [[$driver getInst] getName]]} continue
        dict for {corner time} $corners {
            dict lappend times [list $clock $corner] $time
        }
    }
}
dict for {key values} $times {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "latency %-9s %-3s %5d sinks  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" \
        {*}$key [llength $values] [expr {[lindex $values 0] * 1e12}] [expr {$mean * 1e12}] \
        [expr {[lindex $values end] * 1e12}] [expr {([lindex $values end] - [lindex $values 0]) * 1e12}]]
}
close $report
report_checks -path_delay max -group_path_count 5 -digits 1 > $backend_out/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $backend_out/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $backend_out/6_final_paths.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout reads the DEF with the platform's layer map. Its technology file
# names the LEFs relative to the DEF's folder, so the run-time copy names the
# copies under kit/, beside the DEF.
set lefs {}
foreach lef [lsort [glob $kit_dir/*.lef]] {
    lappend lefs "<lef-files>kit/[file tail $lef]</lef-files>"
}
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
regsub {<lef-files>.*?</lef-files>} $technology [join $lefs ""] technology
set output [open $backend_out/6_final.lyt w]
puts -nonewline $output $technology
close $output

# The SRAM model has no layout, so its cell stays empty in the GDS
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_64x64.*}
exec klayout -zz \
    -rd design_name=wcb \
    -rd in_def=$backend_out/6_final.def \
    -rd in_files=[join [lsort [glob $kit_dir/*.gds]] " "] \
    -rd seal_file= \
    -rd out_file=$backend_out/6_final_stream.gds \
    -rd tech_file=$backend_out/6_final.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Pins
# The stream puts port shapes on datatype 251 alone, and the deck reads
# metal on datatype 0, so each top-level pin shape is copied there too.
set pin_script [open $backend_out/6_final_pins.py w]
puts $pin_script {import pya
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))
layout.write(target)}
close $pin_script
exec klayout -zz \
    -rd source=$backend_out/6_final_stream.gds \
    -rd target=$backend_out/6_final.gds \
    -r $backend_out/6_final_pins.py >@ stdout 2>@ stderr
file delete $backend_out/6_final_stream.gds
