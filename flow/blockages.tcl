# ----------------------------------------------------------------------
# blockages.tcl    Channel mouths and the keep-out corner
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set x0    [expr {[$core xMin] / double($dbu)}]
set y0    [expr {[$core yMin] / double($dbu)}]

# The macro placer leaves soft blockages round fixed macros, which also
# cut the rows beside them: they go, and only the ones below stand.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

proc blockage {soft dx0 dy0 dx1 dy1} {
    global x0 y0 dbu
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round(($x0 + $dx0) * $dbu)}] [expr {round(($y0 + $dy0) * $dbu)}] \
        [expr {round(($x0 + $dx1) * $dbu)}] [expr {round(($y0 + $dy1) * $dbu)}]]
    if {$soft} {
        $blockage setSoft
    }
}

proc macro_box {unit} {
    global x0 y0 dbu
    set inst ""
    foreach candidate [[ord::get_db_block] getInsts] {
        if {[[$candidate getMaster] getType] eq "BLOCK" && [string match u_core.$unit.*u_macro [$candidate getName]]} {
            set inst $candidate
        }
    }
    if {$inst eq ""} {
        error "blockages: no macro in $unit"
    }
    set box [$inst getBBox]
    list [expr {[$box xMin] / double($dbu) - $x0}] [expr {[$box yMin] / double($dbu) - $y0}] \
         [expr {[$box xMax] / double($dbu) - $x0}] [expr {[$box yMax] / double($dbu) - $y0}]
}

# ======================================================================
# Channel mouths
# ======================================================================

# Every wire out of a west channel leaves through its east end, so the
# last 60 um of each channel are a soft blockage that global placement
# keeps free.
set mouth 60.0
foreach {lower upper} {
    u_ffbank1 u_ffbank0
    u_fbbank0 u_fbbank1
    u_fbbank2 u_fbbank3
} {
    lassign [macro_box $lower] lx0 ly0 lx1 ly1
    lassign [macro_box $upper] ux0 uy0 ux1 uy1
    blockage 1 [expr {$lx1 - $mouth}] $ly1 $lx1 $uy0
}

# ======================================================================
# West lane
# ======================================================================

# The column stands off the west edge by a lane that holds no cell, so
# that wires between neighbouring channels can pass the column's west
# end inside the core.
set lane $::env(WEST_LANE)
if {$lane > 0} {
    lassign [macro_box u_fbbank4] cx0 cy0 cx1 column_top
    blockage 0 0 $::env(KEEPOUT_SIDE) $lane $column_top
}

# ======================================================================
# Keep-out corner
# ======================================================================

# The southwest corner of the core holds no shape of any layer. A hard
# blockage keeps cells out, and its rows are cut back to the first whole
# site east of it, so that it gets no Metal1 rails or fillers either.
# Obstructions on every routing layer keep the router and the grid out:
# pdngen ends the TopMetal1 and TopMetal2 stripes at their edge.
set keepout $::env(KEEPOUT_SIDE)
blockage 0 0 0 $keepout $keepout

set keepout_top [expr {round(($y0 + $keepout) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_top} continue
    set site      [$row getSite]
    set site_w    [$site getWidth]
    set cut_sites [expr {int(ceil($keepout * $dbu / double($site_w)))}]
    lassign [$row getOrigin] row_x row_y
    set name   [$row getName]
    set orient [$row getOrient]
    set count  [expr {[$row getSiteCount] - $cut_sites}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {$row_x + $cut_sites * $site_w}] $row_y $orient HORIZONTAL $count $site_w
}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round(($x0 + $keepout) * $dbu)}] [expr {round(($y0 + $keepout) * $dbu)}]
}
