# ----------------------------------------------------------------------------
# eco.tcl    Timing repair on the routed database at one corner, and in
#            a last session at SS the routing again
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set backend_out  $::env(BACKEND_OUT)
set eco_sdc      $::env(ECO_SDC)
set mode         $::env(ECO_MODE)
set corner       $::env(ECO_CORNER)
set tag          [string toupper $corner]
set output       $::env(ECO_OUTPUT)

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------
# As in hold.tcl, the port delays of the repair copy are right at the one
# corner that the session loads.
suppress_message STA 1212
suppress_message STA 1111
define_corners $corner
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -corner $corner \
            [lindex [lsort [glob $backend_out/lib/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib]] 0]
    }
    read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
}
read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib

read_db $backend_out/$::env(ECO_INPUT).odb
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# Parasitics of the routed wires
# The kit has one set of extraction rules, which serves every corner. The
# first session extracts the routed database and the later ones read that
# extraction (ECO_SPEF).
if {$::env(ECO_SPEF) eq ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $backend_out/$output.spef
    set spef $backend_out/$output.spef
} else {
    set spef $backend_out/$::env(ECO_SPEF)
}

# The signal wires come out of the database here, and the last session
# routes the block again. On a routed database repair_timing takes the
# parasitics of changed nets from the incremental global router, which
# crashed in its callback (grt::GlobalRouter::addDirtyNet from
# dbITerm::disconnect, signal 11) on the database of the routing stage, and
# stopped with RSZ-0074 when the router was started ahead of the repair.
# Without wires the repair estimates changed nets from the placement. Every
# net gets an estimate first, and the extraction then replaces it on every
# net that existed when the block was routed, so only new nets keep it.
#
# With ECO_KEEP = 1 the input holds only the FIXED wires that
# eco_keep_wires.py copied from the routing stage, and they stay.
set removed 0
if {!$::env(ECO_KEEP)} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
}
puts "eco: wires of $removed nets removed"

# The fill comes out so that new cells find room. It goes before the
# estimate, because a change to the database after it stops the repair
# (EST-0104, inconsistent parasitics state).
remove_fillers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef -corner $corner $spef

# The parasitics are read ahead of the SDC, as sign-off reads them, so that
# the SDC picks the same reference register.
set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DHL* DLL*}
set_dont_touch [get_cells {u_clock_reset.*_mux.* u_clock_reset.u_ctl_out_buffer
    u_clock_reset.u_divider.u_clock_buffer u_clock_reset.u_divider.u_hold}]

# Port delays of the repair copy
source [file dirname [info script]]/reference_delays.tcl
write_reference_delay_copy $eco_sdc $backend_out/$output.sdc
read_sdc $backend_out/$output.sdc
set_propagated_clock [all_clocks]

# As in hold.tcl, the functional sessions leave scan_enable free, and the
# shift session reads the shift SDC as it stands.
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_enable]
}

set before_setup [sta::worst_slack_cmd max]
set before_hold  [sta::worst_slack_cmd min]
puts [format "eco: %s %s before repair, setup %s, hold %s ps" $mode $corner \
    [sta::format_time $before_setup 3] [sta::format_time $before_hold 3]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Masters before the repair, so that new and resized cells can be told apart.
set master_before [dict create]
foreach inst [$block getInsts] {
    dict set master_before [$inst getName] [[$inst getMaster] getName]
}

# The SS session also repairs slew and capacitance on the extracted wires.
# The routing session (ECO_REPAIR = 0) changes no cell.
if {$::env(ECO_REPAIR) && $::env(ECO_SETUP)} {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 \
        -max_iterations $::env(ECO_ITERATIONS)
}
# Slew is repaired at FF too, because in run release-8 sign-off found pins
# over the limit at FF and TT only (a BUFx10 net of 38 loads, 334 ps at FF).
if {$::env(ECO_REPAIR) && $corner eq "ff" && $mode eq "func"} {
    repair_design -slew_margin 10 -cap_margin 10
}
if {$::env(ECO_REPAIR)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 15
}

# Only new and resized cells may move: every other cell is locked for the
# legalisation and placed again after it.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $master_before $name] && \
            [dict get $master_before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
puts [format "eco: %s, %d cells new or resized" $corner [llength $changed]]

set after_setup [sta::worst_slack_cmd max]
set after_hold  [sta::worst_slack_cmd min]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The detailed router rips up and moves any wire that is not FIXED, so a
# routed database cannot be given to it with only the changed nets open (a
# trial on run clean-2 stopped with 10,247 broken nets). A last session at SS
# in the functional mode, which changes no cell, therefore routes either the
# whole block again (ECO_KEEP = 0) or, with ECO_KEEP = 1, only the nets whose
# wires eco_keep_wires.py did not copy from the routing stage as FIXED. The
# router checks its new wires against the FIXED ones.
#
# The global route runs with -resistance_aware, with the SS corner loaded,
# the routing stage's extraction on the nets that it routed and placement
# estimates on the nets that the repair added. In run release-8 the reroute
# ran without the option, in the FF session: long two-pin nets of the snoop
# lookup, which the routing stage had laid straight on M6 (70 to 90 um),
# came back as detours of 130 to 175 um with much of their length on M2 and
# M3 and 3.3 to 4.5 times the resistance, and setup at SS fell from +4.0 ps
# by estimate to -122.6 ps after extraction. On that run's repaired
# database, with SS loaded and placement estimates on every net, timing on
# the global route's own parasitics read -61.3 ps after the plain global
# route and +0.8 ps after the one with -resistance_aware.
set markers "not routed"
if {$::env(ECO_ROUTE)} {
    if {$corner ne "ss" || $mode ne "func"} {
        error "eco: the routing session must load SS in the functional mode"
    }
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    tee -variable route_log {global_route -congestion_iterations 50 -verbose -resistance_aware \
        -congestion_report_file $backend_out/${output}_congestion.rpt}
    if {![regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> overflow]} {
        error "no overflow total in the global route log"
    }
    puts "eco: global route overflow $overflow"

    repair_antennas
    check_antennas

    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placement
    global_connect

    detailed_route \
        -output_drc $backend_out/${output}_drc.rpt \
        -droute_end_iter $::env(ROUTE_DRT_ITERATIONS) \
        -verbose 1
    global_connect

    set markers 0
    if {[file exists $backend_out/${output}_drc.rpt]} {
        set drc [open $backend_out/${output}_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $drc]]
        close $drc
    }
}

write_db $backend_out/$output.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Slack after the repair counts new nets by estimate; the final stage
# extracts them as routed.
set report [open $backend_out/$output.rpt w]
puts $report [format "%-24s %s" "corner" $corner]
puts $report [format "%-24s %s" "mode" $mode]
puts $report [format "%-24s %s ps" "setup WNS before" [sta::format_time $before_setup 3]]
puts $report [format "%-24s %s ps" "hold WNS before" [sta::format_time $before_hold 3]]
puts $report [format "%-24s %s ps" "setup WNS after" [sta::format_time $after_setup 3]]
puts $report [format "%-24s %s ps" "hold WNS after" [sta::format_time $after_hold 3]]
puts $report [format "%-24s %d" "cells changed" [llength $changed]]
puts $report [format "%-24s %s" "router violations" $markers]
close $report
