# ----------------------------------------------------------------------------
# eco_vt.tcl    Vt swaps on the routed database at one corner
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set backend_out  $::env(BACKEND_OUT)
set func_sdc     $::env(BACKEND_FUNC_SDC)
set output       $::env(VT_OUTPUT)

# The three flavours of a cell share one layout, so a swap between them
# needs no new routing. The full reroute of the ECO stage moves the clock
# trunks and the data wires, and run full-3 lost 47 ps of setup at SS
# between the ECO's estimate and the routed result. The SS session swaps
# cells on the failing setup paths to faster flavours, and the FF session
# swaps cells on failing hold paths to slower ones. Each writes its swaps
# to a table, and the apply session (VT_APPLY) makes them in the routed
# database.
proc read_swaps {path} {
    set swaps {}
    if {[file exists $path]} {
        set table [open $path]
        foreach line [split [string trim [read $table]] "\n"] {
            if {$line eq ""} continue
            lassign [split $line "\t"] name master
            lappend swaps $name $master
        }
        close $table
    }
    return $swaps
}

proc apply_swaps {block swaps} {
    set db [ord::get_db]
    foreach {name master_name} $swaps {
        set inst [$block findInst $name]
        set master [$db findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "vt: no instance $name or master $master_name"
        }
        $inst swapMaster $master
    }
}

proc flavourless {name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $name {} name
    return $name
}

# ----------------------------------------------------------------------------
# Apply session
# ----------------------------------------------------------------------------
if {$::env(VT_APPLY)} {
    read_db $backend_out/$::env(VT_INPUT).odb
    set block [ord::get_db_block]
    set count 0
    foreach table $::env(VT_TABLES) {
        set swaps [read_swaps $backend_out/$table]
        apply_swaps $block $swaps
        incr count [expr {[llength $swaps] / 2}]
    }
    puts "vt: $count swaps applied"
    write_db $backend_out/$output.odb
    exit
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------
set corner $::env(VT_CORNER)
set tag    [string toupper $corner]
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

read_db $backend_out/$::env(VT_INPUT).odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Swaps of the earlier sessions come first, as in the routed database.
foreach table $::env(VT_TABLES) {
    apply_swaps $block [read_swaps $backend_out/$table]
}

# Parasitics as in eco.tcl: wires out in this session only, every net
# estimated, and the extraction of the routed database over the estimate.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $backend_out/$output.spef
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef -corner $corner $backend_out/$output.spef

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/reference_delays.tcl
write_reference_delay_copy $func_sdc $backend_out/$output.sdc
read_sdc $backend_out/$output.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_enable]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DHL* DLL*}
set_dont_touch [get_cells {u_clock_reset.*_mux.* u_clock_reset.u_ctl_out_buffer
    u_clock_reset.u_divider.u_clock_buffer u_clock_reset.u_divider.u_hold}]

set before_setup [sta::worst_slack_cmd max]
set before_hold  [sta::worst_slack_cmd min]
puts [format "vt: %s before, setup %s, hold %s ps" $corner \
    [sta::format_time $before_setup 3] [sta::format_time $before_hold 3]]

set master_before [dict create]
foreach inst [$block getInsts] {
    dict set master_before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------
# The repair may only swap flavours. Any other change it makes (a size or a
# buffer) is undone or refused below.
if {$::env(VT_SETUP)} {
    repair_timing -setup -setup_margin $::env(VT_SETUP_MARGIN_PS) -repair_tns 100 \
        -max_iterations $::env(VT_ITERATIONS) -skip_pin_swap -skip_gate_cloning \
        -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
}

# ----------------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------------
# Along each failing hold path, from the endpoint back, the first
# combinational cell with a slower flavour (SLVT to LVT to RVT) is swapped,
# until the endpoint meets the margin or the path has no such cell left.
set slower {SL L L R}
if {$::env(VT_HOLD)} {
    set margin [expr {$::env(VT_HOLD_MARGIN_PS) * 1e-12}]
    for {set round 0} {$round < 4} {incr round} {
        set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
            -slack_max [sta::time_sta_ui $margin]]
        if {[llength $ends] == 0} break
        foreach end $ends {
            set cells {}
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                set cell [get_cells -of_objects $pin]
                if {$cell eq ""} continue
                lappend cells [get_full_name $cell]
            }
            foreach name [lreverse $cells] {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} continue
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] isSequential] || [string match {clk*} $name]} continue
                if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
                if {![dict exists $slower $flavour] || [dict get $slower $flavour] eq $flavour} continue
                set target [flavourless $master]_ASAP7_75t_[dict get $slower $flavour]
                if {[[ord::get_db] findMaster $target] eq "NULL"} continue
                replace_cell $name $target
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Swap table
# ----------------------------------------------------------------------------
set table [open $backend_out/$output.tsv w]
set swapped 0
set undone 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $master_before $name]} {
        error "vt: the repair added $name"
    }
    set before [dict get $master_before $name]
    set after [[$inst getMaster] getName]
    if {$before eq $after} continue
    if {[flavourless $before] ne [flavourless $after]} {
        replace_cell $name $before
        incr undone
        continue
    }
    puts $table "$name\t$after"
    incr swapped
}
close $table

set report [open $backend_out/$output.rpt w]
puts $report [format "%-24s %s" "corner" $corner]
puts $report [format "%-24s %s ps" "setup WNS before" [sta::format_time $before_setup 3]]
puts $report [format "%-24s %s ps" "hold WNS before" [sta::format_time $before_hold 3]]
puts $report [format "%-24s %s ps" "setup WNS after" [sta::format_time [sta::worst_slack_cmd max] 3]]
puts $report [format "%-24s %s ps" "hold WNS after" [sta::format_time [sta::worst_slack_cmd min] 3]]
puts $report [format "%-24s %d" "flavour swaps" $swapped]
puts $report [format "%-24s %d" "other changes undone" $undone]
close $report
