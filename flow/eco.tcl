# ----------------------------------------------------------------------
# eco.tcl    Last timing repairs on the routed layout
# ----------------------------------------------------------------------
# Run with ECO_IN (routed .odb), ECO_OUT (.odb), ECO_DEF, ECO_NETLIST,
# ECO_REPORT (folder), ECO_RULES (the kit's extraction rules),
# ECO_TECH_LEF, and the flow's MIN_ROUTING_LAYER, MAX_ROUTING_LAYER and
# FILL_CELLS in the environment

set flow_dir [file dirname [info script]]
set ::env(LOAD_CORNER) slow
source [file join $flow_dir load.tcl]

# The fast views, for hold
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_fast_1p32V_m55C.lib
}

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set out   $::env(ECO_REPORT)
file mkdir $out

# Libraries of each corner
set slow_libraries {}
set fast_libraries {}
foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match *fast* $name]} {
        lappend fast_libraries $name
    } else {
        lappend slow_libraries $name
    }
}

# ======================================================================
# Parasitics
# ======================================================================

# The database and the platform's RC settings keep via resistances of a
# tenth of the technology LEF's, which moved the clock arrival at the
# macros by 45 ps (layout run 29). The cut layers take the LEF's values
# for each extraction.
set via_ohms {}
set lef [open $::env(ECO_TECH_LEF)]
set layer_name ""
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer_name $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
        set layer_name ""
    } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            dict set via_ohms $layer_name $ohms
        }
    }
}
close $lef
if {[dict size $via_ohms] < 7} {
    puts "ECO: only [dict size $via_ohms] via resistances read from $::env(ECO_TECH_LEF)"
    exit 1
}

# The kit has typical extraction rules alone. The slow and fast corners
# take the wire capacitance 12% higher and lower, as the sign-off
# parasitics of those corners do.
set corner_scale {slow 1.12 fast 0.88}

# Port nets are left out. Each is the pad cell's own pad metal and the
# bond pad, which the pad's tables already hold; extracted, they put
# 1.5 pF on core_clk and 37 ps too much clock reconvergence credit into
# every hold check (layout run 29).
proc eco_parasitics {} {
    global block out corner_scale via_ohms
    dict for {name ohms} $via_ohms {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    write_spef $out/extracted.spef

    set ports {}
    foreach net [$block getNets] {
        if {[llength [$net getBTerms]] > 0} {
            dict set ports [$net getName] 1
        }
    }
    set spef [open $out/extracted.spef]
    set names {}
    set kept {}
    set skip 0
    while {[gets $spef line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set names *$index [string map {\\ {}} $name]
        }
        if {[regexp {^\*D_NET (\S+) } $line -> id]} {
            set name [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
            set skip [dict exists $ports $name]
        }
        if {!$skip} {
            lappend kept $line
        } elseif {$line eq "*END"} {
            set skip 0
        }
    }
    close $spef

    dict for {corner scale} $corner_scale {
        set file [open $out/$corner.spef w]
        foreach line $kept {
            if {[string match {\*C_UNIT *} $line]} {
                set line "*C_UNIT $scale PF"
            }
            puts $file $line
        }
        close $file
        read_spef -name $corner $out/$corner.spef
    }
}

# ======================================================================
# Modes at the slow and the fast corner
# ======================================================================

source $platform/setRC.tcl
eco_parasitics

set ::clock_tree_built 1
foreach mode {func scan_shift scan_capture bist} {
    read_sdc -mode $mode [file join $flow_dir sdc $mode.sdc]
    set_mode $mode
    set_propagated_clock [all_clocks]
    source [file join $flow_dir slew.tcl]
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries -spef fast
}
set_mode func

# Nets with a pin over its capacitance or slew limit, the ports and the
# pad pins that face the board left out
proc limit_misses {label} {
    global out block
    set nets {}
    foreach check {capacitance slew} {
        report_check_types -max_$check -violators > $out/${check}_$label.rpt
        set report [open $out/${check}_$label.rpt]
        while {[gets $report line] >= 0} {
            if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin] && [string match */* $pin] && ![string match u_pad_*/pad $pin] && ![string match u_bond_*/pad $pin]} {
                set iterm [$block findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    puts "ECO: pin $pin of the $check report not found"
                    exit 1
                }
                dict set nets [[$iterm getNet] getName] $pin
            }
        }
        close $report
    }
    return $nets
}

proc eco_slack {label} {
    global out
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    set report [open $out/slack_$label.txt w]
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        puts $report [format "%-20s setup %8.3f  hold %8.3f" $name \
            [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
    close $report
    report_checks -path_delay min -group_path_count 5 -digits 3 > $out/hold_paths_$label.rpt
    report_checks -path_delay max -group_path_count 5 -digits 3 > $out/setup_paths_$label.rpt
    set misses [limit_misses $label]
    puts [format "ECO %s: setup %.3f ns, hold %.3f ns, %d nets over a capacitance or slew limit" \
        $label $setup $hold [dict size $misses]]
    return [list $setup $hold $misses]
}

# ======================================================================
# Slack of the routed layout
# ======================================================================

# Repairs aim above zero by these margins, which cover the difference
# between this extraction and the sign-off one and keep the worst slack
# of release 1.0 (0.155 ns setup at the slow corner, 0.047 ns hold at
# the fast one). On paths with a slow edge this extraction read setup up
# to 0.05 ns above sign-off (layout run 30).
set setup_margin 0.25
set hold_margin  0.06

lassign [eco_slack before] setup hold misses
set changed 0

# ======================================================================
# Repair
# ======================================================================

set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source [file join $flow_dir fastroute.tcl]
global_route -start_incremental

# A buffer at the driver takes the long wire of each net over a
# capacitance or slew limit. Such nets pass round a macro, whose
# Metal1 to Metal4 no wire crosses (1.4 mm for two cells 160 um
# apart on layout run 29).
dict for {net pin} $misses {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [string map {[ \\[ ] \\]} $net] \
        -buffer_name eco_load -net_name eco_load
    puts "ECO: buffer after the driver of net $net ($pin)"
}

# Only ends under the margin get hold cells (HOLD_REPAIR_OPTIONS)
set hold_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$hold_options
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Cells off the critical paths are then sized down, keeping the sizing
# margin where a path has it, and hold is repaired again behind them.
# The margin is the worst difference of the correlation table: on layout
# run 48 this extraction read 0.411 ns more slack than sign-off at
# u_coef_ctrl.capp[5] (mean 0.067 ns over the 100 worst ends, no data
# slew over 0.35 ns). Where the repair leaves less than the margin, the
# sizing is taken back.
set sizing_margin 0.42
repair_timing -recover_power 100 -setup_margin $sizing_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$hold_options
detailed_placement

# Nets of new, moved and resized cells lose their wires, so that the
# router draws them again from the new global routes.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]
        && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $changed cells new, moved or resized, [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $out/route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_parasitics
lassign [eco_slack after] setup hold misses

# ======================================================================
# Outputs
# ======================================================================

write_db $::env(ECO_OUT)
write_def $::env(ECO_DEF)
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler*} $::env(ECO_NETLIST)
set summary [open $out/summary.txt w]
puts $summary [format "changed %d\nsetup %.3f\nhold %.3f" $changed $setup $hold]
close $summary
