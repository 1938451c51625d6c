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

# Parasitics: the extraction of the routed database, read as it is. No
# wire is taken out and nothing is estimated, so that a swap keeps the
# extracted values of its nets. In run full-3 this stage ran repair_timing
# over a placement estimate; the resizer estimated again every net that it
# touched, judged +5.0 ps, and the extraction of the same database gave
# -21.0 ps. The first session extracts and writes VT_SPEF; the later ones
# read it, since a swap changes no wire.
set spef $backend_out/$::env(VT_SPEF).spef
if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
read_spef -corner $corner $spef

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/reference_delays.tcl
write_reference_delay_copy $func_sdc $backend_out/$output.sdc
read_sdc $backend_out/$output.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_enable]

# Cells that an earlier session swapped the other way are left alone, so
# that setup and hold swaps don't undo each other.
set protected [dict create]
foreach table $::env(VT_PROTECT) {
    foreach {name master} [read_swaps $backend_out/$table] {
        dict set protected $name 1
    }
}
set dont_touch [dict create]
foreach inst [get_cells {u_clock_reset.*_mux.* u_clock_reset.u_ctl_out_buffer
    u_clock_reset.u_divider.u_clock_buffer u_clock_reset.u_divider.u_hold}] {
    dict set dont_touch [get_full_name $inst] 1
}

set before_setup [sta::worst_slack_cmd max]
set before_hold  [sta::worst_slack_cmd min]
puts [format "vt: %s before, setup %s, hold %s ps" $corner \
    [sta::format_time $before_setup 3] [sta::format_time $before_hold 3]]

set master_before [dict create]
foreach inst [$block getInsts] {
    dict set master_before [$inst getName] [[$inst getMaster] getName]
}

# A cell that may take the flavour next along the given order: a standard
# cell off the clock network, neither protected nor dont-touch, and
# combinational unless a register is asked for.
proc next_flavour {block name order {register 0}} {
    global protected dont_touch
    if {[string match {clk*} $name] || [string match {clock_*} $name]} { return "" }
    # The timer gives names without the database's escapes, which the
    # registers' bit indices carry.
    set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
    foreach key [list $name $escaped] {
        if {[dict exists $protected $key] || [dict exists $dont_touch $key]} { return "" }
    }
    set inst [$block findInst $escaped]
    if {$inst eq "NULL"} { return "" }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] != $register} { return "" }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { return "" }
    if {![dict exists $order $flavour]} { return "" }
    set target [flavourless [$master getName]]_ASAP7_75t_[dict get $order $flavour]
    if {[[ord::get_db] findMaster $target] eq "NULL"} { return "" }
    return $target
}

# The cells of a path with the delay of each, from the arrival at its
# output less the arrival at the pin before it.
proc path_cell_delays {end} {
    set delays {}
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && $previous ne "" && [get_property $pin direction] eq "output"} {
            lappend delays [get_full_name $cell] [expr {$arrival - $previous}]
        }
        set previous $arrival
    }
    return $delays
}

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------
# Along each path that misses the margin, the cell with the largest delay
# that has a faster flavour (RVT to LVT to SLVT) is swapped, one cell a
# path a round, until no path misses or none has such a cell left. A path
# whose combinational cells are all SLVT swaps its capture register, for
# the shorter setup time, and then its launch register. Their hold at FF is
# judged by the FF session after.
set faster {R L L SL}
if {$::env(VT_SETUP)} {
    set margin [expr {$::env(VT_SETUP_MARGIN_PS) * 1e-12}]
    for {set round 0} {$round < $::env(VT_ITERATIONS)} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max [sta::time_sta_ui $margin]]
        if {[llength $ends] == 0} break
        set swapped_now [dict create]
        foreach end $ends {
            set best ""
            set best_delay -1
            set touched 0
            foreach {name delay} [path_cell_delays $end] {
                if {[dict exists $swapped_now $name]} { set touched 1; break }
                if {[next_flavour $block $name $faster] eq ""} continue
                if {$delay > $best_delay} { set best $name; set best_delay $delay }
            }
            if {$touched} continue
            set target ""
            if {$best ne ""} {
                set target [next_flavour $block $best $faster]
            } else {
                foreach pin [list [get_property $end endpoint] [get_property $end startpoint]] {
                    set cell [get_cells -quiet -of_objects $pin]
                    if {$cell eq ""} continue
                    set name [get_full_name $cell]
                    if {[dict exists $swapped_now $name]} break
                    set target [next_flavour $block $name $faster 1]
                    if {$target ne ""} {
                        set best $name
                        break
                    }
                }
            }
            if {$target eq ""} continue
            replace_cell $best $target
            dict set swapped_now $best 1
        }
        puts [format "vt: setup round %d, %d paths under the margin, %d swaps, WNS %s ps" $round \
            [llength $ends] [dict size $swapped_now] [sta::format_time [sta::worst_slack_cmd max] 3]]
        if {[dict size $swapped_now] == 0} break
    }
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
    for {set round 0} {$round < $::env(VT_ITERATIONS)} {incr round} {
        set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max [sta::time_sta_ui $margin]]
        if {[llength $ends] == 0} break
        set swapped_now 0
        foreach end $ends {
            set cells {}
            foreach point [get_property $end points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell eq ""} continue
                lappend cells [get_full_name $cell]
            }
            foreach name [lreverse $cells] {
                set target [next_flavour $block $name $slower]
                if {$target eq ""} continue
                replace_cell $name $target
                incr swapped_now
                break
            }
        }
        puts [format "vt: hold round %d, %d paths under the margin, %d swaps, WNS %s ps" $round \
            [llength $ends] $swapped_now [sta::format_time [sta::worst_slack_cmd min] 3]]
        if {$swapped_now == 0} break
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

set after_setup [sta::worst_slack_cmd max]
set after_hold  [sta::worst_slack_cmd min]

# The same slack must come from a fresh read of the extraction: a swap
# that had lost its nets' extracted values would show here.
read_spef -corner $corner $spef
set again_setup [sta::worst_slack_cmd max]
set again_hold  [sta::worst_slack_cmd min]
if {abs($again_setup - $after_setup) > 0.1e-12 || abs($again_hold - $after_hold) > 0.1e-12} {
    error [format "vt: slack moved on reading the extraction again, setup %s to %s, hold %s to %s ps" \
        [sta::format_time $after_setup 3] [sta::format_time $again_setup 3] \
        [sta::format_time $after_hold 3] [sta::format_time $again_hold 3]]
}

set report [open $backend_out/$output.rpt w]
puts $report [format "%-24s %s" "corner" $corner]
puts $report [format "%-24s %s ps" "setup WNS before" [sta::format_time $before_setup 3]]
puts $report [format "%-24s %s ps" "hold WNS before" [sta::format_time $before_hold 3]]
puts $report [format "%-24s %s ps" "setup WNS after" [sta::format_time [sta::worst_slack_cmd max] 3]]
puts $report [format "%-24s %s ps" "hold WNS after" [sta::format_time [sta::worst_slack_cmd min] 3]]
puts $report [format "%-24s %d" "flavour swaps" $swapped]
puts $report [format "%-24s %d" "other changes undone" $undone]
close $report
