# ----------------------------------------------------------------------
# check_floorplan.tcl    Floorplan rules of the chip, checked on a layout
# ----------------------------------------------------------------------
# Run in the layout tool with CHECK_DB (.odb) and
# CHECK_CONFIG (the flow settings) in the environment. Exits 1 on any
# violation.

source [file join [file dirname [info script]] load.tcl]
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "Check PASS $name: $detail"
    } else {
        puts "Check FAIL $name: $detail"
        incr failures
    }
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set cx0 [$core xMin]
set cy0 [$core yMin]
set cx1 [$core xMax]
set cy1 [$core yMax]

# ======================================================================
# Core, die and utilization
# ======================================================================

set side   [um [$core dx]]
set margin [list [um [expr {$cx0 - [$die xMin]}]] [um [expr {$cy0 - [$die yMin]}]] \
                 [um [expr {[$die xMax] - $cx1}]] [um [expr {[$die yMax] - $cy1}]]]
verdict core_square [expr {[$core dx] == [$core dy]}] [format "core %.2f x %.2f um" $side [um [$core dy]]]
verdict die_origin [expr {[$die xMin] == 0 && [$die yMin] == 0}] \
    [format "die corner at (%.2f, %.2f) um" [um [$die xMin]] [um [$die yMin]]]
verdict die_side [expr {[$die dx] == [$die dy] && [$die dx] == [$core dx] + 720 * $dbu}] \
    [format "die %.2f um, core + 720 um wanted" [um [$die dx]]]

# The core corner sits on the row grid, so a margin may be short of
# 360 um by less than one row.
set margin_ok 1
foreach m $margin {
    if {$m < 360.0 - 3.78 || $m > 360.0 + 3.78} { set margin_ok 0 }
}
verdict die_margin $margin_ok "core to die edge $margin um, 360 um within a row wanted"

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch -glob [$master getType] {
        CORE*   { set cell_area  [expr {$cell_area + $area}] }
        BLOCK   { set macro_area [expr {$macro_area + $area}] }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($side * $side)}]
verdict utilization [expr {$utilization >= 45.0 && $utilization <= 60.0}] \
    [format "cells %.0f um2 and macros %.0f um2 fill %.1f%% of the core (45 to 60%%)" $cell_area $macro_area $utilization]

# ======================================================================
# Keep-out corner
# ======================================================================

set keepout [expr {round(400.0 * $dbu)}]
set kx0 $cx0
set ky0 $cy0
set kx1 [expr {$cx0 + $keepout}]
set ky1 [expr {$cy0 + $keepout}]

set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
        lappend inside [$inst getName]
    }
}
verdict keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] instances in the keep-out [lrange $inside 0 4]"

set rows 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} { incr rows }
}
verdict keepout_rows [expr {$rows == 0}] "$rows rows reach into the keep-out"

set hard 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
        set hard 1
    }
}
verdict keepout_placement_blockage $hard "a hard placement blockage covers the keep-out"

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set missing {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$name ni $blocked} { lappend missing $name }
}
verdict keepout_routing_blockage [expr {[llength $missing] == 0}] "routing obstructions cover it on Metal1 to Metal5 (missing: $missing)"

set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            # A via counts by the box of each of its layers, since its
            # TopMetal1 cover reaches further than its Metal5 pad
            if {[$box isVia]} {
                set parts [$box getViaBoxes]
            } else {
                set parts [list $box]
            }
            foreach part $parts {
                set layer [$part getTechLayer]
                if {[$layer getName] in {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 TopVia1}
                    && [overlaps $part $kx0 $ky0 $kx1 $ky1]} {
                    lappend shapes "[$net getName]/[$layer getName]"
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {$box ne "NULL" && [overlaps $box $kx0 $ky0 $kx1 $ky1]} {
            lappend shapes "[$net getName]/signal"
        }
    }
}
verdict keepout_shapes [expr {[llength $shapes] == 0}] "[llength $shapes] shapes below TopMetal1 in the keep-out [lrange [lsort -unique $shapes] 0 4]"

# ======================================================================
# Pads
# ======================================================================

