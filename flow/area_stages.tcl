# ----------------------------------------------------------------------
# area_stages.tcl    Cell list of one saved layout stage
# ----------------------------------------------------------------------
# Run in the layout tool with AREA_DB (.odb) and AREA_LIST (.tsv) in the
# environment

foreach name {AREA_DB AREA_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "area_stages: $name is not set"
        exit 1
    }
}
if {![file readable $::env(AREA_DB)]} {
    puts "area_stages: $::env(AREA_DB) is not readable"
    exit 1
}

source [file join [file dirname [info script]] load.tcl]
read_db $::env(AREA_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# ======================================================================
# Masters and instances
# ======================================================================

set list [open $::env(AREA_LIST) w]
set masters {}
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $masters $name]} {
        dict set masters $name 1
        puts $list [join [list master $name [$master getType] \
            [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]] \t]
    }
    puts $list [join [list inst [$inst getName] $name] \t]
    incr count
}
puts $list end
close $list
puts "area_stages: $count instances of [dict size $masters] masters in $::env(AREA_DB)"
