# ----------------------------------------------------------------------
# slack_paths.tcl    Setup paths of a saved layout in full
# ----------------------------------------------------------------------
# Run in the layout tool with SLACK_DB (.odb), SLACK_SDC, SLACK_REPORT
# (file) and either SLACK_SPEF or SLACK_EXTRACT=1 in the environment.
# SLACK_ENDS names a file of endpoint pins, one a line, for one path to
# each; without it the worst SLACK_COUNT endpoints are reported.

foreach name {SLACK_DB SLACK_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "slack_paths: $name is not set or not readable"
        exit 1
    }
}
if {![info exists ::env(SLACK_REPORT)]} {
    puts "slack_paths: SLACK_REPORT is not set"
    exit 1
}
set extract [expr {[info exists ::env(SLACK_EXTRACT)] && $::env(SLACK_EXTRACT)}]
if {!$extract && (![info exists ::env(SLACK_SPEF)] || ![file readable $::env(SLACK_SPEF)])} {
    puts "slack_paths: neither SLACK_EXTRACT=1 nor a readable SLACK_SPEF"
    exit 1
}

source [file join [file dirname [info script]] load.tcl]
read_db $::env(SLACK_DB)
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# ======================================================================
# Parasitics
# ======================================================================

if {$extract} {
    source $platform/setRC.tcl
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set view "extracted with $platform/rcx_patterns.rules"
} else {
    read_spef $::env(SLACK_SPEF)
    set view "parasitics from $::env(SLACK_SPEF)"
}

# ======================================================================
# Paths
# ======================================================================

set fields {input_pins slew cap fanout}
set report $::env(SLACK_REPORT)
file delete $report

if {[info exists ::env(SLACK_ENDS)] && $::env(SLACK_ENDS) ne ""} {
    set ends [open $::env(SLACK_ENDS)]
    set count 0
    while {[gets $ends name] >= 0} {
        if {$name eq ""} continue
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
            puts "slack_paths: no pin $name"
            exit 1
        }
        puts "slack_paths: endpoint $name"
        report_checks -path_delay max -to $pin -format full_clock_expanded -fields $fields -digits 4 >> $report
        incr count
    }
    close $ends
} else {
    set count [expr {[info exists ::env(SLACK_COUNT)] ? $::env(SLACK_COUNT) : 30}]
    report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields $fields -digits 4 > $report
}

puts [format "slack_paths: %d paths, worst setup %.4f ns, %s" $count [worst_slack -max] $view]
