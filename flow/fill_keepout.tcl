# ----------------------------------------------------------------------
# fill_keepout.tcl    Metal fill taken out of the keep-out corner
# ----------------------------------------------------------------------

# The density fill ignores the keep-out's routing obstructions, so its
# fill on Metal1 to Metal5 there is removed and the database written
# again. The corner stays clear for the sensor and monitor placed there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set side  [expr {round($::env(KEEPOUT_SIDE) * $dbu)}]
set x0    [$core xMin]
set y0    [$core yMin]

set removed 0
foreach fill [$block getFills] {
    set box [$fill getRect]
    if {[[$fill getTechLayer] getName] in {Metal1 Metal2 Metal3 Metal4 Metal5}
        && [$box xMax] > $x0 && [$box xMin] < $x0 + $side
        && [$box yMax] > $y0 && [$box yMin] < $y0 + $side} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "Fill: $removed shapes removed from the keep-out"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
