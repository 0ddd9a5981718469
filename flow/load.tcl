# ----------------------------------------------------------------------
# load.tcl    Technology, cells and timing views of one corner
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros {
    read_lef $srams/lef/$macro.lef
}

# Slow corner unless LOAD_CORNER names typ or fast
set corner slow
if {[info exists ::env(LOAD_CORNER)] && $::env(LOAD_CORNER) ne ""} {
    set corner $::env(LOAD_CORNER)
}
# Cells, pads and SRAMs; the SRAMs' fast view is characterized at -55 C
set corner_names {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_names $corner]} {
    error "load: unknown corner $corner (slow, typ, fast)"
}
lassign [dict get $corner_names $corner] cell_corner pad_corner sram_corner

read_liberty $platform/lib/sg13g2_stdcell_${cell_corner}.lib
read_liberty $platform/lib/sg13g2_io_${pad_corner}.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_${sram_corner}.lib
}
