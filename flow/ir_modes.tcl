# ----------------------------------------------------------------------
# ir_modes.tcl    Power and static drop of one mode's activity
# ----------------------------------------------------------------------
# Run in the layout tool with IR_DB, IR_SPEF, IR_SDC, IR_SAIF, IR_SCOPE,
# IR_MODE and IR_OUT in the environment

set ::env(LOAD_CORNER) typ
source [file join [file dirname [info script]] load.tcl]

set supply 1.2
set out $::env(IR_OUT)
set mode $::env(IR_MODE)
set min_share 95.0
if {[info exists ::env(IR_MIN_ANNOTATED)] && $::env(IR_MIN_ANNOTATED) ne ""} {
    set min_share $::env(IR_MIN_ANNOTATED)
}
file mkdir $out

proc stop {text} {
    global out mode
    set file [open $out/summary.txt w]
    puts $file "mode $mode\nresult FAIL\nreason $text"
    close $file
    puts "IR $mode: FAIL, $text"
    exit 1
}

read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)

# The database carries the platform's wire estimates for timing, which
# put Metal1 at ten times its sheet resistance. The grid is solved with
# the sheet and cut resistances of the technology LEF instead.
set lef [open $::env(IR_TECH_LEF) r]
set layer_name ""
set resistances 0
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer_name $name
    } elseif {$layer_name ne "" && [regexp "^END\\s+$layer_name\\s*$" $line]} {
        set layer_name ""
    } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> - value]} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        puts "Resistance $layer_name: [$layer getResistance] -> $value"
        $layer setResistance $value
        incr resistances
    }
}
close $lef
if {$resistances < 13} {
    stop "only $resistances layer resistances read from $::env(IR_TECH_LEF)"
}

# ======================================================================
# Activity
# ======================================================================

# The simulator writes the nets of the flat netlist, not the pins of its
# cells, so every pin takes the activity of its net. Net names lose the
# escapes of the file.
set nets [dict create]
foreach net [get_nets *] {
    dict set nets [get_full_name $net] $net
}

set scope [split $::env(IR_SCOPE) /]
set path {}
set duration 0
set seen 0
set found 0
set unknown_pins 0
set in_nets 0
set saif [open $::env(IR_SAIF) r]
while {[gets $saif line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION ([0-9]+)\)} $line -> duration]} {
        continue
    }
    if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
        lappend path [string map {\\ {}} $name]
        continue
    }
    if {$line eq ")"} {
        # A closing line ends a NET list or an instance
        if {$in_nets} {
            set in_nets 0
        } else {
            set path [lrange $path 0 end-1]
        }
        continue
    }
    if {$line eq "(NET"} {
        set in_nets 1
        continue
    }
    if {$path ne $scope} {
        continue
    }
    if {![regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)$} $line \
              -> name t0 t1 tx tc]} {
        continue
    }
    incr seen
    set name [string map {\\ {}} $name]
    if {![dict exists $nets $name]} {
        continue
    }
    incr found
    set net [dict get $nets $name]

    # Transitions per ns; the share high is taken over the known time
    set density [expr {$tc / ($duration / 1000.0)}]
    set duty [expr {$t0 + $t1 > 0 ? double($t1) / ($t0 + $t1) : 0.5}]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
        set_power_activity -pins $pins -density $density -duty $duty
        if {$tx > $t0 + $t1} {
            incr unknown_pins [llength $pins]
        }
    }
    set port [get_ports -quiet $name]
    if {[llength $port] > 0 && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
    }
}
close $saif
if {$duration == 0 || $seen == 0} {
    stop "no nets under scope $::env(IR_SCOPE) in $::env(IR_SAIF)"
}

report_activity_annotation -report_unannotated > $out/annotation.txt
set annotated 0
set unannotated 0
set file [open $out/annotation.txt r]
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+([0-9]+)$} $line -> source count]} {
        if {$source eq "unannotated"} {
            set unannotated $count
        } else {
            incr annotated $count
        }
    }
}
close $file
set pins_total [expr {$annotated + $unannotated}]
set share [expr {$pins_total > 0 ? 100.0 * $annotated / $pins_total : 0.0}]
puts [format "IR %s: %d of %d nets of the file found, %d of %d pins annotated (%.2f%%)" \
          $mode $found $seen $annotated $pins_total $share]
if {$share < $min_share} {
    stop [format "only %.2f%% of the pins annotated, below %.1f%%" $share $min_share]
}

