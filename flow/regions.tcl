# ----------------------------------------------------------------------
# regions.tcl    Register file region in the east half
# ----------------------------------------------------------------------

# The register file's flops are held in one region between the gradient
# pairs, beside the lock monitor and the tracker that read its settings.
# Left free, the placer split them about u_gff_pong and put the tap
# enables into the gap between strip FF0 and the FFE gradient pair,
# which then overflowed. A region under the SPI pads, in channel F3,
# pushed the FB4 lanes and the decision line out of that channel and
# overflowed far more (runs/r11_spares_bands.rst). Other cells may share
# the region.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set members {}
set member_area 0
foreach inst [$block getInsts] {
    if {[string match u_core.u_spi_regs.* [$inst getName]]} {
        lappend members $inst
        set master [$inst getMaster]
        incr member_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
if {[llength $members] == 0} {
    error "regions: no cell of u_spi_regs in the netlist"
}

# The region's corner stands off the northwest corner of u_gff_ping by
# 10 um east and 15 um north. It is 400 um wide, and as tall as twice
# the flops' area needs at the density below, so that their read mux
# fits beside them.
set density 0.5
set width   400.0
set anchor  [$block findInst u_core.u_gff_ping.g_macro.u_macro]
if {$anchor eq "NULL"} {
    error "regions: no macro u_gff_ping"
}
set x0 [expr {[[$anchor getBBox] xMin] + round(10.0 * $dbu)}]
set y0 [expr {[[$anchor getBBox] yMax] + round(15.0 * $dbu)}]
set x1 [expr {$x0 + round($width * $dbu)}]
set y1 [expr {$y0 + round(2.0 * $member_area / $density / ($width * $dbu))}]

set region [odb::dbRegion_create $block spi_regs]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region spi_regs]
foreach inst $members {
    $group addInst $inst
}
puts [format "Regions: %d register file cells (%.0f um2) in (%.1f, %.1f) to (%.1f, %.1f)" \
    [llength $members] [expr {$member_area / double($dbu * $dbu)}] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
