# ----------------------------------------------------------------------
# eco.tcl    Last timing repairs on the routed layout
# ----------------------------------------------------------------------
# Run with ECO_IN (routed .odb), ECO_OUT (.odb), ECO_DEF, ECO_NETLIST,
# ECO_REPORT (folder), and the flow's MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER and FILL_CELLS in the environment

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

# ======================================================================
# Modes at the slow and the fast corner
# ======================================================================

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
set ::clock_tree_built 1
foreach mode {func scan_shift scan_capture bist} {
    read_sdc -mode $mode [file join $flow_dir sdc $mode.sdc]
    set_mode $mode
    set_propagated_clock [all_clocks]
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}
set_mode func

source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

proc eco_slack {label} {
    global out
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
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
    puts [format "ECO %s: setup %.3f ns, hold %.3f ns" $label $setup $hold]
    return [list $setup $hold]
}

# ======================================================================
# Slack of the routed layout
# ======================================================================

# Repairs aim above zero by these margins, which cover the difference
# between this extraction and the sign-off one.
set setup_margin 0.05
set hold_margin  0.02

lassign [eco_slack before] setup hold
set changed 0
if {$setup < $setup_margin || $hold < $hold_margin} {

    # ==================================================================
    # Repair
    # ==================================================================

    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }

    remove_fillers
    source [file join $flow_dir fastroute.tcl]
    global_route -start_incremental
    if {$hold < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
    }
    if {$setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    }
    detailed_placement

    # Nets of new and moved cells lose their wires, so that the router
    # draws them again from the new global routes.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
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
    puts "ECO: $changed cells new or moved, [dict size $touched] nets to route again"

    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $out/route_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    lassign [eco_slack after] setup hold
} else {
    puts "ECO: no repair needed"
}

# ======================================================================
# Outputs
# ======================================================================

write_db $::env(ECO_OUT)
write_def $::env(ECO_DEF)
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler*} $::env(ECO_NETLIST)
set summary [open $out/summary.txt w]
puts $summary [format "changed %d\nsetup %.3f\nhold %.3f" $changed $setup $hold]
close $summary
