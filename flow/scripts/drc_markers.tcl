# ----------------------------------------------------------------------------
# drc_markers.tcl    Reader of the detailed router's marker report
# ----------------------------------------------------------------------------
# The router writes each marker as three lines:
#     violation type: Short
#         srcs: net:_01387_ net:VDD
#         bbox = (19.2240, 159.5530) - (19.2420, 159.5870) on Layer M3
# read_drc_markers returns one list per marker: type, sources, layer and the
# box in database units. A marker whose second or third line does not read
# so is an error, never a marker left out. Each pattern is matched against a
# single line and has no lazy quantifier, since Tcl takes the first
# quantifier's preference for the whole pattern: with "(.+?)" ahead of it, the
# layer name "(\w+)" at the end of the old one-pass pattern matched "M" alone.
proc read_drc_markers {path dbu} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set markers {}
    set count [llength $lines]
    for {set index 0} {$index < $count} {incr index} {
        set line [lindex $lines $index]
        if {[string trim $line] eq ""} continue
        if {![regexp {^violation type: (.*)$} $line -> type]} {
            if {[regexp {^\s*(srcs:|bbox =)} $line]} continue
            error "drc_markers: unparsed line [expr {$index + 1}] of $path: $line"
        }
        set sources [lindex $lines [expr {$index + 1}]]
        set place [lindex $lines [expr {$index + 2}]]
        if {![regexp {^\s*srcs: (.*)$} $sources -> sources] ||
            ![regexp {^\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer ([A-Za-z0-9]+)\s*$} \
                  $place -> x0 y0 x1 y1 layer]} {
            error "drc_markers: unparsed marker at line [expr {$index + 1}] of $path"
        }
        lappend markers [list [string trim $type] [string trim $sources] $layer \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        incr index 2
    }
    return $markers
}
