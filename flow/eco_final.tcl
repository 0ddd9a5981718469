# ----------------------------------------------------------------------
# eco_final.tcl    Spliced ECO layout read back as a database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
read_def $::env(ECO_FINAL_DEF)

# The spares' supply pins are joined by name in the released layout,
# not by the grid's wildcard, and its DEF lists them so. Reading the DEF
# back marks them as wildcard connections, which would drop that list.
set block [ord::get_db_block]
set named 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            $iterm clearSpecial
            incr named
        }
    }
}
puts "ECO: $named spare supply pins joined by name"

set faults [check_wiring]
puts "ECO: $faults wiring faults in the spliced layout"
if {$faults > 0} {
    error "eco_final: the spliced wiring has faults"
}
write_db $::env(ECO_OUT_DB)
