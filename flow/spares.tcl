# ----------------------------------------------------------------------
# spares.tcl    Spare-cell groups on a grid of tiles
# ----------------------------------------------------------------------

# Sourced after read_bands.tcl, whose row procedures it shares. Each
# group is fixed before global placement and kept from every repair.
namespace eval ::spares {
    variable tiles      8
    variable min_free   0.4
    variable margin     2.0
    variable tie_loads  8

    # Kind, cell and count; row 0 and row 1 of the group's two rows
    variable row0 {
        dff   sg13g2_dfrbp_1 2
        cgate sg13g2_slgcp_1 1
        tielo sg13g2_tielo   2
    }
    variable row1 {
        nand2 sg13g2_nand2_1 2
        nor2  sg13g2_nor2_1  2
        inv   sg13g2_inv_1   2
        a21oi sg13g2_a21oi_1 1
        mux2  sg13g2_mux2_1  1
        xor2  sg13g2_xor2_1  1
        buf   sg13g2_buf_4   1
        tielo sg13g2_tielo   2
    }

    # Which tie cell holds each spare's inputs, at most 8 loads a tie
    variable ties {
        dff_0 0 dff_1 0
        cgate_0 1 buf_0 1 xor2_0 1 inv_0 1 inv_1 1
        nand2_0 2 nand2_1 2 nor2_0 2 nor2_1 2
        a21oi_0 3 mux2_0 3
    }
}

# Intersection of two gap lists
proc ::spares::common {first second} {
    set both {}
    foreach a $first {
        foreach b $second {
            set from [expr {max([lindex $a 0], [lindex $b 0])}]
            set to   [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$to > $from} {
                lappend both [list $from $to]
            }
        }
    }
    return $both
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set pitch [expr {([$core xMax] - [$core xMin]) / $::spares::tiles}]

# ======================================================================
# Occupancy of every row
# ======================================================================

# Macros with their halos, hard and soft blockages and every placed cell
# are taken. Soft blockages count here, so that no group stands in a
# channel mouth.
set boxes    [::read_bands::taken_boxes $block 1]
set row_list {}
foreach row [$block getRows] {
    lappend row_list [list [[$row getBBox] yMin] $row [::read_bands::row_gaps $row $boxes]]
}
set row_list [lsort -integer -index 0 $row_list]

# ======================================================================
# Groups
# ======================================================================

proc ::spares::width {kinds} {
    set total 0
    foreach {kind cell count} $kinds {
        incr total [expr {$count * [[[ord::get_db] findMaster $cell] getWidth]}]
    }
    return $total
}

# Supplies are joined here, because the grid's global connection cannot
# reach a cell that is kept from repair
foreach name {VDD VSS} type {POWER GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSpecial
        $net setSigType $type
    }
    set [string tolower $name] $net
}

# The margin on each side of a group is a whole number of sites
set site    [[[lindex [$block getRows] 0] getSite] getWidth]
set margin  [expr {int(ceil($::spares::margin * $dbu / double($site))) * $site}]
set group_w [expr {max([::spares::width $::spares::row0], [::spares::width $::spares::row1]) + 2 * $margin}]
set groups  0
set cells   0
set skipped {}

