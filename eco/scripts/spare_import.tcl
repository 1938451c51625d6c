# ----------------------------------------------------------------------------
# spare_import.tcl    Tie-net wiring brought into the edited database
# ----------------------------------------------------------------------------
# The router's session read a DEF in which every start net was special
# wiring. Only the new nets' wires come back from it, so the start nets keep
# their database wires as they are, and nothing that DEF leaves out (block
# properties, dont_touch, the database's own vias) is lost.
read_db $::env(SPARE_INPUT_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set handle [open $::env(SPARE_WIRES)]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle


set encoder [odb::dbWireEncoder]
set net ""
set nets 0
set layer ""
foreach line $lines {
    set words [split $line " "]
    switch -- [lindex $words 0] {
        net {
            if {$net ne ""} {
                $encoder end
            }
            set net [$block findNet [lindex $words 1]]
            if {$net eq "NULL"} {
                error "spare_import: no net [lindex $words 1]"
            }
            if {[$net getWire] ne "NULL"} {
                error "spare_import: net [lindex $words 1] already has a wire"
            }
            $encoder begin [odb::dbWire_create $net]
            incr nets
        }
        path {
            set layer [$tech findLayer [lindex $words 1]]
            if {$layer eq "NULL"} {
                error "spare_import: no layer [lindex $words 1]"
            }
            $encoder newPath $layer ROUTED
        }
        point {
            if {[llength $words] == 4} {
                $encoder addPoint [lindex $words 1] [lindex $words 2] [lindex $words 3]
            } else {
                $encoder addPoint [lindex $words 1] [lindex $words 2]
            }
        }
        via {
            set via [$tech findVia [lindex $words 1]]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } else {
                set via [$block findVia [lindex $words 1]]
                if {$via eq "NULL"} {
                    error "spare_import: no via [lindex $words 1]"
                }
                $encoder addVia $via
            }
        }
        rect {
            $encoder addRect {*}[lrange $words 1 4]
        }
        default {
            error "spare_import: line not read: $line"
        }
    }
}
if {$net ne ""} {
    $encoder end
}
puts "spare_import: wires of $nets nets"

# Every tie net must now have a wire.
set handle [open $::env(SPARE_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "spare_import: net $name has no wire"
    }
}
close $handle

write_db $::env(SPARE_OUTPUT_DB)
