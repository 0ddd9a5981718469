# ----------------------------------------------------------------------
# read_bands.tcl    Read registers fixed along their macros' DOUT pins
# ----------------------------------------------------------------------

# The read access takes 5.4 ns of the 7.519 ns cycle, so each DOUT bit's
# register stands in a band of rows just outside the macro's pin halo,
# at the pin. The registers are fixed before global placement, so that
# the placer builds the rest of the logic round them.
namespace eval ::read_bands {
    variable halo_pin  10.0
    variable band_rows 3
}

# ======================================================================
# Row occupancy
# ======================================================================

# Free gaps of a row between the given occupied intervals, in dbu
proc ::read_bands::gaps {x0 x1 taken} {
    set free {}
    set at $x0
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span from to
        if {$from > $at} {
            lappend free [list $at [expr {min($from, $x1)}]]
        }
        set at [expr {max($at, $to)}]
        if {$at >= $x1} break
    }
    if {$at < $x1} {
        lappend free [list $at $x1]
    }
    return $free
}

# Place of width w in a row's gaps nearest to want, on the site grid
# from the row's origin; empty when nothing fits
proc ::read_bands::nearest {row_x0 site free want w} {
    set best {}
    foreach gap $free {
        lassign $gap from to
        set lo [expr {$row_x0 + int(ceil(double($from - $row_x0) / $site)) * $site}]
        set hi [expr {$row_x0 + int(floor(double($to - $w - $row_x0) / $site)) * $site}]
        if {$hi < $lo} continue
        set x [expr {$row_x0 + int(round(double($want - $row_x0) / $site)) * $site}]
        set x [expr {min(max($x, $lo), $hi)}]
        if {$best eq "" || abs($x - $want) < abs([lindex $best 0] - $want)} {
            set best [list $x]
        }
    }
    return $best
}

# Boxes taken by blockages, by macros with their halos and by every
# placed cell; soft blockages only when asked for
proc ::read_bands::taken_boxes {block with_soft} {
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] && !$with_soft} continue
        set b [$blockage getBBox]
        lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set b [$inst getBBox]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set halo [$inst getHalo]
            lappend boxes [list [expr {[$b xMin] - [$halo xMin]}] [expr {[$b yMin] - [$halo yMin]}] \
                                [expr {[$b xMax] + [$halo xMax]}] [expr {[$b yMax] + [$halo yMax]}]]
        } else {
            lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        }
    }
    return $boxes
}

# Free gaps of a row among the taken boxes
proc ::read_bands::row_gaps {row boxes} {
    set r     [$row getBBox]
    set taken {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by0 < [$r yMax] && $by1 > [$r yMin] && $bx0 < [$r xMax] && $bx1 > [$r xMin]} {
            lappend taken [list $bx0 $bx1]
        }
    }
    return [gaps [$r xMin] [$r xMax] $taken]
}

# ======================================================================
# Bands
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rows  [$block getRows]

set placed 0
set worst  0.0
set boxes  [::read_bands::taken_boxes $block 0]
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK" || ![string match u_core.* [$macro getName]]} continue

    # The pins face south in R0 and north in MX
    set box     [$macro getBBox]
    set face_up [expr {[$macro getOrient] eq "MX"}]
    set reach   [expr {round($::read_bands::halo_pin * $dbu)}]
    set band {}
    foreach row $rows {
        set r [$row getBBox]
        if {[$r xMax] <= [$box xMin] || [$r xMin] >= [$box xMax]} continue
        if {$face_up && [$r yMin] >= [$box yMax] + $reach} {
            lappend band [list [expr {[$r yMin] - [$box yMax]}] $row]
        } elseif {!$face_up && [$r yMax] <= [$box yMin] - $reach} {
            lappend band [list [expr {[$box yMin] - [$r yMax]}] $row]
        }
    }
    # Rows are cut at the macros, so one depth can hold several pieces
    set depths [lrange [lsort -integer -unique [lmap entry $band {lindex $entry 0}]] 0 [expr {$::read_bands::band_rows - 1}]]
    if {[llength $depths] < $::read_bands::band_rows} {
        error "read_bands: [$macro getName] has [llength $depths] rows in front of its pins"
    }
    set band [lmap entry $band {expr {[lindex $entry 0] in $depths ? $entry : [continue]}}]

    # DOUT bits from west to east, each register at its pin's x
    set bits {}
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^[AB]_DOUT\[[0-9]+\]$} $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "read_bands: [$macro getName]/$pin is unconnected"
        }
        set loads {}
        foreach load [$net getITerms] {
            if {[$load getInst] ne $macro} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            error "read_bands: [$macro getName]/$pin drives [llength $loads] pins, not one register D"
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            error "read_bands: [$macro getName]/$pin has no pin shape"
        }
        lappend bits [list $pin_x $pin_y [[lindex $loads 0] getInst]]
    }

    foreach bit [lsort -integer -index 0 $bits] {
        lassign $bit pin_x pin_y register
        set w    [[$register getMaster] getWidth]
        set best {}
        foreach entry $band {
            lassign $entry depth row
            set r    [$row getBBox]
            set site [[$row getSite] getWidth]
            set free [::read_bands::row_gaps $row $boxes]
            set spot [::read_bands::nearest [lindex [$row getOrigin] 0] $site $free [expr {$pin_x - $w / 2}] $w]
            if {$spot eq ""} continue
            set x    [lindex $spot 0]
            set y    [expr {$face_up ? [$r yMin] : [$r yMax]}]
            set cost [expr {abs($x + $w / 2 - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $row]
            }
        }
        if {$best eq ""} {
            error "read_bands: no room for [$register getName] in front of [$macro getName]"
        }
        lassign $best cost x row
        $register setOrient [$row getOrient]
        $register setLocation $x [[$row getBBox] yMin]
        $register setPlacementStatus FIRM
        lappend boxes [list $x [[$row getBBox] yMin] [expr {$x + $w}] [[$row getBBox] yMax]]
        set worst [expr {max($worst, $cost / double($dbu))}]
        incr placed
    }
}

puts [format "Read bands: %d registers fixed, worst %.1f um from the pin to the register's middle" $placed $worst]
