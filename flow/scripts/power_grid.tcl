# ----------------------------------------------------------------------------
# power_grid.tcl    Supply nets, straps and macro connections
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# No M6 strap crosses a macro row, so the SRAM current reaches the M6 straps
# between the rows only along the M5 straps over the macros. Those are 0.504 um
# wide, and M7 and M8 run at half the stock pitch. With the 0.120 um straps of
# the first layout, the static drop at 1.2 mW per SRAM was 7% of VDD.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_ring   -grid core -layers {M5 M6} -widths {0.504 0.544} -spacings {0.096 0.096} -core_offsets {0.300 0.300}
add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 0.072 -pitch  5.400 -offset 0.300 -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.400 -offset 0.513 -extend_to_core_ring
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch  5.400 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.400 -pitch 10.800 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.400 -pitch 21.600 -offset 4.000
add_pdn_connect -grid core -layers {M1 M2}
# The stack from the rails to the M5 straps leaves a bar on M3 at each
# crossing, as wide as the array under the strap. Under the 0.504 um straps,
# 14 cuts in a row gave bars of 0.49 um across 13 M3 tracks, and the router
# left 34 spacing markers at SE pins beside them (run clean-2). Three cuts
# keep each bar about as wide as under the 0.120 um straps of run clean-1,
# whose routing was clean; each crossing carries a few microamperes.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 3
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6
# pdngen packs V6 cuts 34 nm apart and V8 cuts too close for the deck, so
# both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The core M5 straps cross each macro and drop onto its M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -halo {1.0 1.0 1.0 1.0}
# The macro vias take three cuts as well, so that M4 to M5 has one via
# definition. With two (three cuts at the rails, eight at the macros), the
# static drop solver read 4.03% where one definition of either size reads
# 2.4 to 2.6% (run ir-cuts).
add_pdn_connect -grid macros -layers {M4 M5} -max_columns 3

# Macro rows
# M6 is the only east-west layer over a macro, so no M6 strap crosses a macro
# row. Temporary M6 obstructions over the rows keep pdngen out of them, and
# are removed once the grid stands.
set m6 [[ord::get_db_tech] findLayer M6]
set row_obstructions {}
foreach row_box $macro_rows {
    lassign $row_box x0 y0 x1 y1
    lappend row_obstructions [odb::dbObstruction_create $block $m6 \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

pdngen

foreach obstruction $row_obstructions {
    odb::dbObstruction_destroy $obstruction
}
