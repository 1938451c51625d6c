# ----------------------------------------------------------------------------
# spare_route.tcl    Tie nets routed in the edited database
# ----------------------------------------------------------------------------
# Every net is a regular net of the database here, so the detailed router
# applies every rule of the kit between the tie nets' new wires, the spare
# cells' own shapes and the start wires. The tie nets alone are routed
# globally, by name. The detailed router starts from the wires in place and
# reroutes only where it finds a marker; where a start wire breaks a rule
# against a spare cell or a tie wire, that start net is rerouted too. The
# stage lists each start net whose wire changed, with where its start wire
# lay against the spare cells.
read_db $::env(SPARE_INPUT_DB)
set block [ord::get_db_block]
set out   $::env(SPARE_OUT)

set handle [open $::env(SPARE_NETS)]
set tie_nets [split [string trim [read $handle]] "\n"]
close $handle
foreach name $tie_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "spare_route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        error "spare_route: tie net $name already has a wire"
    }
}

# A wire's text: its paths' layers, points and vias as the decoder reads
# them, so that a wire moved by a track reads as changed.
proc wire_text {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set text {}
    while {[set op [$decoder next]] != 12} {
        switch -- $op {
            0 - 1 - 2 { lappend text p [[$decoder getLayer] getName] }
            4 - 5     { lappend text [join [lrange [$decoder getPoint] 0 1] ,] }
            6         { lappend text v [[$decoder getVia] getName] l [[$decoder getLayer] getName] }
            7         { lappend text t [[$decoder getTechVia] getName] l [[$decoder getLayer] getName] }
            8         { lappend text r }
        }
    }
    return $text
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [string match $::env(SPARE_PREFIX)* [$net getName]]} continue
    dict set before [$net getName] [wire_text $net]
}
puts "spare_route: [dict size $before] start nets recorded"

# ----------------------------------------------------------------------------
# Global route of the tie nets
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} $::env(SPARE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_nets_to_route $tie_nets
tee -variable route_log {global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $out/spare_route_congestion.rpt}
if {![regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> overflow]} {
    error "spare_route: no overflow total in the global route log"
}
puts "spare_route: global route overflow $overflow"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc $out/spare_route_drc.rpt \
    -droute_end_iter $::env(SPARE_ITERATIONS) \
    -verbose 1
global_connect
write_db $::env(SPARE_OUTPUT_DB).part

set markers 0
if {[file exists $out/spare_route_drc.rpt]} {
    set drc [open $out/spare_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
puts "spare_route: $markers router markers"

# ----------------------------------------------------------------------------
# Start nets whose wire changed
# ----------------------------------------------------------------------------
# Each moved net's start wire is set against the spare cells' boxes: an M1
# or M2 segment across a cell (where a flop's own M2 or a cell's M1 lies),
# one within a micron of a cell (beside its pins or its tie wires), or
# neither (the router moved the net while it repaired a marker nearby).
set dbu [$block getDbUnitsPerMicron]
set bucket [expr {5 * $dbu}]
set spare_boxes [dict create]
foreach inst [$block getInsts] {
    if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {([$box xMin] - $dbu) / $bucket}]} {$bx <= ([$box xMax] + $dbu) / $bucket} {incr bx} {
        for {set by [expr {([$box yMin] - $dbu) / $bucket}]} {$by <= ([$box yMax] + $dbu) / $bucket} {incr by} {
            dict lappend spare_boxes "$bx,$by" $entry
        }
    }
}

# The nearest that any M1 or M2 segment of a wire text comes to a spare
# cell: 0 for a crossing, 1 within a micron, 2 farther. Higher layers hold
# no shape of the spare cells.
proc spare_nearness {text} {
    global spare_boxes bucket dbu
    set nearest 2
    set previous ""
    set layer ""
    set expect_layer ""
    foreach token $text {
        if {$expect_layer ne ""} {
            # A new path starts afresh; a via goes on from its point on
            # its other layer.
            set layer $token
            if {$expect_layer eq "p"} {
                set previous ""
            }
            set expect_layer ""
            continue
        }
        if {$token in {p l}} {
            set expect_layer $token
            continue
        }
        if {![regexp {^(-?\d+),(-?\d+)$} $token -> x y]} continue
        if {$previous ne "" && $layer in {M1 M2}} {
            lassign $previous px py
            set x0 [expr {min($x, $px)}]
            set x1 [expr {max($x, $px)}]
            set y0 [expr {min($y, $py)}]
            set y1 [expr {max($y, $py)}]
            for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
                for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
                    if {![dict exists $spare_boxes "$bx,$by"]} continue
                    foreach box [dict get $spare_boxes "$bx,$by"] {
                        lassign $box cx0 cy0 cx1 cy1
                        if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} {
                            return 0
                        }
                        if {$x1 >= $cx0 - $dbu && $x0 <= $cx1 + $dbu && $y1 >= $cy0 - $dbu && $y0 <= $cy1 + $dbu} {
                            set nearest 1
                        }
                    }
                }
            }
        }
        set previous [list $x $y]
    }
    return $nearest
}

set changed {}
dict for {name text} $before {
    if {[wire_text [$block findNet $name]] ne $text} {
        lappend changed $name
    }
}
set handle [open $out/moved_start_nets.tsv w]
puts $handle "net\tsignal type\tstart wire"
set clock_nets 0
set places [dict create 0 0 1 0 2 0]
foreach name $changed {
    set net [$block findNet $name]
    set nearness [spare_nearness [dict get $before $name]]
    dict incr places $nearness
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
    }
    puts $handle "$name\t[$net getSigType]\t[lindex {{M1 or M2 across a spare cell} {M1 or M2 within 1 um of one} {farther}} $nearness]"
}
close $handle
puts "spare_route: [llength $changed] start nets rerouted, $clock_nets of them clock nets"

file rename -force $::env(SPARE_OUTPUT_DB).part $::env(SPARE_OUTPUT_DB)

set report [open $out/spare_route.rpt w]
puts $report [format "%-28s %d" "tie nets routed" [llength $tie_nets]]
puts $report [format "%-28s %s" "global route overflow" $overflow]
puts $report [format "%-28s %d" "start nets rerouted" [llength $changed]]
puts $report [format "%-28s %d" "clock nets among them" $clock_nets]
puts $report [format "%-28s %d" "  M1/M2 across a spare cell" [dict get $places 0]]
puts $report [format "%-28s %d" "  M1/M2 within 1 um of one" [dict get $places 1]]
puts $report [format "%-28s %d" "  farther" [dict get $places 2]]
puts $report [format "%-28s %d" "router markers" $markers]
close $report
