# ----------------------------------------------------------------------
# floorplan.tcl    Core and die size from cell and macro area
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Area of cells and macros
# ======================================================================

# Flops are counted at the area of the scan twin that they get at the
# end of this stage; the TAP keeps plain flops.
set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[dict exists $scan_twin $name] && ![string match u_core.u_jtag_tap.* [$inst getName]]} {
        set master [$db findMaster [dict get $scan_twin $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    switch -glob [$master getType] {
        CORE*   { set cell_area  [expr {$cell_area + $area}] }
        BLOCK   { set macro_area [expr {$macro_area + $area}] }
    }
}

# ======================================================================
# Test controller buffers
# ======================================================================

# The stitching step joins the chain ends to u_scan_out0 to 7 and takes
# the scan-enable tree from u_scan_en_buf. The floorplan's timing repair
# removes buffers, so these nine are kept from it.
set test_buffers [get_cells {u_core.u_test_ctrl.u_scan_out* u_core.u_test_ctrl.u_scan_en_buf}]
if {[llength $test_buffers] != 9} {
    error "floorplan: [llength $test_buffers] of the nine test controller buffers found"
}
set_dont_touch $test_buffers

# ======================================================================
# Core and die
# ======================================================================

# The side is a whole number of 30.24 um steps, the least common
# multiple of the site width (0.48 um) and the row height (3.78 um), so
# that rows fill the core exactly.
set utilization $::env(CORE_UTIL_TARGET)
set step        30.24
set side_exact  [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

# The core also spans the macro row of strip FF0 and the FFE gradient
# pair with the gap between them, the only way north for the east half's
# upright wires. A 166 um gap overflowed at placement (layout run 15).
proc master_width {name} {
    set master [[ord::get_db] findMaster $name]
    expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set row_span [expr {$::env(WEST_LANE) + [master_width RM_IHPSG13_1P_64x64_c2_bm_bist] + $::env(EAST_GAP) \
                    + [master_width RM_IHPSG13_2P_256x32_c2_bm_bist]}]
set core_side [expr {ceil(max($side_exact, $row_span) / $step) * $step}]
set margin      $::env(CORE_TO_DIE)
set die_side    [expr {$core_side + 2 * $margin}]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, at %.0f%% a side of %.1f um, macro row %.2f um" \
    $cell_area $macro_area [expr {100 * $utilization}] $side_exact $row_span]
puts [format "Floorplan: core %.2f um (%.0f steps), die %.2f + 2 x %.0f = %.2f um, utilization %.1f%%" \
    $core_side [expr {$core_side / $step}] $core_side $margin $die_side \
    [expr {100 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]

# The die starts at the origin, so that the DEF, the GDS and the LEF
# share one outline. Rows are laid on a grid of whole sites and rows
# from there, and the core corner is the first grid point at least
# 360 um inside the die. The north and east margins are shorter by the
# rounding (2.88 um on the north side).
set site_w   0.48
set row_h    3.78
set die_x0   0.0
set die_y0   0.0
set core_x0  [expr {ceil($margin / $site_w - 1e-9) * $site_w}]
set core_y0  [expr {ceil($margin / $row_h - 1e-9) * $row_h}]
puts [format "Floorplan: die corner at (%.2f, %.2f), core corner at (%.2f, %.2f)" $die_x0 $die_y0 $core_x0 $core_y0]

# Pad ring: the longest side must hold its pads between the corners
set row_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set pad_room   [expr {$die_side - 2 * $row_offset}]
set pad_need   [expr {20 * 80.0}]
if {$pad_room < $pad_need} {
    error [format "floorplan: the die of %.1f um leaves %.1f um for 20 pads of 80 um" $die_side $pad_room]
}

set ::env(CORE_AREA) [list $core_x0 $core_y0 [expr {$core_x0 + $core_side}] [expr {$core_y0 + $core_side}]]
set ::env(DIE_AREA)  [list $die_x0 $die_y0 [expr {$die_x0 + $die_side}] [expr {$die_y0 + $die_side}]]