# ======================================================================
# Power
# ======================================================================

report_power -digits 4 > $out/power.rpt
report_power -highest_power_instances 20 > $out/power_instances.rpt

# Total of each group, in watts
set power [dict create]
set file [open $out/power.rpt r]
foreach line [split [read $file] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
        dict set power $group $total
    }
}
close $file
if {![dict exists $power Total]} {
    stop "no total in the power report"
}

# ======================================================================
# Sources
# ======================================================================

# Each rail is fed at the bond pads of its supply pads, on the pins that
# the pad ring gives the net there (TopMetal2, 70 x 70 um)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc rail_sources {net_name volts file_name} {
    global block dbu
    set bonds {}
    set pads 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match "u_bond_[string tolower $net_name]_*" $name]} {
            lappend bonds [$inst getBBox]
        } elseif {[string match "u_pad_[string tolower $net_name]_*" $name]} {
            incr pads
        }
    }
    set file [open $file_name w]
    set count 0
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                foreach bond $bonds {
                    if {[$box xMin] >= [$bond xMin] && [$box xMax] <= [$bond xMax]
                        && [$box yMin] >= [$bond yMin] && [$box yMax] <= [$bond yMax]} {
                        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                        set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
                        puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
                        incr count
                        break
                    }
                }
            }
        }
    }
    close $file
    if {$pads == 0 || $count != $pads} {
        stop "$net_name has $count source pins on the bond pads of $pads supply pads"
    }
    return $count
}

# ======================================================================
# Static drop
# ======================================================================

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The pad cells' power is mostly that of their drivers on the pad ring
# supply, so it is left out of the core rails
set pads_out 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
        incr pads_out
    }
}

set drops {}
foreach {net_name volts} [list VDD $supply VSS 0.0] {
    set sources [rail_sources $net_name $volts $out/$net_name.vsrc]
    analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -error_file $out/$net_name.errors \
        -voltage_file $out/$net_name.voltage.csv

    # Worst and mean drop over every cell pin on the rail
    set worst 0.0
    set worst_inst ""
    set total 0.0
    set count 0
    set file [open $out/$net_name.voltage.csv r]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst term layer x y volt
        set drop [expr {$net_name eq "VDD" ? $supply - $volt : $volt}]
        set total [expr {$total + $drop}]
        incr count
        if {$drop > $worst} {
            set worst $drop
            set worst_inst "$inst ($x, $y)"
        }
    }
    close $file
    if {$count == 0} {
        stop "no pin voltages for $net_name"
    }
    dict set drops $net_name [list $sources $worst [expr {$total / $count}] $worst_inst]
}

# ======================================================================
# Summary
# ======================================================================

set file [open $out/summary.txt w]
puts $file "mode $mode"
puts $file "result PASS"
puts $file "corner typ_1p20V_25C"
puts $file [format "annotated_pct %.2f" $share]
puts $file "annotated_pins $annotated"
puts $file "pins $pins_total"
puts $file "unknown_pins $unknown_pins"
foreach group {Sequential Combinational Clock Macro Pad Total} {
    puts $file [format "power_%s_mw %.3f" [string tolower $group] \
                    [expr {1000.0 * [dict get $power $group]}]]
}
puts $file [format "power_rails_mw %.3f" [expr {1000.0 * ([dict get $power Total] - [dict get $power Pad])}]]
puts $file "pads_left_out $pads_out"
dict for {net_name figures} $drops {
    lassign $figures sources worst mean worst_inst
    puts $file "${net_name}_sources $sources"
    puts $file [format "${net_name}_worst_mv %.2f" [expr {1000.0 * $worst}]]
    puts $file [format "${net_name}_worst_pct %.3f" [expr {100.0 * $worst / $supply}]]
    puts $file [format "${net_name}_mean_mv %.2f" [expr {1000.0 * $mean}]]
    puts $file "${net_name}_worst_at $worst_inst"
}
close $file
dict for {net_name figures} $drops {
    puts [format "IR %s: %s worst drop %.2f mV (%.3f%%), mean %.2f mV, %s mW on the core rails" $mode $net_name \
              [expr {1000.0 * [lindex $figures 1]}] [expr {100.0 * [lindex $figures 1] / $supply}] \
              [expr {1000.0 * [lindex $figures 2]}] [format %.2f [expr {1000.0 * ([dict get $power Total] - [dict get $power Pad])}]]]
}
