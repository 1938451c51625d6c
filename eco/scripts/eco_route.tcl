# ----------------------------------------------------------------------------
# eco_route.tcl    Routing of the nets that the ECO changed
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set eco_out      $::env(ECO_OUT)

# The timer is loaded so that the global router knows the clock nets and
# keeps them on M4 to M7, as in the release.
suppress_message STA 1212
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $::env(ECO_LIB_DIR)/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]] 0]
    }
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

read_db $eco_out/$::env(ECO_INPUT).odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------
# Every net whose pins changed in the edit or the repair loses its wires.
# All other nets keep the release's wires, which the router leaves alone in
# its first passes.
set names [dict create]
set handle [open $eco_out/changed_nets.txt]
while {[gets $handle name] >= 0} {
    dict set names $name 1
}
close $handle

proc routable {net} {
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK rclk wclk}} {
            return 0
        }
    }
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
}

set nets {}
set cleared 0
foreach name [lsort [dict keys $names]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
    lappend nets $name
}
puts "eco: [llength $nets] nets to route, $cleared of them had wires"

# Neighbour nets
# A kept net that the detailed router rips up near the new wires can stop it
# with DRT-1231 (a pin without access point): seen on the SE net of a start
# flop beside a new cell, in the router's third pass. The nets on the other
# pins of every cell of a changed net, and on the pins of the start cells that
# touch a new cell, therefore lose their wires too. They keep the release's
# guides and are not routed globally again. Clock nets keep their wires.
set start_cells [dict create]
set handle [open $::env(ECO_START_CELLS)]
while {[gets $handle name] >= 0} {
    dict set start_cells $name 1
}
close $handle

set row_height 270
set bucket_width 2000
set buckets [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bucket_width}]} {$x <= [$box xMax] / $bucket_width} {incr x} {
        dict lappend buckets "$x,[expr {[$box yMin] / $row_height}]" $inst
    }
}

set neighbour_cells [dict create]
foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
        dict set neighbour_cells [[$iterm getInst] getName] [$iterm getInst]
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set xlow [expr {[$box xMin] - 500}]
    set xhigh [expr {[$box xMax] + 500}]
    set ylow [expr {[$box yMin] - $row_height}]
    set yhigh [expr {[$box yMax] + $row_height}]
    for {set x [expr {$xlow / $bucket_width}]} {$x <= $xhigh / $bucket_width} {incr x} {
        for {set y [expr {$ylow / $row_height}]} {$y < $yhigh / $row_height} {incr y} {
            if {![dict exists $buckets "$x,$y"]} continue
            foreach other [dict get $buckets "$x,$y"] {
                set other_box [$other getBBox]
                if {[$other_box xMax] >= $xlow && [$other_box xMin] <= $xhigh &&
                    [$other_box yMax] >= $ylow && [$other_box yMin] <= $yhigh} {
                    dict set neighbour_cells [$other getName] $other
                }
            }
        }
    }
}

set neighbours 0
dict for {name inst} $neighbour_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![routable $net] || [dict exists $names [$net getName]]} continue
        dict set names [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr neighbours
    }
}
puts "eco: [dict size $neighbour_cells] neighbour cells, $neighbours of their nets lose their wires"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_nets_to_route $nets
tee -variable route_log {global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $eco_out/$::env(ECO_OUTPUT)_congestion.rpt}
if {![regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> overflow]} {
    error "no overflow total in the global route log"
}
puts "eco: global route overflow $overflow"

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

# Retry on DRT-1231
# A pin that the router still cannot reach names its net, which loses its
# wires before the next attempt.
set retried {}
for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
        detailed_route \
            -output_drc $eco_out/$::env(ECO_OUTPUT)_drc.rpt \
            -droute_end_iter $::env(ROUTE_DRT_ITERATIONS) \
            -verbose 1
    } message]
    if {!$failed} break
    if {$attempt >= 3 || ![regexp {DRT-1231} $message]} {
        error $message
    }
    set handle [open $::env(ECO_ROUTE_LOG)]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {![regexp {^(\S+)/([^/]+)$} [lindex $pins end] -> instance pin]} {
        error "DRT-1231 without a pin name in $::env(ECO_ROUTE_LOG)"
    }
    set net [[[$block findInst $instance] findITerm $pin] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend retried [$net getName]
    puts "eco: attempt $attempt stopped at $instance/$pin, net [$net getName] loses its wires"
}
global_connect

set markers 0
if {[file exists $eco_out/$::env(ECO_OUTPUT)_drc.rpt]} {
    set drc [open $eco_out/$::env(ECO_OUTPUT)_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
puts "eco: $markers router markers"

write_db $eco_out/$::env(ECO_OUTPUT).odb

set report [open $eco_out/$::env(ECO_OUTPUT).rpt w]
puts $report [format "%-24s %d" "nets routed" [llength $nets]]
puts $report [format "%-24s %d" "nets with wires cleared" $cleared]
puts $report [format "%-24s %d" "neighbour nets cleared" $neighbours]
puts $report [format "%-24s %d" "router attempts" $attempt]
puts $report [format "%-24s %s" "nets after DRT-1231" [expr {[llength $retried] ? [join $retried] : "none"}]]
puts $report [format "%-24s %s" "global route overflow" $overflow]
puts $report [format "%-24s %s" "router markers" $markers]
close $report

set handle [open $eco_out/$::env(ECO_OUTPUT)_nets.txt w]
foreach name $nets {
    puts $handle $name
}
close $handle
