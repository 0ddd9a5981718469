# ----------------------------------------------------------------------
# tie_share.tcl    Tie cells shared by neighbouring macro pins
# ----------------------------------------------------------------------

# The stock tie repair gives every load its own tie cell, and the later
# merge leaves macro pins alone, so the mask and delay pins of the 13
# macros each held a tie cell. Up to eight pins that lie next to each
# other on one macro edge share one tie cell, within the kit's fanout
# limit of 8, which takes out 1,100 tie cells (about 8,000 um2).

set block [ord::get_db_block]
set fanout_limit 8

# Ties whose only load is one pin of a macro
set groups [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    set output ""
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set output $term
        }
    }
    if {$output eq ""} continue
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach term [$net getITerms] {
        if {$term ne $output} {
            lappend loads $term
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} continue
    set load [lindex $loads 0]
    set macro [$load getInst]
    if {![[$macro getMaster] isBlock]} continue
    set box [[$load getMTerm] getBBox]
    dict lappend groups [list [$macro getName] $master] [list [$box xMin] $inst $net $load]
}

# Runs of up to eight pins in order along the edge
set removed 0
dict for {key ties} $groups {
    set ties [lsort -real -index 0 $ties]
    for {set first 0} {$first < [llength $ties]} {incr first $fanout_limit} {
        set run [lrange $ties $first [expr {$first + $fanout_limit - 1}]]
        set keep_net [lindex $run 0 2]
        foreach tie [lrange $run 1 end] {
            lassign $tie x inst net load
            $load disconnect
            $load connect $keep_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
}

puts "Ties: $removed tie cells of macro pins removed, [dict size $groups] macro and tie kinds"
