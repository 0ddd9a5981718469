# ----------------------------------------------------------------------
# clock_report.tcl    Clock insertion delay and macro clock advance
# ----------------------------------------------------------------------
# Run in the layout tool with CLOCK_DB, CLOCK_SPEF, CLOCK_SDC,
# CLOCK_OUT (.tsv) and LOAD_CORNER in the environment, one corner a
# session

foreach name {CLOCK_DB CLOCK_SPEF CLOCK_SDC CLOCK_OUT} {
    if {![info exists ::env($name)] || ![file readable $::env($name)] && $name ne "CLOCK_OUT"} {
        puts "clock_report: $name is not set or not readable"
        exit 1
    }
}

source [file join [file dirname [info script]] load.tcl]
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Insertion delay is reported without the on-chip variation derates
unset_timing_derate

# ======================================================================
# Arrivals
# ======================================================================

# Times count from the pad cell's pad pin, so that the board driver of
# the constraints and the bond pad's load are left out.

# Arrival of the edge that leaves the pad rising. A pin behind an odd
# number of inversions sees that edge falling, and its rising arrival
# is the falling pad edge half a period later, so the earlier of the
# two is the one wanted.
proc arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq "" || $fall eq ""} {
        return ""
    }
    return [expr {min($rise, $fall)}]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $sorted {
        set total [expr {$total + $value}]
    }
    return [list [llength $sorted] [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

set out [open $::env(CLOCK_OUT) w]
puts $out "# corner\tregisters|macros\tclock\tpins\tmin_ns\tmean_ns\tmax_ns"
puts $out "# corner\tadvance\tmacro/pin\twrapper_flops\tmacro_ns\twrapper_mean_ns\tadvance_ns"

set macro_pins {}
foreach clock {core_clk sym_clk tck} {
    set origin [arrival [get_pins u_pad_$clock/pad]]
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set value [arrival $pin]
        if {$value eq ""} {
            continue
        }
        set name [get_full_name $pin]
        set value [expr {$value - $origin}]
        if {[string match "*.g_macro.u_macro/*" $name]} {
            lappend macros $value
            dict set macro_pins $name $value
        } else {
            lappend registers $value
        }
    }
    if {[llength $registers] == 0} {
        puts "clock_report: no register clock pin of $clock has an arrival"
        exit 1
    }
    puts $out [join [concat $corner registers $clock [summary $registers]] "\t"]
    if {[llength $macros] > 0} {
        puts $out [join [concat $corner macros $clock [summary $macros]] "\t"]
    }
}

# ======================================================================
# Macro clock advance
# ======================================================================

# The advance of a macro is the mean arrival at the flops of its
# wrapper less the arrival at the macro's clock pin.
if {[dict size $macro_pins] != 17} {
    puts "clock_report: found [dict size $macro_pins] macro clock pins, expected 17 (13 macros, 4 with port B)"
    exit 1
}
set wrappers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {^(u_core\.u_[a-z0-9_]+)\.} $name -> wrapper] && ![string match "*.g_macro.u_macro/*" $name]} {
        set value [arrival $pin]
        if {$value ne ""} {
            dict lappend wrappers $wrapper $value
        }
    }
}
set origin [arrival [get_pins u_pad_core_clk/pad]]
dict for {name value} $macro_pins {
    regexp {^(u_core\.u_[a-z0-9_]+)\.g_macro\.u_macro/(\S+)$} $name -> wrapper clock_pin
    if {![dict exists $wrappers $wrapper]} {
        puts "clock_report: no flop in the wrapper $wrapper"
        exit 1
    }
    lassign [summary [dict get $wrappers $wrapper]] count low mean high
    set mean [expr {$mean - $origin}]
    puts $out [join [list $corner advance $wrapper/$clock_pin $count $value $mean [expr {$mean - $value}]] "\t"]
}
close $out
puts "clock_report: $corner written to $::env(CLOCK_OUT)"