for {set col 0} {$col < $::spares::tiles} {incr col} {
    for {set tile_row 0} {$tile_row < $::spares::tiles} {incr tile_row} {
        set tx0 [expr {[$core xMin] + $col * $pitch}]
        set ty0 [expr {[$core yMin] + $tile_row * $pitch}]
        set tx1 [expr {$tx0 + $pitch}]
        set ty1 [expr {$ty0 + $pitch}]
        set cx  [expr {($tx0 + $tx1) / 2}]
        set cy  [expr {($ty0 + $ty1) / 2}]

        # Free row length inside the tile by row level, and the pair of
        # neighbouring levels nearest the tile's middle. Rows are cut at
        # the macros, so one level can hold several pieces.
        set free_area 0.0
        set levels    {}
        set level_row {}
        foreach entry $row_list {
            lassign $entry ry row free
            set r [$row getBBox]
            if {$ry < $ty0 || [$r yMax] > $ty1} continue
            foreach gap $free {
                set from [expr {max([lindex $gap 0], $tx0)}]
                set to   [expr {min([lindex $gap 1], $tx1)}]
                if {$to > $from} {
                    dict lappend levels $ry [list $from $to]
                    set free_area [expr {$free_area + double($to - $from) * [$r dy]}]
                }
            }
            dict set level_row $ry $row
        }
        set best {}
        foreach ry [lsort -integer [dict keys $levels]] {
            set low  [dict get $level_row $ry]
            set up   [expr {$ry + [[$low getBBox] dy]}]
            if {![dict exists $levels $up]} continue
            set high [dict get $level_row $up]
            set site [[$low getSite] getWidth]
            set x0   [lindex [$low getOrigin] 0]
            set spot [::read_bands::nearest $x0 $site [::spares::common [dict get $levels $ry] [dict get $levels $up]] \
                          [expr {$cx - $group_w / 2}] $group_w]
            if {$spot eq ""} continue
            set cost [expr {abs([lindex $spot 0] + $group_w / 2 - $cx) + abs($up - $cy)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost [lindex $spot 0] $low $high]
            }
        }
        # A tile that is mostly macro gets no group, so that the spares
        # stay near 2% of the cells; a neighbouring tile's group serves it
        set share [expr {$free_area / (double($pitch) * $pitch)}]
        if {$share < $::spares::min_free || $best eq ""} {
            lappend skipped [format "%d_%d (%.0f%% free)" $col $tile_row [expr {100 * $share}]]
            continue
        }

        # Cells from west to east in each row, then the tie nets
        lassign $best cost x low high
        set group  spare_${col}_${tile_row}
        set made   {}
        foreach {kinds row} [list $::spares::row0 $low $::spares::row1 $high] {
            set at [expr {$x + $margin}]
            foreach {kind cell count} $kinds {
                for {set k 0} {$k < $count} {incr k} {
                    if {$kind eq "tielo"} {
                        set index [expr {[llength [lsearch -all -glob $made tielo_*]]}]
                    } else {
                        set index $k
                    }
                    set inst [odb::dbInst_create $block [$db findMaster $cell] ${group}_${kind}_$index]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $at [[$row getBBox] yMin]
                    $inst setPlacementStatus FIRM
                    set at [expr {$at + [[$inst getMaster] getWidth]}]
                    lappend made ${kind}_$index
                    incr cells
                }
            }
        }
        for {set tie 0} {$tie < 4} {incr tie} {
            set net [odb::dbNet_create $block ${group}_tie_$tie]
            [[$block findInst ${group}_tielo_$tie] findITerm L_LO] connect $net
        }
        dict for {spare tie} $::spares::ties {
            set inst [$block findInst ${group}_$spare]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                $iterm connect [$block findNet ${group}_tie_$tie]
            }
        }
        foreach spare $made {
            set inst [$block findInst ${group}_$spare]
            foreach iterm [$inst getITerms] {
                switch [[$iterm getMTerm] getSigType] {
                    POWER  { $iterm connect $vdd }
                    GROUND { $iterm connect $vss }
                }
            }
            $inst setDoNotTouch 1
        }
        for {set tie 0} {$tie < 4} {incr tie} {
            [$block findNet ${group}_tie_$tie] setDoNotTouch 1
            set loads [expr {[llength [[$block findNet ${group}_tie_$tie] getITerms]] - 1}]
            if {$loads < 1 || $loads > $::spares::tie_loads} {
                error "spares: ${group}_tie_$tie has $loads loads"
            }
        }
        incr groups
    }
}

puts [format "Spares: %d groups of %d cells, %d cells; no group in tiles %s" \
    $groups [expr {$groups ? $cells / $groups : 0}] $cells [join $skipped ", "]]
