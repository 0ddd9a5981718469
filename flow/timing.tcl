# ----------------------------------------------------------------------
# timing.tcl    Timing of a saved layout in one mode
# ----------------------------------------------------------------------
# Run in the layout tool with TIMING_DB (.odb or .v), TIMING_SDC
# and TIMING_OUT (report folder) in the environment

source [file join [file dirname [info script]] load.tcl]

set design $::env(TIMING_DB)
if {[file extension $design] eq ".v"} {
    read_verilog $design
    link_design mirabelle_dfe
    set placed 0
} else {
    read_db $design
    set placed 1
}
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
if {[info exists ::env(TIMING_PROPAGATED)] && $::env(TIMING_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(TIMING_EXTRACT)] && $::env(TIMING_EXTRACT)} {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$placed} {
    estimate_parasitics -placement
}

set out $::env(TIMING_OUT)
file mkdir $out

# ======================================================================
# Constraints
# ======================================================================

check_setup -verbose > $out/check_setup.rpt
report_checks -unconstrained -path_delay max -group_path_count 20 -format end > $out/unconstrained.rpt

# ======================================================================
# Slack
# ======================================================================

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

set wns  [worst_slack -max]
set tns  [total_negative_slack -max]
set hold [worst_slack -min]
set summary [open $out/summary.txt w]
puts $summary [format "wns %.3f\ntns %.3f\nhold %.3f" $wns $tns $hold]
close $summary
puts [format "Timing %s: wns %.3f ns, tns %.3f ns, hold %.3f ns" [file tail $::env(TIMING_SDC)] $wns $tns $hold]
