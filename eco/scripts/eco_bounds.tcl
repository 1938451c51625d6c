# ----------------------------------------------------------------------------
# eco_bounds.tcl    Cells of the release's cones that the ECO may remove
# ----------------------------------------------------------------------------
# Walks back from every changed register input of the release database,
# through combinational cells, up to registers, macros and ports. A swept
# gate must lie in one of these cones, so their size bounds the cells removed.
read_db $::env(BOUNDS_DATABASE)
set block [ord::get_db_block]

proc stops_at {master} {
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

# Changed inputs of registers that the release has
set stack {}
set inputs 0
set handle [open $::env(BOUNDS_INPUTS)]
while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+(\S+)$} $line -> instance pin]} {
        error "unparsed line: $line"
    }
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $instance"
    }
    incr inputs
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        lappend stack $net
    }
}
close $handle

# Walk of the cones
set cone [dict create]
set seen_nets [dict create]
while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen_nets [$net getName]]} continue
    dict set seen_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[stops_at [$inst getMaster]] || [dict exists $cone [$inst getName]]} continue
        dict set cone [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend stack [$input getNet]
            }
        }
    }
}

set report [open $::env(BOUNDS_OUTPUT) w]
puts $report [format "%-28s %d" "changed release inputs" $inputs]
puts $report [format "%-28s %d" "cone cells" [dict size $cone]]
close $report
puts "eco_bounds: $inputs changed inputs of the release, [dict size $cone] cells in their cones"
