# ----------------------------------------------------------------------
# pdn.tcl    Core ring, stripes, rails and the macro grid
# ----------------------------------------------------------------------

# ======================================================================
# Global connections
# ======================================================================

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

# Widths and pitches are derived in the physical description from the
# pad count and the estimated power. TopMetal2 beside a line wider than
# 5 um needs 5 um of space over a run of more than 50 um, so the ring
# halves stand 5 um apart, and the horizontal stripes start 3 um lower
# than the upright ones, which leaves 7.44 um between the northmost
# stripe and the ring on a core of 1693.44 um.
set ring_width            12.0
set ring_spacing           5.0
set ring_offset            4.0
set stripe_width           6.0
set stripe_pitch         150.0
set stripe_offset         40.0
set horizontal_offset     37.0

define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
    -connect_to_pads

# The rails end at the core edge and take their supply from the
# TopMetal1 stripes. Rails run on to the ring would drop a via stack
# on Metal2 to Metal5 under both ring sides at every row, which closes
# the ring gap to the upright wires that pass the macro strips there.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
    -offset $stripe_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $stripe_width -pitch $stripe_pitch \
    -offset $horizontal_offset -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2 -ongrid {Metal2 Metal3 Metal4 Metal5}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ======================================================================
# Macro grid
# ======================================================================

# The SRAMs' supplies are upright Metal4 bars; Metal5 stripes cross them
# and reach the TopMetal1 stripes above. Each macro's grid keeps to its
# outline (a 10 nm halo): with the placement halos the grids of two
# macros that stand back to back overlap, and pdngen drops both.
set macro_stripe_width  2.0
set macro_stripe_pitch 20.0

define_pdn_grid -name srams -macro -halo 0.01 -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid srams -layer Metal5 -width $macro_stripe_width \
    -pitch $macro_stripe_pitch -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
