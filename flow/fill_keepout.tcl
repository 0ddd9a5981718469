# ----------------------------------------------------------------------
# fill_keepout.tcl    Metal fill taken out of the keep-out corner
# ----------------------------------------------------------------------

# The density fill ignores the keep-out's routing obstructions, so its
# fill there is removed and the database written again. The corner stays
# clear for the sensor and monitor placed there. Its box is written for
# the GDS fill and the GDS check, which read the corner from here alone.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set side  [expr {round($::env(KEEPOUT_SIDE) * $dbu)}]
set x0    [$core xMin]
set y0    [$core yMin]

set removed 0
foreach fill [$block getFills] {
    set box [$fill getRect]
    if {[$box xMax] > $x0 && [$box xMin] < $x0 + $side
        && [$box yMax] > $y0 && [$box yMin] < $y0 + $side} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "Fill: $removed shapes removed from the keep-out"

set box_file [open $::env(RESULTS_DIR)/keepout.box w]
puts $box_file [format "%.3f %.3f %.3f %.3f" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {($x0 + $side) / double($dbu)}] [expr {($y0 + $side) / double($dbu)}]]
close $box_file
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
