# ----------------------------------------------------------------------
# macros.tcl    Macro places and halos
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set x0    [expr {[$core xMin] / double($dbu)}]
set y0    [expr {[$core yMin] / double($dbu)}]
set x1    [expr {[$core xMax] / double($dbu)}]
set y1    [expr {[$core yMax] / double($dbu)}]
set side  [expr {$x1 - $x0}]
set row   3.78

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: $pattern matches [llength $found] macros"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Places are core offsets, rounded up to the 5 nm grid. The rounding
# allows for the float error of a sum, which once left a 5 nm gap between
# two strips that were to abut, and their edge shapes then broke spacing.
proc put_macro {inst dx dy orient} {
    global x0 y0
    set x [expr {ceil(($x0 + $dx) * 200 - 1e-6) / 200.0}]
    set y [expr {ceil(($y0 + $dy) * 200 - 1e-6) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    puts [format "Macro %-28s %-3s at core (%8.2f, %8.2f)" [$inst getName] $orient [expr {$x - $x0}] [expr {$y - $y0}]]
}

# ======================================================================
# Sizes
# ======================================================================

# All pins of every macro lie on its bottom edge, so R0 faces its pins
# south and MX faces them north.
set keepout  $::env(KEEPOUT_SIDE)
set ffbank0  [find_macro *u_ffbank0*]
set ffbank1  [find_macro *u_ffbank1*]
for {set q 0} {$q < 5} {incr q} {
    set fbbank$q [find_macro *u_fbbank$q*]
}
set gff_ping [find_macro *u_gff_ping*]
set gff_pong [find_macro *u_gff_pong*]
set gfb_ping [find_macro *u_gfb_ping*]
set gfb_pong [find_macro *u_gfb_pong*]
set kstate   [find_macro *u_kstate*]
set kcov     [find_macro *u_kcov*]

lassign [macro_size $ffbank0]  strip_w strip_h
lassign [macro_size $gff_ping] grad_w  grad_h
lassign [macro_size $kstate]   kstate_w kalman_h
lassign [macro_size $kcov]     kcov_w

# ======================================================================
# Coefficient column, west edge
# ======================================================================

# From the keep-out upwards: FF1 faces channel FF, which holds the input
# FIFO, the sample line and the FFE lanes; FF0 faces it from above. The
# FBE banks pair off on channels F1 and F2, and FB4 faces F3.
set channel_ff 250.0
set channel_f1 180.0
set channel_f2 230.0
set lane       $::env(WEST_LANE)

# Back-to-back strips stand one row apart. Abutted, their edge shapes
# break the kit's Metal2 spacing (0.05 um against 0.21 um) and the
# PWell width between their NWells (M2.b, NW.b1), which sign-off does
# not count because both shapes lie inside the macros.
set pair_gap 3.78

set y_ff1 $keepout
set y_ff0 [expr {$y_ff1 + $strip_h + $channel_ff}]
set y_fb0 [expr {$y_ff0 + $strip_h + $pair_gap}]
set y_fb1 [expr {$y_fb0 + $strip_h + $channel_f1}]
set y_fb2 [expr {$y_fb1 + $strip_h + $pair_gap}]
set y_fb3 [expr {$y_fb2 + $strip_h + $channel_f2}]
set y_fb4 [expr {$y_fb3 + $strip_h + $pair_gap}]
set column_top [expr {$y_fb4 + $strip_h}]

put_macro $ffbank1 $lane $y_ff1 MX
put_macro $ffbank0 $lane $y_ff0 R0
put_macro $fbbank0 $lane $y_fb0 MX
put_macro $fbbank1 $lane $y_fb1 R0
put_macro $fbbank2 $lane $y_fb2 MX
put_macro $fbbank3 $lane $y_fb3 R0
put_macro $fbbank4 $lane $y_fb4 MX

# ======================================================================
# Gradient macros, east edge
# ======================================================================

# The FFE pair faces channel FF from the east, the FBE pair stands at
# the north edge. Each pair faces one channel. The FFE pair ends 10 um
# below strip FF0, because beside the back-to-back strips FF0 and FB0
# the gap of 182 um to the pair was the only way north for the east
# half's upright wires and overflowed at placement (run 27).
set channel_grad 120.0
set x_grad [expr {$side - $grad_w}]

set y_gff_ping  [expr {$y_ff0 - 10.0 - $grad_h}]
set y_gff_pong  [expr {$y_gff_ping - $channel_grad - $grad_h}]
set y_gfb_ping  [expr {$side - $grad_h}]
set y_gfb_pong  [expr {$y_gfb_ping - $channel_grad - $grad_h}]

put_macro $gff_pong $x_grad $y_gff_pong MX
put_macro $gff_ping $x_grad $y_gff_ping R0
put_macro $gfb_pong $x_grad $y_gfb_pong MX
put_macro $gfb_ping $x_grad $y_gfb_ping R0

# ======================================================================
# Kalman macros, south edge
# ======================================================================

# East of the keep-out, pins north; a 120 um gap between them lets the
# south pads' nets and the tracker's wiring pass.
set kalman_gap 120.0
set x_kstate $keepout
set x_kcov   [expr {$x_kstate + $kstate_w + $kalman_gap}]

put_macro $kstate $x_kstate 0 MX
put_macro $kcov   $x_kcov   0 MX

# ======================================================================
# Rule checks
# ======================================================================

set free_east [expr {$x_grad - $side / 2}]
set free_kcov [expr {$side - $x_kcov - $kcov_w}]
puts [format "Macros: column top %.2f, east half free %.2f beside the gradient macros, %.2f beside u_kcov" \
    $column_top $free_east $free_kcov]
if {$lane + $strip_w > $side / 2 || $free_east < 100 || $free_kcov < 100 || $column_top > $side} {
    error "macros: the core of $side um is too small for the macro plan"
}
if {$y_gff_pong < $kalman_h + 100 || $y_gfb_pong < $y_gff_ping + $grad_h + 100} {
    error "macros: the east channels are shorter than 100 um"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        $inst setPlacementStatus FIRM
    }
}

# ======================================================================
# Halos
# ======================================================================

# A halo keeps cells off each macro's pin edge and its sides, so that
# the pins' own wiring has room.
set halo_pin  10.0
set halo_side 5.0
# The halo is stored as four margins: west, south, east and north.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set pins_up [expr {[$inst getOrient] eq "MX"}]
    set south [expr {round(($pins_up ? $halo_side : $halo_pin) * $dbu)}]
    set north [expr {round(($pins_up ? $halo_pin : $halo_side) * $dbu)}]
    set sides [expr {round($halo_side * $dbu)}]
    odb::dbBox_create $inst $sides $south $sides $north
}