# Sides of the interface description, section 1
set port_side {
    smp_data* west smp_valid west smp_seg_sync west smp_fld_sync west sym_clk west
    out_* east
    spi_* north tck north tms north tdi north trst_n north tdo north irq north lock north test_mode north
    core_clk south rst_n south
}
set letter_side {w west e east n north s south}

proc pad_side {inst} {
    global die
    set box [$inst getBBox]
    set gaps [list \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set best ""
    foreach {side gap} $gaps {
        if {$best eq "" || $gap < $best_gap} {
            set best $side
            set best_gap $gap
        }
    }
    return $best
}

set signal_pads 0
set supply_pads 0
set wrong {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    set name [$inst getName]
    set side [pad_side $inst]
    if {[regexp {^u_pad_(vdd|vss|iovdd|iovss)_([wens])\d+$} $name -> kind letter]} {
        incr supply_pads
        if {[dict get $letter_side $letter] ne $side} { lappend wrong "$name on $side" }
        continue
    }
    if {![regexp {^u_pad_(.+)$} $name -> port]} {
        lappend wrong "$name is not named u_pad_<port>"
        continue
    }
    incr signal_pads
    set expected ""
    foreach {pattern want} $port_side {
        if {[string match $pattern $port]} {
            set expected $want
            break
        }
    }
    if {$expected ne $side} { lappend wrong "$name on $side, $expected wanted" }
}
verdict pad_count [expr {$signal_pads == 44 && $supply_pads == 20}] "$signal_pads signal pads and $supply_pads supply pads (44 and 20)"
verdict pad_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pads off their side [lrange $wrong 0 4]"

# ======================================================================
# Macros
# ======================================================================

# Pin edge and core edge of each macro in the floorplan plan
set macro_plan {
    u_ffbank1  north west    u_ffbank0  south west
    u_fbbank0  north west    u_fbbank1  south west
    u_fbbank2  north west    u_fbbank3  south west
    u_fbbank4  north west
    u_gff_pong north east    u_gff_ping south east
    u_gfb_pong north east    u_gfb_ping south east
    u_kstate   north south   u_kcov     north south
}
set channel_depth [expr {round(100.0 * $dbu)}]
set lane          [expr {round(24.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
verdict macro_count [expr {[llength $macros] == 13}] "[llength $macros] macros"

foreach {unit pin_edge core_edge} $macro_plan {
    set inst ""
    foreach candidate $macros {
        if {[string match u_core.$unit.*u_macro [$candidate getName]]} { set inst $candidate }
    }
    if {$inst eq ""} {
        verdict macro_$unit 0 "no macro in u_core.$unit"
        continue
    }
    set box [$inst getBBox]

    # Pin edge from the pins' own shapes
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr pins
    }
    set mid [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set found [expr {$pin_y / $pins > $mid ? "north" : "south"}]

    # The strip in front of the pins is a channel: inside the core and
    # free of other macros for at least 100 um
    if {$found eq "north"} {
        set sy0 [$box yMax]
        set sy1 [expr {[$box yMax] + $channel_depth}]
    } else {
        set sy0 [expr {[$box yMin] - $channel_depth}]
        set sy1 [$box yMin]
    }
    set open [expr {$sy0 >= $cy0 && $sy1 <= $cy1}]
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] [$box xMin] $sy0 [$box xMax] $sy1]} {
            set open 0
        }
    }

    set flush [switch $core_edge {
        west  { expr {[$box xMin] == $cx0 + $lane} }
        east  { expr {[$box xMax] == $cx1} }
        south { expr {[$box yMin] == $cy0} }
    }]
    set legal [expr {[$box xMin] >= $cx0 && [$box yMin] >= $cy0 && [$box xMax] <= $cx1 && [$box yMax] <= $cy1
                     && [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set ok [expr {$found eq $pin_edge && $open && $flush && $legal && [$inst getPlacementStatus] in {FIRM LOCKED}}]
    verdict macro_$unit $ok [format "%s, pins %s (%s wanted), channel %s, flush %s with the %s edge, on grid and in core %s" \
        [$inst getOrient] $found $pin_edge [expr {$open ? "open" : "blocked"}] [expr {$flush ? "yes" : "no"}] $core_edge \
        [expr {$legal ? "yes" : "no"}]]
}

# Macros stand apart by the kit's PWell width between NWells (NW.b1)
set macro_space [expr {round(1.8 * $dbu)}]
set overlap {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[overlaps $a [expr {[$b xMin] - $macro_space}] [expr {[$b yMin] - $macro_space}] \
                         [expr {[$b xMax] + $macro_space}] [expr {[$b yMax] + $macro_space}]]} {
            lappend overlap "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
        }
    }
}
verdict macro_overlap [expr {[llength $overlap] == 0}] "[llength $overlap] macro pairs closer than 1.8 um [lrange $overlap 0 3]"

# West lane: no cell between the core edge and the column
set column_top $cy0
foreach inst $macros {
    if {[[$inst getBBox] xMin] == $cx0 + $lane} {
        set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
    }
}
set lane_y0 [expr {$cy0 + $keepout}]
set lane_x1 [expr {$cx0 + $lane}]
set covered 0
foreach blockage [expr {$column_top > $lane_y0 ? [$block getBlockages] : {}}] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $cx0 && [$box yMin] <= $lane_y0 && [$box xMax] >= $lane_x1 && [$box yMax] >= $column_top} {
        set covered 1
    }
}
set inside {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && [overlaps [$inst getBBox] $cx0 $lane_y0 $lane_x1 $column_top]} {
        lappend inside [$inst getName]
    }
}
verdict west_lane [expr {$covered && [llength $inside] == 0 && $column_top > $lane_y0}] \
    [format "%.0f um lane up to %.2f um, blockage %s, %d instances in it %s" [um $lane] [um [expr {$column_top - $cy0}]] \
        [expr {$covered ? "hard" : "missing"}] [llength $inside] [lrange $inside 0 4]]

