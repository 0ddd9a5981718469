# ----------------------------------------------------------------------
# gate_place.tcl    Clock gates at the centre of their registers
# ----------------------------------------------------------------------

# Each gate is moved to the mean place of the register clock pins that
# it drives, so that the tree builder hangs the buffers below it near
# them and they are gated too. Detailed placement then legalizes it.
set block [ord::get_db_block]
set moved 0
set distance 0.0

foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue

    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    if {$sinks == 0} continue

    lassign [$inst getLocation] x0 y0
    set x [expr {round($sum_x / $sinks)}]
    set y [expr {round($sum_y / $sinks)}]
    set distance [expr {$distance + abs($x - $x0) + abs($y - $y0)}]
    $inst setLocation $x $y
    incr moved
}

puts [format "Clock gates: %d moved to the centre of their registers, %.0f um in all" \
    $moved [expr {$distance / [$block getDbUnitsPerMicron]}]]
