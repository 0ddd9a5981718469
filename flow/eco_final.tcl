# ----------------------------------------------------------------------
# eco_final.tcl    Spliced ECO layout read back as a database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
read_def $::env(ECO_FINAL_DEF)

set faults [check_wiring]
puts "ECO: $faults wiring faults in the spliced layout"
if {$faults > 0} {
    error "eco_final: the spliced wiring has faults"
}
write_db $::env(ECO_OUT_DB)