# East half kept open beside every east and south macro
set half [expr {($cx0 + $cx1) / 2}]
set narrow {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] <= $half} continue
    set free [expr {max([$box xMin] - $half, $cx1 - [$box xMax])}]
    if {$free < $channel_depth} { lappend narrow [$inst getName] }
}
verdict east_half_open [expr {[llength $narrow] == 0}] "macros with less than 100 um of free east half beside them: $narrow"

# Gap between strip FF0 and the FFE gradient pair, the east half's way
# north past the back-to-back strips FF0 and FB0
set strip_x1 ""
set grad_x0  ""
foreach inst $macros {
    set name [$inst getName]
    if {[string match u_core.u_ffbank0.* $name]} { set strip_x1 [[$inst getBBox] xMax] }
    if {[string match u_core.u_gff_p* $name]} {
        set x [[$inst getBBox] xMin]
        if {$grad_x0 eq "" || $x < $grad_x0} { set grad_x0 $x }
    }
}
set east_gap [expr {$strip_x1 eq "" || $grad_x0 eq "" ? -1.0 : [um [expr {$grad_x0 - $strip_x1}]]}]
verdict east_gap [expr {$east_gap >= 182.0}] [format "%.2f um from strip FF0 to the FFE gradient pair, 182 um wanted" $east_gap]

# ======================================================================
# Placement and supplies
# ======================================================================

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {[llength $floating] == 0}] "[llength $floating] supply pins off a supply net [lrange $floating 0 4]"

foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} result]
    set ok [expr {!$failed && $result == 1}]
    verdict grid_$net $ok "check_power_grid -net $net: [expr {$ok ? {every shape joined} : $result}]"
}

# ======================================================================
# Routing layers in the flow settings
# ======================================================================

set settings [read [open $::env(CHECK_CONFIG)]]
set min_layer ""
set max_layer ""
regexp -line {^export MIN_ROUTING_LAYER\s*\??=\s*(\S+)} $settings -> min_layer
regexp -line {^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $settings -> max_layer
verdict routing_layers [expr {$min_layer eq "Metal2" && $max_layer eq "Metal5"}] \
    "signals on $min_layer to $max_layer (Metal2 to Metal5 wanted)"

# ======================================================================
# Verdict
# ======================================================================

if {$failures} {
    puts "Check FAIL: $failures rules broken"
    exit 1
}
puts "Check PASS: every floorplan rule holds"
