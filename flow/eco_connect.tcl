# ----------------------------------------------------------------------
# eco_connect.tcl    Connection list applied to the released layout
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
read_db $::env(ECO_BASE_DB)

set block [ord::get_db_block]
set fanout_limit 8

proc find_instance {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

# ======================================================================
# Connection list
# ======================================================================

set rows {}
set list_file [open $::env(ECO_LIST)]
while {[gets $list_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
        error "eco: connection list line not understood: $line"
    }
    lappend rows $fields
}
close $list_file

# Every net that a row names or leaves, with its loads before the edit
set touched [dict create]
foreach row $rows {
    lassign $row name pin net_name before
    set inst  [find_instance $block $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]

    # A spare pin leaves its own tie or is an open output
    if {$before eq "-"} {
        if {![string match spare_* $name]} {
            error "eco: $name/$pin is no spare pin, so its net before must be named"
        }
        if {$old ne "NULL" && ![string match spare_*_tie_* $old_name]} {
            error "eco: spare pin $name/$pin is on $old_name, not on a tie"
        }
    } elseif {$old_name ne $before} {
        error "eco: $name/$pin is on $old_name, the list says $before"
    }
    foreach net [list $old [$block findNet $net_name]] {
        if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] [load_count $net]
        }
    }
}

# ======================================================================
# Edit
# ======================================================================

# The spares and their ties are dont_touch, which also bars new
# connections: the flags are lifted for the edit alone.
set created {}
foreach row $rows {
    lassign $row name pin net_name before
    set inst  [find_instance $block $name]
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend created $net_name
    }
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# A net that loses a pin loses its wiring and is routed again. A net
# that only gains pins keeps its wiring, which the router extends, so
# that clock leaves and long trunks stay where they are.
set losing {}
foreach row $rows {
    lassign $row name pin net_name before
    if {$before ne "-" && $before ne $net_name} {
        lappend losing $before
    }
}
foreach net_name [dict keys $touched] {
    if {[string match spare_*_tie_* $net_name]} {
        lappend losing $net_name
    }
}
set wired 0
foreach net_name [lsort -unique $losing] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wired
    }
}

# ======================================================================
# Report
# ======================================================================

set report [open $::env(ECO_REPORT) w]
puts $report [format "%-58s %6s %6s" net before after]
set over 0
foreach net_name [lsort [concat [dict keys $touched] $created]] {
    set after [load_count [$block findNet $net_name]]
    set before [expr {[dict exists $touched $net_name] ? [dict get $touched $net_name] : "new"}]
    puts $report [format "%-58s %6s %6d" $net_name $before $after]
    if {$after > $fanout_limit} {
        puts "eco: $net_name has $after loads, over $fanout_limit"
        incr over
    }
}
close $report

set nets_file [open $::env(ECO_NETS) w]
puts $nets_file [join [lsort [concat [dict keys $touched] $created]] "\n"]
close $nets_file

puts "ECO: [llength $rows] connections, [dict size $touched] nets changed ($wired lose their wiring), [llength $created] new nets"
if {$over > 0} {
    error "eco: $over nets over the fanout limit"
}

write_db $::env(ECO_OUT_DB)
write_def $::env(ECO_OUT_DEF)
