# ----------------------------------------------------------------------
# regions.tcl    Register file and SPI front-end regions
# ----------------------------------------------------------------------

# The register file's flops are held in one region between the gradient
# pairs, beside the lock monitor and the tracker that read its settings.
# Left free, the placer split them about u_gff_pong and put the tap
# enables into the gap between strip FF0 and the FFE gradient pair,
# which then overflowed. A region under the SPI pads, in channel F3,
# pushed the FB4 lanes and the decision line out of that channel and
# overflowed far more (run record of release 1.1). The SPI front end,
# which shifts the frames and drives spi_miso, stands under its pads in
# a region of its own. Other cells may share both regions.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set front_end {
    u_sclk_sync u_mosi_sync u_cs_n_sync sclk_last cs_n_last bit_count
    frame_on frame_shift frame_done header_done frame_read frame_addr
    read_on read_shift spi_miso
}

set members {}
set front   {}
set member_area 0
set front_area  0
foreach inst [$block getInsts] {
    if {![regexp {^u_core\.u_spi_regs\.([a-z_0-9]+)} [$inst getName] -> register]} continue
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight]}]
    if {$register in $front_end} {
        lappend front $inst
        incr front_area $area
    } else {
        lappend members $inst
        incr member_area $area
    }
}
if {[llength $members] == 0 || [llength $front] == 0} {
    error "regions: [llength $members] register file and [llength $front] front-end cells of u_spi_regs"
}

proc region {name x0 y0 x1 y1 cells} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "Regions: %s holds %d cells in (%.1f, %.1f) to (%.1f, %.1f)" $name [llength $cells] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# ======================================================================
# Register file
# ======================================================================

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

region spi_regs $x0 $y0 $x1 $y1 $members

# ======================================================================
# SPI front end
# ======================================================================

# The region spans the four SPI pads from the west end of spi_sclk to
# the east end of spi_miso, below the core's north edge, as deep as
# twice the front end's area needs at the same density
set pads {}
foreach name {u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso} {
    set pad [$block findInst $name]
    if {$pad eq "NULL"} {
        error "regions: no pad $name"
    }
    lappend pads [$pad getBBox]
}
set west [tcl::mathfunc::min {*}[lmap box $pads {$box xMin}]]
set x0   [expr {max([$core xMin] + round($::env(WEST_LANE) * $dbu), $west)}]
set x1   [tcl::mathfunc::max {*}[lmap box $pads {$box xMax}]]
set y1 [$core yMax]
set y0 [expr {$y1 - round(2.0 * $front_area / $density / double($x1 - $x0))}]
region spi_front $x0 $y0 $x1 $y1 $front
