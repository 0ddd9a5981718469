# ----------------------------------------------------------------------
# synth.tcl    Synthesis of the chip with gatesyn
# ----------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
file mkdir $out_dir

set pdk      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

set_thread_count 4

# ======================================================================
# Libraries
# ======================================================================

# Cells first for the time unit, macros last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty signoff/views/bondpad_70x70.lib

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $pdk/sg13g2_sram/lef/$macro.lef
}
read_lef $platform/lef/bondpad_70x70.lef

# Pads must never serve as buffers; the platform's barred cells stay barred.
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dllrq_1}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ======================================================================
# Design
# ======================================================================

read_rtl -top mirabelle_dfe {*}$sources

# Registers keep their names and are never merged, so that the register
# check of sign-off and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# A counting run groups every cell into its module after optimizing
# across the borders, and names it after the module in the flat
# netlist, so that cells count by unit. The layout netlist stays plain
# flat: the equivalence checker's hints name its cells alone.
set count_units [expr {[info exists ::env(SYNTH_COUNT_UNITS)] && $::env(SYNTH_COUNT_UNITS)}]
if {$count_units} {
    set_keep_hierarchy -all -across
}

link_design mirabelle_dfe

# Kit cells of the RTL
set_dont_touch [get_cells -quiet {u_pad_* u_bond_* u_core.*u_cell u_core.u_test_ctrl.*}]

read_sdc -read_dir /opt/signoff $sdc_file

# ======================================================================
# Build and write
# ======================================================================

synthesize -stages $out_dir/stages
if {$count_units} {
    write_netlist -flat -paths $out_dir/mirabelle_dfe.v
} else {
    write_netlist $out_dir/mirabelle_dfe.v
}
report_results          > $out_dir/results.rpt
report_cell_usage       > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
