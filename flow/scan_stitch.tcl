# ----------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched in placement order
# ----------------------------------------------------------------------

# The flow sources hooks inside a procedure, so all state lives in its
# own namespace.
namespace eval ::scan_stitch {
    variable chains       8
    variable column_width 40.0
    variable neighbours   10
    variable cluster_gap  150.0
    # A change of clock domain is priced out of reach, so that the
    # optimizer never adds one to those that the stretches of sym_clk
    # flops bring.
    variable domain_cost  1.0e7
    variable clock_pads   {u_pad_core_clk core_clk u_pad_sym_clk sym_clk}
    variable lockup_cell  sg13g2_dllrq_1
    variable tie_cell     sg13g2_tiehi
    variable gate_cell    sg13g2_and2_1
    variable pass_cells   {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
}

# ======================================================================
# Netlist tracing
# ======================================================================

proc ::scan_stitch::driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc ::scan_stitch::is_pass_cell {master} {
    variable pass_cells
    foreach pattern $pass_cells {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# Clock pad and inversion count behind a flop's clock pin, through
# buffers, inverters and clock gates
proc ::scan_stitch::clock_source {iterm} {
    variable clock_pads
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list none 0]
        }
        set drive [driver $net]
        if {$drive eq "NULL"} {
            return [list none 0]
        }
        set inst   [$drive getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $clock_pads [$inst getName]]} {
            return [list [dict get $clock_pads [$inst getName]] $inversions]
        }
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[is_pass_cell $master]} {
            if {[string match sg13g2_inv_* $master]} {
                incr inversions
            }
            set iterm [$inst findITerm A]
        } else {
            return [list "$master [$inst getName]" $inversions]
        }
    }
    return [list loop 0]
}

# Net at the head of the buffer tree that feeds an input pin
proc ::scan_stitch::tree_root {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list NULL 0]
        }
        set drive [driver $net]
        if {$drive eq "NULL"} {
            return [list $net $inversions]
        }
        set inst   [$drive getInst]
        set master [[$inst getMaster] getName]
        if {[string match *u_scan_en_buf [$inst getName]] || ![is_pass_cell $master]} {
            return [list $net $inversions]
        }
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        }
        set iterm [$inst findITerm A]
    }
    return [list NULL 0]
}

