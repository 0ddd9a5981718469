# ----------------------------------------------------------------------
# chip.toml    Macros, corners and power window of the chip
# ----------------------------------------------------------------------

# Macros of the kit, simulated by the project's models, which take a read
# fault planted by the testbench
[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

# Pad ring cells of the platform
[[macro]]
name  = "bondpad_70x70"
lef   = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds   = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib   = "signoff/views/bondpad_70x70.lib"
model = ["signoff/views/bondpad_70x70.v"]

[[macro]]
name = "sg13g2_Corner"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

# The main and the extra rules run in every full run, as a release runs
# them; over 10,000 cells they run only when asked for
[decks]
extra_rules = true

# Pad cells of each corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Power window: the field-sync segment of the workload run
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "fs_start_ns"
to_ns    = "fs_end_ns"
