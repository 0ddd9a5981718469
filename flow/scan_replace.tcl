# ----------------------------------------------------------------------
# scan_replace.tcl    Swap flip-flops for their scan twins
# ----------------------------------------------------------------------

# Runs after the floorplan and before the grid, where the stock command
# crashes on this kit. Each core_clk and sym_clk flop gets its scan twin
# under its own name; the TAP keeps plain flops, because it holds scan
# mode. Scan enable goes to the RTL's scan-enable net; scan data is the
# flop's own output until the chains are stitched.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_en_buf [$block findInst u_core.u_test_ctrl.u_scan_en_buf]
if {$scan_en_buf eq "NULL"} {
    set scan_en_buf [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_scan_en_buf] 0]
    set scan_en_buf [$block findInst $scan_en_buf]
}
if {$scan_en_buf eq "NULL"} {
    error "scan_replace: no u_scan_en_buf in the netlist"
}
set scan_en [[$scan_en_buf findITerm X] getNet]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $name]} continue
    set inst_name [$inst getName]
    if {[string match u_core.u_jtag_tap.* $inst_name]} {
        incr kept
        continue
    }

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $name]] ${inst_name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_en
    set q_net [[$twin findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block ${inst_name}__q]
        [$twin findITerm Q] connect $q_net
    }
    [$twin findITerm SCD] connect $q_net
    odb::dbInst_destroy $inst
    $twin rename $inst_name
    incr swapped
}

puts "Scan: $swapped flops swapped for scan flops, $kept TAP flops kept"
