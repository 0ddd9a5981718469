# ----------------------------------------------------------------------
# scan_report.tcl    Scan chain lengths, lockups and stitch wire share
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set layout $::env(SCAN_REPORT_DB)
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chains        8
set spread_limit  1.0
set share_limit   3.0
set clock_pads    {u_pad_core_clk core_clk u_pad_sym_clk sym_clk}

# ======================================================================
# Netlist tracing
# ======================================================================

namespace eval ::scan_report {}

proc ::scan_report::driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc ::scan_report::clock_of {iterm clock_pads} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        set drive [driver $net]
        if {$drive eq "NULL"} {
            return none
        }
        set inst   [$drive getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $clock_pads [$inst getName]]} {
            return [dict get $clock_pads [$inst getName]]
        }
        if {[string match sg13g2_*lgcp* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                  || [string match sg13g2_dlygate* $master] || [string match sg13g2_clkbuf* $master]} {
            set iterm [$inst findITerm A]
        } else {
            return "$master"
        }
    }
    return loop
}

# Input pins that a net reaches, through buffers and inverters that
# repair may have put on it, with the inversion count to each
proc ::scan_report::reached_pins {net} {
    set found {}
    set nets [list $net 0]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets here inversions]
        if {[dict exists $seen $here]} continue
        dict set seen $here 1
        foreach iterm [$here getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            # The scan-in gates pass the chain on from their A input; the
            # scan-out buffers end it
            set scan_in_gate [expr {[string match *u_scan_in_gate* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
            set scan_out_buffer [string match *u_test_ctrl.u_scan_out* [$inst getName]]
            if {([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                    || [string match sg13g2_dlygate* $master] || $scan_in_gate) && !$scan_out_buffer} {
                set out [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
                set count [expr {$inversions + [string match sg13g2_inv_* $master]}]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet] $count
                }
                continue
            }
            lappend found $iterm $inversions
        }
    }
    return $found
}

proc ::scan_report::xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc ::scan_report::manhattan {a b} {
    lassign [xy $a] xa ya
    lassign [xy $b] xb yb
    expr {abs($xa - $xb) + abs($ya - $yb)}
}

proc ::scan_report::find_one {block pattern} {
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
# Chains traced from the scan-in pads
# ======================================================================

set faults {}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set lockups 0
set stitches {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set pad [::scan_report::find_one $block u_pad_smp_data$chain]
    set buffer [::scan_report::find_one $block u_test_ctrl.u_scan_out$chain]
    if {$buffer ne "NULL" && [string match sg13g2_buf* [[$buffer getMaster] getName]]} {
        set scan_out [$buffer findITerm A]
    } else {
        set scan_out [[::scan_report::find_one $block u_test_ctrl.u_scan_mux$chain] findITerm A1]
    }

    set from    [$pad findITerm p2c]
    set net     [$from getNet]
    set flops   {}
    set latches 0
    set ended   0
    set visited [dict create]
    while {!$ended} {
        set next {}
        foreach {iterm inversions} [::scan_report::reached_pins $net] {
            set pin    [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            set is_scan [expr {$iterm eq $scan_out || ($pin eq "SCD" && [string match sg13g2_sdfrbp* $master])
                               || ($pin eq "D" && [string match sg13g2_dllrq* $master])}]
            if {!$is_scan} continue
            if {$inversions % 2} {
                lappend faults "chain $chain: [[$iterm getInst] getName]/$pin is fed inverted"
            }
            if {$iterm eq $scan_out} {
                set ended 1
            } else {
                lappend next $iterm
            }
        }
        if {$ended} {
            lappend stitches [list $from $scan_out $net]
            if {[llength $next]} {
                lappend faults "chain $chain: the scan output net also feeds [llength $next] scan inputs"
            }
            break
        }
        if {[llength $next] != 1} {
            lappend faults "chain $chain: net [$net getName] after [llength $flops] flops feeds [llength $next] scan inputs"
            break
        }
        set sink [lindex $next 0]
        set inst [$sink getInst]
        if {[dict exists $visited $inst]} {
            lappend faults "chain $chain: loop at [$inst getName]"
            break
        }
        dict set visited $inst 1
        lappend stitches [list $from $sink $net]
        if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
            incr latches
            set latch_clock [::scan_report::clock_of [$inst findITerm GATE_N] $clock_pads]
            if {![llength $flops] || $latch_clock ne [lindex $clocks end]} {
                lappend faults "chain $chain: lockup [$inst getName] is not opened by the launching clock"
            }
            set reset [[$inst findITerm RESET_B] getNet]
            set tie [expr {$reset eq "NULL" ? "NULL" : [::scan_report::driver $reset]}]
            if {$tie eq "NULL" || ![string match sg13g2_tiehi [[[$tie getInst] getMaster] getName]]} {
                lappend faults "chain $chain: lockup [$inst getName] has RESET_B not tied high"
            }
            set pending_latch $latch_clock
        } else {
            set clock [::scan_report::clock_of [$inst findITerm CLK] $clock_pads]
            if {[llength $flops]} {
                set previous_clock [lindex $clocks end]
                if {$previous_clock ne $clock && ![info exists pending_latch]} {
                    lappend faults "chain $chain: $previous_clock to $clock at [$inst getName] without a lockup"
                }
            }
            unset -nocomplain pending_latch
            lappend flops $inst
            lappend clocks $clock
        }
        set from [$inst findITerm Q]
        set net  [$from getNet]
        if {$net eq "NULL"} {
            lappend faults "chain $chain: [$inst getName] has no output net"
            break
        }
    }

    set length($chain) [llength $flops]
    set latches_of($chain) $latches
    incr lockups $latches
    set first($chain) [expr {[llength $flops] ? [[lindex $flops 0] getName] : "-"}]
    set last($chain)  [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]
    if {[string match *.stage1\$* $last($chain)]} {
        lappend faults "chain $chain ends on the first stage $last($chain)"
    }
    set chain_flops($chain) $flops
    unset -nocomplain clocks
}

set on_chains 0
foreach chain [array names length] {
    incr on_chains $length($chain)
}
if {$on_chains != $scan_flops} {
    lappend faults "[expr {$scan_flops - $on_chains}] of $scan_flops scan flops are on no chain"
}

# The map must list the chains as built
if {[info exists ::env(SCAN_CHAIN_MAP)]} {
    set in [open $::env(SCAN_CHAIN_MAP)]
    array set mapped {}
    while {[gets $in line] >= 0} {
        if {[string match #* $line]} continue
        lassign [split $line \t] chain position element name
        if {$element eq "flop"} {
            lappend mapped($chain) $name
        }
    }
    close $in
    for {set chain 0} {$chain < $chains} {incr chain} {
        set built [lmap inst $chain_flops($chain) {$inst getName}]
        if {![info exists mapped($chain)] || $mapped($chain) ne $built} {
            lappend faults "chain $chain differs from the chain map"
        }
    }
}

# ======================================================================
# Wire lengths
# ======================================================================

# Placement: each stitch is the distance from the driving pin to the
# scan input that it feeds; signal nets are counted by bounding box.
set stitch_placed 0.0
foreach stitch $stitches {
    lassign $stitch source sink
    set stitch_placed [expr {$stitch_placed + [::scan_report::manhattan $source $sink]}]
}
set signal_placed 0.0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [::scan_report::xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} continue
    set signal_placed [expr {$signal_placed + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set stitch_placed [expr {$stitch_placed / $dbu}]
set signal_placed [expr {$signal_placed / $dbu}]
set share_placed  [expr {100.0 * $stitch_placed / $signal_placed}]

# Routing: a global route of the layout as it is, and a second one with
# every stitch taken off. The stitching wire is the difference, so that
# wire that a stitch shares with its functional net is not counted.
proc ::scan_report::routed_total {} {
    global_route -allow_congestion
    sta::redirect_string_begin
    report_wire_length -summary -global_route
    set text [sta::redirect_string_end]
    set total 0.0
    foreach {all length} [regexp -all -inline -line {^\s*Metal\d+\s+([0-9.]+)um} $text] {
        set total [expr {$total + $length}]
    }
    if {$total <= 0} {
        error "scan_report: no routed wire length in: $text"
    }
    return $total
}

# The global router keeps the wires of a routed layout, so they are
# taken off first; the saved database is not touched.
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
if {$cleared > 0} {
    puts "scan_report: detailed wires of $cleared nets taken off for global routing"
}

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file join [file dirname [info script]] fastroute.tcl]
set signal_routed [::scan_report::routed_total]
foreach stitch $stitches {
    set sink [lindex $stitch 1]
    [$sink getInst] setDoNotTouch 0
    $sink disconnect
}
set stitch_routed [expr {$signal_routed - [::scan_report::routed_total]}]
if {$stitch_routed <= 0} {
    error "scan_report: the stitches add no global route wire ($signal_routed um with them), so the share cannot be measured"
}
set share_routed  [expr {100.0 * $stitch_routed / $signal_routed}]

# ======================================================================
# Report
# ======================================================================

set shortest [tcl::mathfunc::min {*}[lmap chain [array names length] {set length($chain)}]]
set longest  [tcl::mathfunc::max {*}[lmap chain [array names length] {set length($chain)}]]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]

set lines {}
lappend lines "Scan chains of $layout"
lappend lines ""
lappend lines [format "%-6s %7s %8s  %-50s %s" chain length lockups first last]
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lines [format "%-6d %7d %8d  %-50s %s" $chain $length($chain) $latches_of($chain) $first($chain) $last($chain)]
}
lappend lines ""
lappend lines [format "%-34s %d of %d" "Scan flops on chains" $on_chains $scan_flops]
lappend lines [format "%-34s %d to %d, spread %.2f%% (limit %.1f%%)" "Chain lengths" $shortest $longest $spread $spread_limit]
lappend lines [format "%-34s %d" "Lockup latches" $lockups]
lappend lines [format "%-34s %.0f um of %.0f um, %.2f%%" "Stitching, placement estimate" $stitch_placed $signal_placed $share_placed]
lappend lines [format "%-34s %.0f um of %.0f um, %.2f%%" "Stitching, global route" $stitch_routed $signal_routed $share_routed]

if {$spread > $spread_limit} {
    lappend faults [format "chain lengths spread %.2f%%, over %.1f%%" $spread $spread_limit]
}
if {$share_routed > $share_limit} {
    lappend faults [format "stitching is %.2f%% of the routed signal wire, over %.1f%%" $share_routed $share_limit]
}
lappend lines ""
foreach fault $faults {
    lappend lines "FAIL $fault"
}
lappend lines [expr {[llength $faults] ? "Scan report: FAIL" : "Scan report: PASS"}]

set out [open $::env(SCAN_REPORT_OUT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {[llength $faults] ? 1 : 0}]
