# ----------------------------------------------------------------------
# tracks.tcl    Routing tracks on the cells' grid
# ----------------------------------------------------------------------

# Metal1 to Metal5 follow the site width (0.48 um) and the cells' pin
# grid (0.42 um, a ninth of the row height), counted from the core
# origin rather than the die origin, which the platform uses.
set core   [[ord::get_db_block] getCoreArea]
set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
set x_zero [expr {fmod([$core xMin] / double($dbu), 0.48)}]
set y_zero [expr {fmod([$core yMin] / double($dbu), 0.42)}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $x_zero -x_pitch 0.48 -y_offset $y_zero -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