proc ::scan_stitch::pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Places of a net's pins in um, leaving out the SCD pins that stitching
# takes off it
proc ::scan_stitch::net_pins {net dbu} {
    set places {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        lassign [pin_xy $iterm] x y
        lappend places [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }
    return $places
}

proc ::scan_stitch::find_one {block pattern} {
    set inst [$block findInst $pattern]
    if {$inst ne "NULL"} {
        return $inst
    }
    foreach inst [$block getInsts] {
        if {[string match *$pattern [$inst getName]]} {
            return $inst
        }
    }
    return NULL
}

# ======================================================================
# Chain order
# ======================================================================

# A stitch joins the next unit's SCD pin to the net that the unit's Q
# drives, so it costs the distance from SCD to the nearest pin already on
# that net. A shift register's next stage is then nearly free, because its
# D pin sits beside SCD. The kit flop has Q and SCD 14 um apart at opposite
# ends, so the cost is not symmetric, and a reversed stretch is priced from
# prefix sums of both directions.
proc ::scan_stitch::cost {a b} {
    variable memo
    if {[info exists memo($a,$b)]} {
        return $memo($a,$b)
    }
    variable PINS
    variable SX
    variable SY
    variable D
    variable domain_cost
    set c Inf
    foreach {x y} $PINS($a) {
        set d [expr {abs($x - $SX($b)) + abs($y - $SY($b))}]
        if {$d < $c} {
            set c $d
        }
    }
    if {$D($a) ne "" && $D($b) ne "" && $D($a) ne $D($b)} {
        set c [expr {$c + $domain_cost}]
    }
    set memo($a,$b) $c
    return $c
}

proc ::scan_stitch::prefix_sums {order} {
    set forward {0.0}
    set backward {0.0}
    set f 0.0
    set r 0.0
    set previous [lindex $order 0]
    foreach node [lrange $order 1 end] {
        set f [expr {$f + [cost $previous $node]}]
        set r [expr {$r + [cost $node $previous]}]
        lappend forward $f
        lappend backward $r
        set previous $node
    }
    list $forward $backward
}

# The nearest units, and ahead of them those whose D the unit drives
proc ::scan_stitch::near_lists {nodes} {
    variable X
    variable Y
    variable NEXT
    variable neighbours
    variable near
    foreach a $nodes {
        set pairs {}
        foreach b $nodes {
            if {$a != $b} {
                lappend pairs [list [expr {abs($X($a) - $X($b)) + abs($Y($a) - $Y($b))}] $b]
            }
        }
        set near($a) [lmap pair [lrange [lsort -real -index 0 $pairs] 0 [expr {$neighbours - 1}]] {lindex $pair 1}]
        foreach b $NEXT($a) {
            if {$b in $nodes && $b ni $near($a)} {
                set near($a) [linsert $near($a) 0 $b]
            }
        }
    }
}

# 2-opt and segment moves on an open path whose two ends stay fixed
proc ::scan_stitch::improve {order} {
    variable near
    set last [expr {[llength $order] - 1}]
    for {set round 0} {$round < 50} {incr round} {
        set moves 0

        # Reversal of the stretch between two new edges
        lassign [prefix_sums $order] forward backward
        for {set i 0} {$i < $last} {incr i} {
            set a [lindex $order $i]
            if {![info exists near($a)]} continue
            foreach c $near($a) {
                set j [lsearch -exact -integer $order $c]
                if {$j < 0} continue
                set lo [expr {min($i, $j)}]
                set hi [expr {max($i, $j)}]
                if {$hi - $lo < 2 || $hi >= $last} continue
                set p [lindex $order $lo]
                set q [lindex $order [expr {$lo + 1}]]
                set r [lindex $order $hi]
                set s [lindex $order [expr {$hi + 1}]]
                set inside_old [expr {[lindex $forward $hi] - [lindex $forward [expr {$lo + 1}]]}]
                set inside_new [expr {[lindex $backward $hi] - [lindex $backward [expr {$lo + 1}]]}]
                set gain [expr {[cost $p $q] + [cost $r $s] + $inside_old
                                - [cost $p $r] - [cost $q $s] - $inside_new}]
                if {$gain > 1e-6} {
                    set order [concat [lrange $order 0 $lo] [lreverse [lrange $order [expr {$lo + 1}] $hi]] \
                                   [lrange $order [expr {$hi + 1}] end]]
                    lassign [prefix_sums $order] forward backward
                    incr moves
                    set a [lindex $order $i]
                    if {![info exists near($a)]} break
                }
            }
        }

        # One to three units moved next to a near neighbour, either way round
        foreach size {1 2 3} {
            for {set i 1} {$i + $size <= $last} {incr i} {
                set segment [lrange $order $i [expr {$i + $size - 1}]]
                set head [lindex $segment 0]
                set tail [lindex $segment end]
                set before [lindex $order [expr {$i - 1}]]
                set after  [lindex $order [expr {$i + $size}]]
                set inside_forward 0.0
                set inside_reverse 0.0
                for {set k 0} {$k < $size - 1} {incr k} {
                    set u [lindex $segment $k]
                    set v [lindex $segment [expr {$k + 1}]]
                    set inside_forward [expr {$inside_forward + [cost $u $v]}]
                    set inside_reverse [expr {$inside_reverse + [cost $v $u]}]
                }
                set saved [expr {[cost $before $head] + [cost $tail $after] - [cost $before $after]}]
                set best 1e-6
                set best_at  -1
                set best_rev 0
                set rest [concat [lrange $order 0 [expr {$i - 1}]] [lrange $order [expr {$i + $size}] end]]
                foreach end_node [list $head $tail] {
                    foreach c $near($end_node) {
                        set k [lsearch -exact -integer $rest $c]
                        if {$k < 0} continue
                        foreach m [list [expr {$k - 1}] $k] {
                            if {$m < 0 || $m >= [llength $rest] - 1} continue
                            set u [lindex $rest $m]
                            set v [lindex $rest [expr {$m + 1}]]
                            set base [cost $u $v]
                            set forward_gain [expr {$saved - ([cost $u $head] + [cost $tail $v] - $base)}]
                            set reverse_gain [expr {$saved - ([cost $u $tail] + [cost $head $v] - $base)
                                                    - ($inside_reverse - $inside_forward)}]
                            if {$forward_gain > $best} {
                                set best $forward_gain
                                set best_at $m
                                set best_rev 0
                            }
                            if {$reverse_gain > $best} {
                                set best $reverse_gain
                                set best_at $m
                                set best_rev 1
                            }
                        }
                    }
                }
                if {$best_at >= 0} {
                    if {$best_rev} {
                        set segment [lreverse $segment]
                    }
                    set order [concat [lrange $rest 0 $best_at] $segment [lrange $rest [expr {$best_at + 1}] end]]
                    incr moves
                }
            }
        }

        if {$moves == 0} break
    }
    return $order
}

# Columns of fixed width, walked up and down in turn from west to east
proc ::scan_stitch::serpentine {nodes x0} {
    variable X
    variable Y
    variable column_width
    set keyed {}
    foreach node $nodes {
        set column [expr {int(($X($node) - $x0) / $column_width)}]
        lappend keyed [list $column [expr {$column % 2 ? -$Y($node) : $Y($node)}] $node]
    }
    set keyed [lsort -real -index 1 $keyed]
    lmap item [lsort -integer -index 0 $keyed] {lindex $item 2}
}

# Clusters of units that lie within a gap of each other
proc ::scan_stitch::clusters {nodes gap} {
    variable X
    variable Y
    set left $nodes
    set found {}
    while {[llength $left]} {
        set left [lassign $left seed]
        set group [list $seed]
        for {set k 0} {$k < [llength $group]} {incr k} {
            set a [lindex $group $k]
            set keep {}
            foreach b $left {
                if {abs($X($a) - $X($b)) + abs($Y($a) - $Y($b)) <= $gap} {
                    lappend group $b
                } else {
                    lappend keep $b
                }
            }
            set left $keep
        }
        lappend found $group
    }
    return $found
}

proc ::scan_stitch::path_cost {order} {
    set total 0.0
    set previous [lindex $order 0]
    foreach node [lrange $order 1 end] {
        set total [expr {$total + [cost $previous $node]}]
        set previous $node
    }
    return $total
}

# A stretch of the other domain goes in, either way round, where it adds
# least to the path
proc ::scan_stitch::insert_stretch {order stretch} {
    set forward [path_cost $stretch]
    set reverse [path_cost [lreverse $stretch]]
    set head [lindex $stretch 0]
    set tail [lindex $stretch end]
    set best Inf
    for {set m 0} {$m < [llength $order] - 1} {incr m} {
        set u [lindex $order $m]
        set v [lindex $order [expr {$m + 1}]]
        set base [cost $u $v]
        set added [expr {[cost $u $head] + $forward + [cost $tail $v] - $base}]
        if {$added < $best} {
            set best $added
            set best_at $m
            set best_rev 0
        }
        set added [expr {[cost $u $tail] + $reverse + [cost $head $v] - $base}]
        if {$added < $best} {
            set best $added
            set best_at $m
            set best_rev 1
        }
    }
    if {$best_rev} {
        set stretch [lreverse $stretch]
    }
    concat [lrange $order 0 $best_at] $stretch [lrange $order [expr {$best_at + 1}] end]
}

# ======================================================================
# Stitching
# ======================================================================

proc ::scan_stitch::run {} {
    variable chains
    variable cluster_gap
    variable domain_cost
    variable lockup_cell
    variable tie_cell
    variable gate_cell
    variable X
    variable Y
    variable PINS
    variable NEXT
    variable SX
    variable SY
    variable D
    variable near
    variable memo
    foreach table {X Y PINS NEXT SX SY D near memo} {
        array unset $table
    }

    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set started [clock seconds]

    # ------------------------------------------------------------------
    # Scan flops, their clocks and synchronizer pairs
    # ------------------------------------------------------------------

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] == 0} {
        error "scan_stitch: no scan flops in the block"
    }

    # Until stitching, each flop's SCD hangs on its own output, directly
    # or behind buffers that placement added
    set stitched 0
    foreach inst $flops {
        lassign [tree_root [$inst findITerm SCD]] root inversions
        set drive [expr {$root eq "NULL" ? "NULL" : [driver $root]}]
        if {$drive eq "NULL" || [$drive getInst] ne $inst} {
            incr stitched
        }
    }
    if {$stitched} {
        error "scan_stitch: $stitched scan flops already take SCD from elsewhere"
    }

    set faults 0
    foreach inst $flops {
        lassign [clock_source [$inst findITerm CLK]] source inversions
        if {$source ni {core_clk sym_clk} || $inversions % 2} {
            puts "Scan: [$inst getName] is clocked from $source with $inversions inversions"
            incr faults
        }
        set domain($inst) $source
    }
    if {$faults} {
        error "scan_stitch: $faults scan flops are not on a rising core_clk or sym_clk"
    }

    # A first stage is followed at once by its second stage, so that its
    # output feeds nothing else and no chain can end on it.
    set second_of {}
    foreach inst $flops {
        set name [$inst getName]
        if {![string match *.stage2\$* $name]} continue
        set prefix [string range $name 0 [string last .stage2\$ $name]]
        lassign [tree_root [$inst findITerm D]] root inversions
        set drive [expr {$root eq "NULL" ? "NULL" : [driver $root]}]
        if {$drive eq "NULL" || [string first ${prefix}stage1\$ [[$drive getInst] getName]] != 0} {
            error "scan_stitch: $name does not follow its first stage"
        }
        dict set second_of [$drive getInst] $inst
    }
    foreach inst $flops {
        if {[string match *.stage1\$* [$inst getName]] && ![dict exists $second_of $inst]} {
            error "scan_stitch: [$inst getName] has no second stage"
        }
    }
    set seconds [dict values $second_of]

    # Units: single flops, or a synchronizer's two stages in order
    set units {}
    foreach inst $flops {
        if {$inst in $seconds} continue
        set node [llength $units]
        if {[dict exists $second_of $inst]} {
            set members($node) [list $inst [dict get $second_of $inst]]
        } else {
            set members($node) [list $inst]
        }
        lassign [pin_xy [$inst findITerm CLK]] x y
        set X($node) [expr {$x / double($dbu)}]
        set Y($node) [expr {$y / double($dbu)}]
        lassign [pin_xy [$inst findITerm SCD]] x y
        set SX($node) [expr {$x / double($dbu)}]
        set SY($node) [expr {$y / double($dbu)}]
        set PINS($node) [net_pins [[[lindex $members($node) end] findITerm Q] getNet] $dbu]
        set D($node) $domain($inst)
        foreach member $members($node) {
            set node_of($member) $node
        }
        lappend units $node
    }

    # Units fed by a unit's Q on their D pin, such as the next stage of a
    # shift register
    foreach node $units {
        set NEXT($node) {}
        foreach iterm [[[[lindex $members($node) end] findITerm Q] getNet] getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [info exists node_of($load)]
                    && $node_of($load) != $node && [lindex $members($node_of($load)) 0] eq $load} {
                lappend NEXT($node) $node_of($load)
            }
        }
    }
    set total [llength $flops]
    puts "Scan: $total scan flops, [dict size $second_of] synchronizers kept whole"

    # ------------------------------------------------------------------
    # Chain ends
    # ------------------------------------------------------------------

    set untouchable {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set pad [find_one $block u_pad_smp_data$chain]
        if {$pad eq "NULL"} {
            error "scan_stitch: no pad u_pad_smp_data$chain"
        }
        set scan_in($chain) [[$pad findITerm p2c] getNet]

        # The scan-out buffer heads each chain's output. Where the flow's
        # buffer removal has taken it, the chain drives the mux input that
        # the buffer fed.
        set buffer [find_one $block u_test_ctrl.u_scan_out$chain]
        if {$buffer ne "NULL" && [[$buffer getMaster] getName] ne $tie_cell
                && [string match sg13g2_buf* [[$buffer getMaster] getName]]} {
            set scan_out($chain) [$buffer findITerm A]
            # The floorplan keeps the buffer from repair; it is freed for
            # the stitch and kept again once its input is joined.
            if {[$buffer isDoNotTouch]} {
                $buffer setDoNotTouch 0
                lappend untouchable $buffer
            }
        } else {
            set mux [find_one $block u_test_ctrl.u_scan_mux$chain]
            if {$mux eq "NULL"} {
                error "scan_stitch: neither u_scan_out$chain nor u_scan_mux$chain is in the block"
            }
            set scan_out($chain) [$mux findITerm A1]
            puts "Scan: u_scan_out$chain is gone, chain $chain ends on [$mux getName]/A1"
        }

        set start [expr {-1 - 2 * $chain}]
        set end   [expr {-2 - 2 * $chain}]
        set PINS($start) [net_pins $scan_in($chain) $dbu]
        lassign [pin_xy [$pad findITerm p2c]] x y
        set SX($start) [expr {$x / double($dbu)}]
        set SY($start) [expr {$y / double($dbu)}]
        set NEXT($start) {}
        set D($start) ""
        lassign [pin_xy $scan_out($chain)] x y
        set SX($end) [expr {$x / double($dbu)}]
        set SY($end) [expr {$y / double($dbu)}]
        set PINS($end) [list $SX($end) $SY($end)]
        set NEXT($end) {}
        set D($end) ""
        set terminals($chain) [list $start $end]
    }

    # ------------------------------------------------------------------
    # Stripes of equal length, south to north
    # ------------------------------------------------------------------

    # Chain i takes the i-th stripe from the south, as smp_data[i] is the
    # i-th scan-in pad from the south. A synchronizer that would overrun a
    # stripe gives its place to the next single flop.
    set by_y [lmap pair [lsort -real -index 0 [lmap node $units {list $Y($node) $node}]] {lindex $pair 1}]
    set waiting {}
    set queue $by_y
    for {set chain 0} {$chain < $chains} {incr chain} {
        set target [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
        set stripe($chain) {}
        set filled 0
        set queue [concat $waiting $queue]
        set waiting {}
        while {$filled < $target} {
            if {[llength $queue] == 0} {
                error "scan_stitch: stripe $chain is short of flops"
            }
            set queue [lassign $queue node]
            set size [llength $members($node)]
            if {$filled + $size > $target} {
                lappend waiting $node
                continue
            }
            lappend stripe($chain) $node
            incr filled $size
        }
    }
    if {[llength $waiting] + [llength $queue] != 0} {
        error "scan_stitch: [expr {[llength $waiting] + [llength $queue]}] units left after the last stripe"
    }

    # ------------------------------------------------------------------
    # Order within each stripe
    # ------------------------------------------------------------------

    # The core_clk flops are ordered first, with the chain's two ends held.
    # The sym_clk flops of the stripe then go in as one stretch per
    # cluster, each behind a lockup latch, and the whole is improved again
    # without adding a change of domain.
    set x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    set added 0.0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set core {}
        set sym  {}
        foreach node $stripe($chain) {
            if {$D($node) eq "core_clk"} {
                lappend core $node
            } else {
                lappend sym $node
            }
        }
        lassign $terminals($chain) start end
        near_lists $stripe($chain)
        set order [improve [concat $start [serpentine $core $x0] $end]]
        foreach group [clusters $sym $cluster_gap] {
            set stretch [serpentine $group $x0]
            if {[llength $stretch] > 3} {
                set stretch [improve $stretch]
            }
            set order [insert_stretch $order $stretch]
        }
        set order [improve $order]
        array unset near
        set changes 0
        foreach a [lrange $order 1 end-2] b [lrange $order 2 end-1] {
            if {$D($a) ne $D($b)} {
                incr changes
            }
        }
        set added [expr {$added + [path_cost $order] - $changes * $domain_cost}]
        set order [lrange $order 1 end-1]

        # A synchronizer at the chain end gives its place to the nearest
        # single flop of its domain, so that it sits mid-chain
        set at [expr {[llength $order] - 1}]
        while {$at > 0 && [llength $members([lindex $order $at])] > 1} {
            incr at -1
        }
        set tail [lindex $order end]
        if {$at < [llength $order] - 1 && $D([lindex $order $at]) eq $D($tail)} {
            set single [lindex $order $at]
            set order [concat [lreplace $order $at $at] [list $single]]
        }
        set order_of($chain) $order
    }

    # ------------------------------------------------------------------
    # Connections
    # ------------------------------------------------------------------

    set lockup_master [$db findMaster $lockup_cell]
    set tie_master    [$db findMaster $tie_cell]
    set gate_master   [$db findMaster $gate_cell]
    set enable_buf    [find_one $block u_test_ctrl.u_scan_en_buf]
    if {$enable_buf eq "NULL"} {
        error "scan_stitch: no u_scan_en_buf for the scan-in gates"
    }
    set map_rows {}
    set lockups 0
    set stitch 0
    set old_nets {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        # The scan input reaches the chain head through an AND gate with
        # scan enable. In func and bist the pad is a sym_clk sample input
        # and scan enable is held low, so the head's SCD then carries a
        # constant, and no path from the pad to a core_clk head is timed.
        set name u_core.u_scan_in_gate$chain
        set gate [odb::dbInst_create $block $gate_master $name]
        lassign [[lindex $members([lindex $order_of($chain) 0]) 0] getLocation] xh yh
        $gate setLocation $xh $yh
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $scan_in($chain)
        [$gate findITerm B] connect [[$enable_buf findITerm X] getNet]
        set source_net [odb::dbNet_create $block $name.x]
        [$gate findITerm X] connect $source_net
        $gate setDoNotTouch 1
        lassign [pin_xy [[find_one $block u_pad_smp_data$chain] findITerm p2c]] from_x from_y
        set source_inst NULL
        set position 0
        set lockup_count($chain) 0
        foreach node $order_of($chain) {
            foreach inst $members($node) {
                if {$source_inst ne "NULL" && $domain($source_inst) ne $domain($inst)} {
                    # Lockup latch, open while the launching clock is low,
                    # so that the bit crosses half a cycle after the launch
                    # edge whichever clock arrives first.
                    set name u_core.u_scan_lockup${chain}_$lockup_count($chain)
                    set latch [odb::dbInst_create $block $lockup_master $name.u_cell]
                    set tie   [odb::dbInst_create $block $tie_master $name.u_tie]
                    lassign [$source_inst getLocation] xa ya
                    lassign [$inst getLocation] xb yb
                    set xm [expr {($xa + $xb) / 2}]
                    set ym [expr {($ya + $yb) / 2}]
                    $latch setLocation $xm $ym
                    $latch setPlacementStatus PLACED
                    $tie setLocation [expr {$xm + [$lockup_master getWidth]}] $ym
                    $tie setPlacementStatus PLACED
                    set high_net [odb::dbNet_create $block $name.reset_b]
                    [$tie findITerm L_HI] connect $high_net
                    [$latch findITerm RESET_B] connect $high_net
                    [$latch findITerm GATE_N] connect [[$source_inst findITerm CLK] getNet]
                    [$latch findITerm D] connect $source_net
                    set latch_net [odb::dbNet_create $block $name.q]
                    [$latch findITerm Q] connect $latch_net
                    $latch setDoNotTouch 1
                    $tie setDoNotTouch 1
                    lappend map_rows [list $chain [expr {$position - 1}] lockup $name.u_cell $domain($source_inst)]
                    set source_net $latch_net
                    incr lockup_count($chain)
                    incr lockups
                }
                set scan_data [$inst findITerm SCD]
                lappend old_nets [$scan_data getNet]
                $scan_data disconnect
                $scan_data connect $source_net
                lappend map_rows [list $chain $position flop [$inst getName] $domain($inst)]
                lassign [pin_xy $scan_data] x y
                set stitch [expr {$stitch + abs($x - $from_x) + abs($y - $from_y)}]
                lassign [pin_xy [$inst findITerm Q]] from_x from_y
                set source_net [[$inst findITerm Q] getNet]
                set source_inst $inst
                incr position
            }
        }

        # The tie cell that held the scan output low goes once unused
        set old_net [$scan_out($chain) getNet]
        $scan_out($chain) disconnect
        if {$old_net ne "NULL"} {
            set old_driver [driver $old_net]
            if {[llength [$old_net getITerms]] == 1 && $old_driver ne "NULL"
                    && [[[$old_driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
                odb::dbInst_destroy [$old_driver getInst]
                odb::dbNet_destroy $old_net
            }
        }
        $scan_out($chain) connect $source_net
        lassign [pin_xy $scan_out($chain)] x y
        set stitch [expr {$stitch + abs($x - $from_x) + abs($y - $from_y)}]
        set length($chain) $position
        set first($chain) [lindex $members([lindex $order_of($chain) 0]) 0]
        set last($chain)  $source_inst
    }

    # Buffers that placement put between a flop and its own SCD are left
    # without loads. They go, and so does what fed them alone.
    set removed 0
    while {[llength $old_nets]} {
        set net [lindex $old_nets 0]
        set old_nets [lrange $old_nets 1 end]
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
        set drive [driver $net]
        if {$drive eq "NULL" || ![is_pass_cell [[[$drive getInst] getMaster] getName]]} continue
        set inst [$drive getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input ne "NULL"} {
            lappend old_nets $input
        }
        incr removed
    }

    # ------------------------------------------------------------------
    # Scan enable
    # ------------------------------------------------------------------

    # Every SCE must hang on the scan-enable tree without inversion. The
    # placer may have rebuffered the tree and even taken u_scan_en_buf,
    # so the tree is followed to its head.
    set enable_buf [find_one $block u_test_ctrl.u_scan_en_buf]
    set roots {}
    set inverted 0
    set unconnected {}
    foreach inst $flops {
        set pin [$inst findITerm SCE]
        if {[$pin getNet] eq "NULL"} {
            lappend unconnected $pin
            continue
        }
        lassign [tree_root $pin] root inversions
        dict incr roots [expr {$root eq "NULL" ? "NULL" : [$root getName]}]
        if {$inversions % 2} {
            incr inverted
        }
    }
    if {[dict size $roots] != 1} {
        error "scan_stitch: scan enables come from several trees: $roots"
    }
    set root_name [lindex [dict keys $roots] 0]
    if {$root_name eq "NULL" || $inverted} {
        error "scan_stitch: the scan-enable tree is broken or inverts at $inverted flops"
    }
    if {$enable_buf ne "NULL"} {
        set enable_net [[$enable_buf findITerm X] getNet]
        if {[$enable_net getName] ne $root_name} {
            error "scan_stitch: scan enables come from $root_name, not from u_scan_en_buf"
        }
    } else {
        set enable_net [$block findNet $root_name]
        puts "Scan: u_scan_en_buf is gone, the scan-enable tree starts at net $root_name"
    }
    foreach pin $unconnected {
        $pin connect $enable_net
    }

    foreach buffer $untouchable {
        $buffer setDoNotTouch 1
    }

    # Supplies of the new latches, ties and gates
    global_connect

    # ------------------------------------------------------------------
    # Chain map and summary
    # ------------------------------------------------------------------

    if {[info exists ::env(SCAN_CHAIN_MAP)]} {
        set map_file $::env(SCAN_CHAIN_MAP)
    } elseif {[info exists ::env(RESULTS_DIR)]} {
        set map_file [file join $::env(RESULTS_DIR) scan_chains.tsv]
    } else {
        error "scan_stitch: set SCAN_CHAIN_MAP or RESULTS_DIR for the chain map"
    }
    set out [open $map_file w]
    puts $out "# chain\tposition\telement\tname\tclock"
    foreach row $map_rows {
        puts $out [join $row \t]
    }
    close $out

    set shortest [tcl::mathfunc::min {*}[lmap chain [lsort -integer [array names length]] {set length($chain)}]]
    set longest  [tcl::mathfunc::max {*}[lmap chain [lsort -integer [array names length]] {set length($chain)}]]
    for {set chain 0} {$chain < $chains} {incr chain} {
        puts [format "Scan: chain %d  length %4d  lockups %d  first %s  last %s" $chain $length($chain) \
            $lockup_count($chain) [$first($chain) getName] [$last($chain) getName]]
    }
    puts [format "Scan: %d chains, lengths %d to %d (spread %.2f%%), %d lockup latches, stitches %.0f um pin to pin and %.0f um beyond the nets they join, %d SCE pins tied on, %d unloaded buffers removed, %d s" \
        $chains $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $lockups \
        [expr {$stitch / double($dbu)}] $added [llength $unconnected] $removed [expr {[clock seconds] - $started}]]
    puts "Scan: chain map in $map_file"
}

::scan_stitch::run
