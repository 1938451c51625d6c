# ----------------------------------------------------------------------------
# spare_edit.tcl    Spare-cell modules placed into the fill
# ----------------------------------------------------------------------------
read_db $::env(SPARE_INPUT_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(SPARE_OUT)
set prefix $::env(SPARE_PREFIX)

set list [open $out/start_cells.txt w]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        puts $list [$inst getName]
    }
}
close $list

# ----------------------------------------------------------------------------
# Module contents
# ----------------------------------------------------------------------------
# Each entry is a cell name within the module and its master. Inputs of the
# NAND2 and OAI22 cells go to the tie-high cell, every other input to the
# tie-low cell, flops' clock, scan enable, scan input and data included.
set contents {}
foreach {name master} $::env(SPARE_CELLS) {
    if {[$db findMaster $master] eq "NULL"} {
        error "spare_edit: no master $master"
    }
    lappend contents $name $master
}
set tie_high_master $::env(SPARE_TIE_HIGH)
set tie_low_master  $::env(SPARE_TIE_LOW)
set high_inputs     $::env(SPARE_HIGH_INPUT_CELLS)

# ----------------------------------------------------------------------------
# Keep-out areas
# ----------------------------------------------------------------------------
# SRAMs with their halos, and the channels between facing macro pin edges,
# which hold the lanes' data muxes and every wire to the SRAM pins. A soft
# blockage of the floorplan marks each data channel; the byte-valid pair
# faces the same way and gets the same box.
set halo [expr {round($::env(SPARE_HALO_UM) * $dbu)}]
set keepouts {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend macros $inst
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach macro $macros {
    if {![string match *u_bank0.u_byte_valid* [$macro getName]]} continue
    set left [$macro getBBox]
    foreach other $macros {
        if {![string match *u_bank1.u_byte_valid* [$other getName]]} continue
        set right [$other getBBox]
        lappend keepouts [list [expr {[$left xMax] + $halo}] [$left yMin] [expr {[$right xMin] - $halo}] [$left yMax]]
    }
}
# The ports' first and last registers sit within a few microns of the pin
# edges, where the port budgets are set; a margin along every core edge
# keeps the modules out of them.
set core [$block getCoreArea]
set edge [expr {round($::env(SPARE_EDGE_UM) * $dbu)}]

proc inside_keepout {x0 x1 y0 y1} {
    global keepouts
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Free spans
# ----------------------------------------------------------------------------
# Fill and nothing else may give way. Each row's runs of contiguous fill are
# its free spans, in sites.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list $row [[$row getSite] getWidth] [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [lindex [dict get $rows [lindex [dict keys $rows] 0]] 1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set fill_by_row {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set spans {}
dict for {y fills} $fill_by_row {
    set fills [lsort -integer -index 0 $fills]
    set start -1
    set end -1
    foreach fill $fills {
        lassign $fill x0 x1
        if {$x0 == $end} {
            set end $x1
            continue
        }
        if {$start >= 0} {
            lappend spans [list $y $start $end]
        }
        set start $x0
        set end $x1
    }
    if {$start >= 0} {
        lappend spans [list $y $start $end]
    }
}

# Spans are clipped to the core less its edge margin, and those in a
# keep-out are dropped.
set free {}
foreach span $spans {
    lassign $span y x0 x1
    if {$y < [$core yMin] + $edge || $y + $row_height > [$core yMax] - $edge} continue
    set x0 [expr {max($x0, [$core xMin] + $edge)}]
    set x1 [expr {min($x1, [$core xMax] - $edge)}]
    if {$x1 <= $x0} continue
    if {[inside_keepout $x0 $x1 $y [expr {$y + $row_height}]]} continue
    lappend free [list $y $x0 $x1]
}
puts "spare_edit: [llength $free] free spans of fill"

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
set columns $::env(SPARE_COLUMNS)
set grid_rows $::env(SPARE_ROWS)
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set points {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend points [list $column $row \
            [expr {round([$core xMin] + ($column + 0.5) * $core_width / $columns)}] \
            [expr {round([$core yMin] + ($row + 0.5) * $core_height / $grid_rows)}]]
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Cells go in list order, each to the free site nearest its module's point.
# A grid point in a keep-out takes the nearest free sites outside it, so
# its module may end up off the grid.
# Signal wires over each site (spare_sites.py): a pin under start wires can
# be reached only by moving them, so each site's count weighs against it. A site under a start net's M1 is never taken.
set handle [open $::env(SPARE_SITES)]
gets $handle header
if {![regexp {^# x0 (\d+) site (\d+) blocked (\d+)$} $header -> sites_x0 sites_step blocked_count]} {
    error "spare_edit: $::env(SPARE_SITES) has no header"
}
set wire_prefix {}
while {[gets $handle line] >= 0} {
    set values [lassign $line y]
    set sum 0
    set sums [list 0]
    foreach value $values {
        incr sum $value
        lappend sums $sum
    }
    dict set wire_prefix $y $sums
}
close $handle
set wire_weight [expr {$::env(SPARE_WIRE_WEIGHT_UM) * $dbu}]

# Start M2 tracks over each site, as a mask (spare_sites.py). A cell with M2
# of its own (the scan flop) shorts a start M2 wire that runs on one of its
# tracks, and the router must then move that start net; each such track
# counts against the site.
set handle [open $::env(SPARE_SITES_M2)]
gets $handle header
if {![regexp {^# x0 \d+ site \d+ pitch (\d+)$} $header -> track_pitch]} {
    error "spare_edit: $::env(SPARE_SITES_M2) has no header"
}
set track_masks {}
while {[gets $handle line] >= 0} {
    dict set track_masks [lindex $line 0] [lrange $line 1 end]
}
close $handle

set metal2_shapes {}
foreach {name master_name} [concat $contents [list tie_high $tie_high_master tie_low $tie_low_master]] {
    set master [$db findMaster $master_name]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set shapes {}
    foreach box $boxes {
        if {[[$box getTechLayer] getName] ne "M2"} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend shapes [list [$box xMin] [$box xMax] [expr {$centre / $track_pitch}] \
            [expr {([$master getHeight] - $centre) / $track_pitch}]]
    }
    # Shapes are looked up by the cell's width, so two masters of one width
    # must agree.
    set width [$master getWidth]
    if {[dict exists $metal2_shapes $width] && [dict get $metal2_shapes $width] ne $shapes} {
        error "spare_edit: masters of width $width differ in their M2"
    }
    dict set metal2_shapes $width $shapes
}

proc metal2_hits {width x y} {
    global metal2_shapes track_masks rows sites_x0 sites_step
    set shapes [dict get $metal2_shapes $width]
    if {$shapes eq ""} {
        return 0
    }
    set masks [dict get $track_masks $y]
    set flipped [expr {[lindex [dict get $rows $y] 4] eq "MX"}]
    set hits 0
    foreach shape $shapes {
        lassign $shape sx0 sx1 track track_flipped
        set bit [expr {1 << ($flipped ? $track_flipped : $track)}]
        set first [expr {($x + $sx0 - $sites_x0) / $sites_step}]
        set last [expr {($x + $sx1 - 1 - $sites_x0) / $sites_step}]
        for {set column $first} {$column <= $last} {incr column} {
            if {[lindex $masks $column] & $bit} {
                incr hits
                break
            }
        }
    }
    return $hits
}
set metal2_weight [expr {$::env(SPARE_METAL2_WEIGHT_UM) * $dbu}]
set metal2_total 0

proc take_site {point width} {
    global local site_width row_height wire_prefix sites_x0 sites_step wire_weight blocked_count
    global metal2_weight metal2_total
    lassign $point px py
    set best {}
    set best_cost {}
    set index 0
    set sites [expr {$width / $sites_step}]
    foreach span $local {
        lassign $span y x0 x1
        if {$x1 - $x0 >= $width} {
            set sums [dict get $wire_prefix $y]
            for {set x $x0} {$x + $width <= $x1} {incr x [expr {2 * $site_width}]} {
                set column [expr {($x - $sites_x0) / $sites_step}]
                set total [expr {[lindex $sums [expr {$column + $sites}]] - [lindex $sums $column]}]
                if {$total >= $blocked_count} continue
                set wires [expr {double($total) / $sites}]
                set hits [metal2_hits $width $x $y]
                set cost [expr {abs($x + $width / 2 - $px) + abs($y + $row_height / 2 - $py) + $wire_weight * $wires + \
                    $metal2_weight * $hits}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best [list $index $y $x]
                    set best_cost $cost
                    set best_hits $hits
                }
            }
        }
        incr index
    }
    if {$best eq ""} {
        return {}
    }
    lassign $best index y x
    incr metal2_total $best_hits
    lassign [lindex $local $index] y x0 x1
    set pieces {}
    if {$x > $x0} {
        lappend pieces [list $y $x0 $x]
    }
    if {$x1 > $x + $width} {
        lappend pieces [list $y [expr {$x + $width}] $x1]
    }
    set local [lreplace $local $index $index {*}$pieces]
    return [list $x $y]
}

# Each module searches the spans within a window of its point, widened
# until every cell has a place; the spans it leaves go back to the pool.
set window_step [expr {round(8.0 * $dbu)}]
set modules {}
set module_count 0
foreach point $points {
    lassign $point column row px py
    set module [format "%s%d_%d" $prefix $column $row]
    for {set window $window_step} {1} {incr window $window_step} {
        if {$window > 20 * $window_step} {
            error "spare_edit: no room for module $module"
        }
        set local {}
        set rest {}
        foreach span $free {
            lassign $span y x0 x1
            if {abs($y - $py) < $window && $x1 > $px - $window && $x0 < $px + $window} {
                lappend local $span
            } else {
                lappend rest $span
            }
        }
        set cells {}
        foreach {name master_name} [concat [list tie_low $tie_low_master tie_high $tie_high_master] $contents] {
            set master [$db findMaster $master_name]
            set site [take_site [list $px $py] [$master getWidth]]
            if {$site eq ""} break
            lappend cells [list ${module}_$name $master_name {*}$site]
        }
        if {[llength $cells] == [llength $contents] / 2 + 2} break
    }
    set free [concat $rest $local]
    lappend modules [list $module $px $py $cells]
    incr module_count
}

# Fill under the new cells is taken out, then the cells are made.
set removed_fill 0
foreach module $modules {
    foreach cell [lindex $module 3] {
        lassign $cell name master_name x y
        set width [[$db findMaster $master_name] getWidth]
        set fills [dict get $fill_by_row $y]
        set kept {}
        foreach fill $fills {
            lassign $fill fx0 fx1 inst
            if {$fx0 < $x + $width && $fx1 > $x} {
                odb::dbInst_destroy $inst
                incr removed_fill
            } else {
                lappend kept $fill
            }
        }
        dict set fill_by_row $y $kept
    }
}
foreach module $modules {
    foreach cell [lindex $module 3] {
        lassign $cell name master_name x y
        set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
        $inst setOrient [lindex [dict get $rows $y] 4]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}
puts "spare_edit: $module_count modules, [expr {$module_count * ([llength $contents] / 2 + 2)}] cells, $removed_fill fill cells taken out"

# ----------------------------------------------------------------------------
# Tie nets
# ----------------------------------------------------------------------------
set tie_nets {}
foreach module $modules {
    set name [lindex $module 0]
    set high [odb::dbNet_create $block ${name}_high]
    set low  [odb::dbNet_create $block ${name}_low]
    foreach net [list $high $low] {
        $net setSigType SIGNAL
        lappend tie_nets [$net getName]
    }
    foreach cell [lindex $module 3] {
        set inst [$block findInst [lindex $cell 0]]
        set cell_name [string range [lindex $cell 0] [expr {[string length $name] + 1}] end]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$cell_name eq "tie_high"} {
                    $iterm connect $high
                } elseif {$cell_name eq "tie_low"} {
                    $iterm connect $low
                }
                continue
            }
            if {$cell_name in $high_inputs} {
                $iterm connect $high
            } else {
                $iterm connect $low
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement -prefix ${prefix}fill_ $::env(SPARE_FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# The cells and their nets are dont_touch, so that no later repair or
# buffering takes them up before a change does.
foreach module $modules {
    foreach cell [lindex $module 3] {
        [$block findInst [lindex $cell 0]] setDoNotTouch 1
    }
}
foreach name $tie_nets {
    [$block findNet $name] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Reach of the modules
# ----------------------------------------------------------------------------
# Distance from each logic cell's centre to the nearest module's cells'
# mean, in microns.
set centres {}
set extents {}
foreach module $modules {
    set sx 0
    set sy 0
    set bounds {}
    foreach cell [lindex $module 3] {
        set box [[$block findInst [lindex $cell 0]] getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$bounds eq ""} {
            set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $bounds bx0 by0 bx1 by1
        set bounds [list [expr {min($bx0, [$box xMin])}] [expr {min($by0, [$box yMin])}] \
            [expr {max($bx1, [$box xMax])}] [expr {max($by1, [$box yMax])}]]
    }
    set count [llength [lindex $module 3]]
    lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}]]
    lappend extents $bounds
}
set distances {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    if {[string match ${prefix}* [$inst getName]]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach centre $centres {
        lassign $centre mx my
        set distance [expr {hypot($cx - $mx, $cy - $my)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    lappend distances [expr {$nearest / $dbu}]
}
set distances [lsort -real $distances]
set count [llength $distances]
set reach_max [lindex $distances end]
set reach_p99 [lindex $distances [expr {int(0.99 * ($count - 1))}]]

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
set table [open $out/spare_modules.tsv w]
puts $table "module\tgrid_x_um\tgrid_y_um\tx_um\ty_um\twidth_um\theight_um\tcells"
set widest 0
set tallest 0
foreach module $modules centre $centres bounds $extents {
    lassign $module name px py cells
    lassign $bounds bx0 by0 bx1 by1
    set widest [expr {max($widest, $bx1 - $bx0)}]
    set tallest [expr {max($tallest, $by1 - $by0)}]
    set names {}
    foreach cell $cells {
        lappend names "[lindex $cell 0]:[lindex $cell 1]"
    }
    puts $table [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%s" $name [expr {$px / double($dbu)}] \
        [expr {$py / double($dbu)}] [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}] \
        [expr {($bx1 - $bx0) / double($dbu)}] [expr {($by1 - $by0) / double($dbu)}] [join $names " "]]
}
close $table

set list [open $out/added_cells.txt w]
foreach module $modules {
    foreach cell [lindex $module 3] {
        puts $list [lindex $cell 0]
    }
}
close $list
set list [open $out/changed_nets.txt w]
puts $list [join $tie_nets "\n"]
close $list

set area 0.0
foreach {name master_name} [concat $contents [list tie_high $tie_high_master tie_low $tie_low_master]] {
    set master [$db findMaster $master_name]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set report [open $out/spare_edit.rpt w]
puts $report [format "%-28s %d" "modules" $module_count]
puts $report [format "%-28s %d" "cells" [expr {$module_count * ([llength $contents] / 2 + 2)}]]
puts $report [format "%-28s %.3f" "cell area a module (um2)" $area]
puts $report [format "%-28s %.3f" "cell area (um2)" [expr {$area * $module_count}]]
puts $report [format "%-28s %d" "tie nets" [llength $tie_nets]]
puts $report [format "%-28s %d" "fill cells taken out" $removed_fill]
puts $report [format "%-28s %.3f x %.3f" "largest module extent (um)" [expr {$widest / double($dbu)}] \
    [expr {$tallest / double($dbu)}]]
puts $report [format "%-28s %.2f" "reach max (um)" $reach_max]
puts $report [format "%-28s %.2f" "reach 99% (um)" $reach_p99]
close $report
puts "spare_edit: [set metal2_total] start M2 tracks under spare cells' own M2"
puts "spare_edit: reach max [format %.2f $reach_max] um, 99% [format %.2f $reach_p99] um"

write_db $out/spare_edit.odb
