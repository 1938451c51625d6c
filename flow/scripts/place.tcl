# ----------------------------------------------------------------------------
# place.tcl    Global and detailed placement with timing repair
# ----------------------------------------------------------------------------
source [file dirname [info script]]/platform.tcl

suppress_message STA 1212
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib [concat $logic_libs [list $macro_lib]] {
    read_liberty $lib
}
read_db $flow_out/2_floorplan.odb

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------
# Derates come first, so that the SDC may add its own for the macro's
# typical-only view.
set_timing_derate -early 0.95
set_timing_derate -late  1.05
read_sdc $::env(FLOW_SDC)

# Wire parasitics
# The platform's clock estimate (51 ohm/um) is far above M5, where the trunks
# will run, so clock wires take the M5 figures.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# The scan muxes and clock buffers of the periphery keep their sizes. Clock
# gates, flops and reset bypasses stay free, because a dont_touch cell also
# bars buffering of the nets at its pins (scan_enable, the reset trees).
set_dont_use $dont_use
set_dont_touch [get_cells -quiet {u_clock_reset.*_mux.* u_clock_reset.u_ctl_out_buffer
    u_clock_reset.u_divider.u_clock_buffer u_clock_reset.u_divider.u_hold}]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis maps every constant to one tie cell of each kind. The low one
# drove 42 pins across the die (SRAM address bits and the port buffers of
# constant outputs), with 0.93 ns of slew at them (run clean-2). Each load
# now gets a tie cell of its own beside it.
foreach {cell pin} [concat $tie_low $tie_high] {
    set lib_name [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation 1.0 $lib_name/$cell/$pin
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# scan_enable is held at 0 in the functional SDC, and the repair skips nets
# under case analysis. It is freed for repair_design so that its SE fanout
# gets a buffer tree, then held again.
estimate_parasitics -placement
set scan_case [sta::pin_sim_logic_value [sta::get_port_pin_error port [get_ports scan_enable]]]
unset_case_analysis [get_ports scan_enable]
repair_design -slew_margin 20 -cap_margin 20
if {$scan_case in {0 1}} {
    set_case_analysis $scan_case [get_ports scan_enable]
}
repair_timing -setup -setup_margin 0 -repair_tns 20

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

write_db  $flow_out/3_place.odb
write_def $flow_out/3_place.def

# ----------------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report [open $flow_out/3_place.rpt w]
foreach clock {clk_core clk_ctl clk_ctl_out} {
    set worst_path [lindex [find_timing_paths -path_group $clock -group_path_count 1] 0]
    if {$worst_path eq ""} {
        puts $report [format "%-22s no paths" $clock]
        continue
    }
    set worst [$worst_path slack]
    set total 0.0
    set paths [find_timing_paths -path_group $clock -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    foreach path $paths {
        set total [expr {$total + [$path slack]}]
    }
    puts $report [format "%-22s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
        $clock [expr {$worst * 1e12}] [expr {$total * 1e12}] [llength $paths]]
}

# Size
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set cell_area 0.0
set all_area  0.0
set count     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set all_area [expr {$all_area + $area}]
    incr count
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "%-22s %d" instances $count]
puts $report [format "%-22s %.1f um2" "cell area" $cell_area]
puts $report [format "%-22s %.2f %%" utilisation [expr {100.0 * $all_area / $core_area}]]
close $report

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $flow_out/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    >> $flow_out/3_place_paths.rpt

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# The platform's routing script reads the layer range from the environment
source $platform_dir/fastroute.tcl
tee -variable route_log {global_route -allow_congestion -verbose \
    -congestion_report_file $flow_out/3_place_congestion.rpt}
if {![regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> overflow]} {
    error "no overflow total in the global route log"
}
set report [open $flow_out/3_place.rpt a]
puts $report [format "%-22s %d" "route overflow" $overflow]
close $report

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The pictures are drawn offscreen, without a display. Cells show only in the
# detailed view, and 300 pixels keep each file small.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 300 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Misc/Detailed view} true} \
    $flow_out/3_place.png
save_image -width 300 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $flow_out/3_place_congestion.png
