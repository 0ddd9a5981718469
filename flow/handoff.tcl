# ----------------------------------------------------------------------
# handoff.tcl    Abstract, parasitics, constraints and timing views
# ----------------------------------------------------------------------
# Run in the layout tool with HANDOFF_DB, HANDOFF_OUT, HANDOFF_STEP
# and, by step, HANDOFF_RULES, HANDOFF_MODE or LOAD_CORNER in the
# environment

source [file join [file dirname [info script]] load.tcl]

set step $::env(HANDOFF_STEP)
set out  $::env(HANDOFF_OUT)
set spef $out/mirabelle_dfe.spef
file mkdir $out/sdc $out/logs
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

if {$step ni {views sdc recheck liberty}} {
    puts "handoff: unknown step $step (views, sdc, recheck, liberty)"
    exit 1
}

proc slack_line {mode} {
    set_propagated_clock [all_clocks]
    return [format "Timing %s: setup %.4f ns, hold %.4f ns" $mode [worst_slack -max] [worst_slack -min]]
}

# ======================================================================
# Abstract and parasitics
# ======================================================================

if {$step eq "views"} {
    write_abstract_lef -bloat_occupied_layers $out/mirabelle_dfe.lef

    # The kit has one set of extraction rules, at typical interconnect
    set rules $::env(HANDOFF_RULES)
    if {![file readable $rules]} {
        puts "handoff: extraction rules $rules not found"
        exit 1
    }
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}

# ======================================================================
# Constraints
# ======================================================================

if {$step eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    set source [file normalize [file join [file dirname [info script]] sdc $mode.sdc]]
    read_sdc $source
    set written $out/sdc/$mode.sdc.raw
    write_sdc -digits 6 $written

    # The writer's own header names the tool and the libraries: the
    # delivered file carries a banner of its own in its place.
    set text [open $written]
    set lines [split [read $text] "\n"]
    close $text
    while {[llength $lines] > 0 && [string match "#*" [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set sdc [open $out/sdc/$mode.sdc w]
    puts $sdc "# [string repeat - 70]"
    puts $sdc "# $mode.sdc    Mode $mode of mirabelle_dfe, self-contained"
    puts $sdc "# [string repeat - 70]"
    puts $sdc [join $lines "\n"]
    close $sdc
    file delete $written

    read_spef $spef
    puts [slack_line $mode]
}

if {$step eq "recheck"} {
    set mode $::env(HANDOFF_MODE)
    read_sdc $out/sdc/$mode.sdc
    read_spef $spef
    puts [slack_line $mode]
}

# ======================================================================
# Timing view
# ======================================================================

# One corner a session, so that the view holds that corner's delays
# alone. The board driver is left out of the constraints, because the
# model would count its delay into every arc from an input.
if {$step eq "liberty"} {
    set source [open $out/sdc/func.sdc]
    set lines [split [read $source] "\n"]
    close $source
    set undriven $out/logs/func_${corner}_undriven.sdc
    set sdc [open $undriven w]
    puts $sdc [join [lsearch -all -inline -not $lines "set_driving_cell *"] "\n"]
    close $sdc

    read_sdc $undriven
    read_spef $spef
    set_propagated_clock [all_clocks]
    set view $out/mirabelle_dfe_$cell_corner.lib
    write_timing_model -library_name mirabelle_dfe_$cell_corner $view

    # The model keeps the pad cells' own capacitance limits of about 2 pF
    # on the outputs. Each output gets the board load that its pad's
    # tables allow instead, with the pad library that sign-off reads.
    set pad_map $out/logs/pads_$corner.txt
    set map [open $pad_map w]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_IOPad* [$master getName]]} {
                puts $map "[$bterm getName] [$master getName]"
            }
        }
    }
    close $map
    set pad_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_${pad_corner}.lib
    puts [exec python3 [file join [file dirname [info script]] liberty_limits.py] $view $pad_lib $pad_map]
}
