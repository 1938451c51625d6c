# ----------------------------------------------------------------------------
# eco_rails.tcl    Rail vias taken out under the router's M3 shorts
# ----------------------------------------------------------------------------
# The router can end a signal wire on M3 against the M3 pads of a rail via
# stack, which it reports as a short to VDD or VSS. The stack's M2-M3 and
# M3-M4 vias within 100 nm of each such marker are taken out, as in the
# final stage; the rail keeps its vias at the other straps, 5.4 um away. With
# the M3-M4 via alone taken out, the M2-M3 via's pad was left beside the wire
# (M3 spacing, run eco1-2). The final stage's own pass finds none here, since
# its pattern reads the layer as "M".
read_db $::env(ECO_OUT)/$::env(ECO_INPUT).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set handle [open $::env(ECO_MARKERS)]
set lines [split [read $handle] "\n"]
close $handle

# Markers
set markers {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![regexp {^violation type: (.*)$} [lindex $lines $index] -> type]} continue
    set sources [lindex $lines [expr {$index + 1}]]
    set place [lindex $lines [expr {$index + 2}]]
    if {![regexp {^\s*srcs: (.*)$} $sources -> sources] ||
        ![regexp {^\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer ([A-Za-z0-9]+)$} \
              $place -> x0 y0 x1 y1 layer]} {
        error "eco_rails: unparsed marker at line [expr {$index + 1}] of $::env(ECO_MARKERS)"
    }
    lappend markers [list [string trim $type] $sources $layer \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# Vias of the rail stacks
set removed 0
set matched 0
foreach marker $markers {
    lassign $marker type sources layer mx0 my0 mx1 my1
    if {$type ne "Short" || $layer ne "M3"} continue
    set halo [expr {round(0.1 * $dbu)}]
    set mx0 [expr {$mx0 - $halo}]
    set my0 [expr {$my0 - $halo}]
    set mx1 [expr {$mx1 + $halo}]
    set my1 [expr {$my1 + $halo}]
    foreach supply {VDD VSS} {
        if {[lsearch -exact $sources "net:$supply"] < 0} continue
        set hits 0
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL" || ![regexp {^VIA(23|34)_} [$via getName]]} continue
                if {[$box xMax] < $mx0 || [$box xMin] > $mx1 || [$box yMax] < $my0 || [$box yMin] > $my1} continue
                puts "eco_rails: [$via getName] of $supply at [$box xMin] [$box yMin] under the short of $sources"
                odb::dbSBox_destroy $box
                incr hits
            }
        }
        if {$hits > 0} {
            incr matched
        }
        incr removed $hits
    }
}
puts "eco_rails: [llength $markers] markers, $matched M3 shorts to a rail stack, $removed vias taken out"
write_db $::env(ECO_OUT)/$::env(ECO_OUTPUT).odb

set report [open $::env(ECO_OUT)/$::env(ECO_OUTPUT).rpt w]
puts $report [format "%-24s %d" "router markers" [llength $markers]]
puts $report [format "%-24s %d" "shorts at rail stacks" $matched]
puts $report [format "%-24s %d" "rail vias taken out" $removed]
close $report
