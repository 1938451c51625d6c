# ----------------------------------------------------------------------------
# check_drc_markers.tcl    Test of the router marker reader
# ----------------------------------------------------------------------------
# tclsh scripts/check_drc_markers.tcl CASES_FOLDER
# Reads markers.rpt and compares what the reader returns, at 1,000 database
# units a micron, with markers.expected; then feeds bad_bbox.rpt, which the
# reader must refuse. Prints one line a case and exits 1 on any failure.
source [file join [file dirname [info script]] .. flow scripts drc_markers.tcl]
set cases [lindex $argv 0]
set status 0

set got {}
foreach marker [read_drc_markers [file join $cases markers.rpt] 1000] {
    lassign $marker type sources layer x0 y0 x1 y1
    lappend got "$type|$sources|$layer|$x0 $y0 $x1 $y1"
}
set handle [open [file join $cases markers.expected]]
set expected [split [string trimright [read $handle] "\n"] "\n"]
close $handle
if {$got eq $expected} {
    puts "case markers: passed, [llength $got] markers read as expected"
} else {
    puts "case markers: FAILED"
    puts "  expected: [join $expected "\n            "]"
    puts "  read:     [join $got "\n            "]"
    set status 1
}

if {[catch {read_drc_markers [file join $cases bad_bbox.rpt] 1000} message]} {
    puts "bad input bad_bbox: refused ($message)"
} else {
    puts "bad input bad_bbox: FAILED, the reader returned $message"
    set status 1
}
exit $status
