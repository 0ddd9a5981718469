# ----------------------------------------------------------------------
# pads.tcl    Pad ring: pads, corners, bond pads and fillers
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Pad supplies
# ======================================================================

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

add_global_connection -net VDD   -inst_pattern {^u_bond_vdd_.*$}   -pin_pattern {^pad$} -power
add_global_connection -net VSS   -inst_pattern {^u_bond_vss_.*$}   -pin_pattern {^pad$} -ground
add_global_connection -net IOVDD -inst_pattern {^u_bond_iovdd_.*$} -pin_pattern {^pad$} -power
add_global_connection -net IOVSS -inst_pattern {^u_bond_iovss_.*$} -pin_pattern {^pad$} -ground

# ======================================================================
# Pad rows
# ======================================================================

# Seal ring and bond pad take 140 um outside the pad row
set seal_ring  $::env(IO_SEALRING_OFFSET)
set bond_size  $::env(IO_BONDPAD_SIZE)
set row_offset [expr {$seal_ring + $bond_size}]
set pad_depth  $::env(IO_LENGTH)

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $row_offset

# ======================================================================
# Pad order
# ======================================================================

# South and north run west to east, west and east run south to north.
# Supply pads stand between the signal groups, and the core supplies of
# the west and south sides face the keep-out corner, which no signal
# can cross. The west I/O supplies take the slots in front of the
# back-to-back strips FF0 and FB0, and FB3 and FB4, where a signal would
# have the farthest to run to a channel.
set side_pads {
    IO_WEST {
        u_pad_vdd_w0 u_pad_vss_w0
        u_pad_smp_data0 u_pad_smp_data1 u_pad_smp_data2 u_pad_smp_data3 u_pad_smp_data4 u_pad_smp_data5
        u_pad_iovdd_w0
        u_pad_smp_data6 u_pad_smp_data7 u_pad_smp_data8 u_pad_smp_data9 u_pad_smp_valid
        u_pad_iovss_w0
        u_pad_smp_seg_sync u_pad_smp_fld_sync u_pad_sym_clk
    }
    IO_EAST {
        u_pad_out_soft0 u_pad_out_soft1 u_pad_out_soft2 u_pad_out_soft3
        u_pad_vdd_e0
        u_pad_out_soft4 u_pad_out_soft5 u_pad_out_soft6 u_pad_out_soft7
        u_pad_iovdd_e0
        u_pad_out_soft8 u_pad_out_soft9 u_pad_out_dec0 u_pad_out_dec1
        u_pad_iovss_e0
        u_pad_out_dec2 u_pad_out_valid u_pad_out_seg_sync u_pad_out_fld_sync
        u_pad_vss_e0
    }
    IO_NORTH {
        u_pad_vdd_n0
        u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
        u_pad_vss_n0 u_pad_iovdd_n0
        u_pad_irq u_pad_lock u_pad_test_mode
        u_pad_iovss_n0 u_pad_vdd_n1
        u_pad_tck u_pad_tms u_pad_tdi u_pad_trst_n u_pad_tdo
        u_pad_vss_n1
    }
    IO_SOUTH {
        u_pad_vdd_s0 u_pad_vss_s0
        u_pad_iovdd_s0
        u_pad_core_clk u_pad_rst_n
        u_pad_iovss_s0
        u_pad_vdd_s1 u_pad_vss_s1
    }
}

# ======================================================================
# Pad places
# ======================================================================

# Each side's pads are spread evenly between its corner cells: the row
# between the corners is cut into one equal slot per pad, and each pad
# sits in the middle of its slot, so no two pads abut.
set die       [$block getDieArea]
set die_side  [expr {[$die dx] / double($dbu)}]
set row_start [expr {$row_offset + $pad_depth}]
set row_end   [expr {$die_side - $row_offset - $pad_depth}]

dict for {row pads} $side_pads {
    if {$row in {IO_WEST IO_EAST}} {
        set die_low [expr {[$die yMin] / double($dbu)}]
    } else {
        set die_low [expr {[$die xMin] / double($dbu)}]
    }
    set count [llength $pads]
    set slot  [expr {($row_end - $row_start) / $count}]
    set index 0
    foreach name $pads {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "pads: no pad instance $name in the netlist"
        }
        set width    [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set location [expr {round(($die_low + $row_start + ($index + 0.5) * $slot - $width / 2) * 100) / 100.0}]
        place_pad -row $row -location $location $name
        incr index
    }
}

# ======================================================================
# Corners, bond pads and fillers
# ======================================================================

place_corners sg13g2_Corner

# The bond pad overlaps the pad's outer end and lies in the 70 um
# between the pad row and the seal ring. place_bondpad finds the place
# and makes a bond pad of its own, which hands its place to the
# netlist's bond pad and is removed.
foreach name [concat {*}[dict values $side_pads]] {
    place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-$bond_size}]] $name
    set made [$block findInst IO_BOND_$name]
    set bond [$block findInst [string map {u_pad_ u_bond_} $name]]
    if {$made eq "NULL" || $bond eq "NULL"} {
        error "pads: no bond pad for $name"
    }
    $bond setOrient [$made getOrient]
    $bond setLocation {*}[$made getLocation]
    $bond setPlacementStatus FIRM
    odb::dbInst_destroy $made
}

# The supply bond pads are special pins of their rails, as the pad
# cells' own supply pins are, so that the router leaves them alone
global_connect
foreach bond [$block getInsts] {
    if {[regexp {^u_bond_(io)?v(dd|ss)_} [$bond getName]]} {
        set iterm [$bond findITerm pad]
        if {[$iterm getNet] eq "NULL"} {
            error "pads: [$bond getName] is on no supply net"
        }
        $iterm setSpecial
    }
}

set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}

connect_by_abutment
remove_io_rows
