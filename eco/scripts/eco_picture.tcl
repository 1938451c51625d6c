# ----------------------------------------------------------------------------
# eco_picture.tcl    Picture of the ECO's new cells on the die
# ----------------------------------------------------------------------------
# Draws the die, the SRAMs in grey, the start cells in light grey and the
# ECO's new cells in red, as an ImageMagick drawing, 480 pixels wide.
read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]

set start_cells [dict create]
set handle [open $::env(PICTURE_START_CELLS)]
while {[gets $handle name] >= 0} {
    dict set start_cells $name 1
}
close $handle

set die [$block getDieArea]
set width 480
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

proc rectangle {box} {
    global die scale height
    set x0 [expr {([$box xMin] - [$die xMin]) * $scale}]
    set x1 [expr {([$box xMax] - [$die xMin]) * $scale}]
    set y0 [expr {$height - ([$box yMax] - [$die yMin]) * $scale}]
    set y1 [expr {$height - ([$box yMin] - [$die yMin]) * $scale}]
    return [format "rectangle %.1f,%.1f %.1f,%.1f" $x0 $y0 [expr {max($x1, $x0 + 1)}] [expr {max($y1, $y0 + 1)}]]
}

# Layers of the drawing
set macros {}
set kept {}
set added {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    if {[$master isBlock]} {
        lappend macros [rectangle [$inst getBBox]]
    } elseif {[dict exists $start_cells [$inst getName]]} {
        lappend kept [rectangle [$inst getBBox]]
    } else {
        lappend added [rectangle [$inst getBBox]]
    }
}

set drawing [file rootname $::env(PICTURE_OUTPUT)].mvg
set handle [open $drawing w]
puts $handle "viewbox 0 0 $width $height"
puts $handle "fill white rectangle 0,0 $width,$height"
puts $handle "fill #d8d8d8"
puts $handle [join $kept \n]
puts $handle "fill #707070"
puts $handle [join $macros \n]
puts $handle "fill #e00000"
puts $handle [join $added \n]
close $handle
exec convert -size ${width}x$height mvg:$drawing -colors 16 $::env(PICTURE_OUTPUT)
file delete $drawing
puts "eco_picture: [llength $added] new cells, [llength $kept] start cells, [llength $macros] macros"
