# ----------------------------------------------------------------------
# config.mk    Layout settings of the chip for ORFS
# ----------------------------------------------------------------------

export MIRABELLE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export MIRABELLE_BUILD ?= $(abspath $(MIRABELLE_FLOW)/../build/flow)

export DESIGN_NAME     = mirabelle_dfe
export DESIGN_NICKNAME = mirabelle_dfe
export PLATFORM        = ihp-sg13g2

export WORK_HOME = $(MIRABELLE_BUILD)

# ======================================================================
# Netlist and constraints
# ======================================================================

export VERILOG_FILES       = $(RESULTS_DIR)/1_synth.v
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_synth.v
export SDC_FILE            = $(MIRABELLE_FLOW)/sdc/func.sdc

# ======================================================================
# Libraries
# ======================================================================

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_64x64_c2_bm_bist \
           RM_IHPSG13_1P_256x32_c2_bm_bist \
           RM_IHPSG13_1P_256x48_c2_bm_bist \
           RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Placement is judged at the slow corner alone
export LIB_FILES = $(SLOW_LIB_FILES)

# Pads never serve as buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# ======================================================================
# Floorplan
# ======================================================================

# Core utilization of cells and macros, and the rings round the core
export CORE_UTIL_TARGET = 0.52
export CORE_TO_DIE      = 360
export KEEPOUT_SIDE     = 400
export WEST_LANE        = 24
export EAST_GAP         = 182

export PRE_FLOORPLAN_TCL   = $(MIRABELLE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL       = $(MIRABELLE_FLOW)/pads.tcl
export MAKE_TRACKS         = $(MIRABELLE_FLOW)/tracks.tcl
export POST_FLOORPLAN_TCL  = $(MIRABELLE_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(MIRABELLE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(MIRABELLE_FLOW)/blockages.tcl
export POST_TAPCELL_TCL     = $(MIRABELLE_FLOW)/fixed_cells.tcl
export PDN_TCL             = $(MIRABELLE_FLOW)/pdn.tcl

export DONT_BUFFER_PORTS = 1

# Halos and channel blockages come from macros.tcl alone
export MACRO_PLACE_HALO = 0 0

# ======================================================================
# Placement
# ======================================================================

export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1
export POST_GLOBAL_PLACE_TCL  = $(MIRABELLE_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(MIRABELLE_FLOW)/slew.tcl
export POST_RESIZE_TCL        = $(MIRABELLE_FLOW)/repair.tcl
export PRE_DETAIL_PLACE_TCL   = $(MIRABELLE_FLOW)/gate_place.tcl
export POST_DETAIL_PLACE_TCL  = $(MIRABELLE_FLOW)/repair.tcl

# Slew limit of data nets for every repair from placement to the ECO.
# The kit's own limit is 2.507 ns. With it, the 150 MHz baseline (layout
# run 41) had 728 pins over 1 ns at sign-off, up to 2.02 ns into a clock
# gate's enable, and the layout's extraction read such paths up to
# 0.17 ns better than sign-off (run 37).
export DATA_MAX_TRANSITION    = 0.7

# Pin swaps of setup repair left the adder trees of the stitched netlist
# beyond the equivalence checker's budget, so repairs keep logic and pins
export SKIP_PIN_SWAP          = 1

# ======================================================================
# Clock tree
# ======================================================================

# The kit's fanout limit of 8 holds for the tree's leaves too
export CTS_CLUSTER_SIZE = 8

# Each macro's clock comes this much ahead of its wrapper registers, so
# that the macros' inputs need few hold cells. The tree builder reads it
# as the macros' insertion delay from run-time copies of their Liberty.
# Of 0.8 ns the tree gave 0.74 ns at the slow corner and 0.31 ns at the
# fast one (layout run 33), where A_ADDR needs about 0.34 ns of hold.
export MACRO_CLOCK_ADVANCE = 1.1

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(MIRABELLE_FLOW)/post_cts.tcl

# Hold into the SRAMs at the slow corner
export HOLD_SLACK_MARGIN = 0.1

# ======================================================================
# Routing
# ======================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(MIRABELLE_FLOW)/fastroute.tcl

# Capacity and all modes again, for the repairs after global route
export PRE_GLOBAL_ROUTE_TCL = $(MIRABELLE_FLOW)/pre_groute.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Decap cells break the kit's rule M1.b, so rows are filled with fill cells
# alone. The wide ones come first: with only the 1- and 2-site cells the
# rows took some 280,000 fillers, whose flattened well and implant shapes
# held the first part of the kit's extra DRC rules for 4,660 s.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ======================================================================
# Finish
# ======================================================================

# Metal fill to the kit's density rules, and the seal ring round the die
export USE_FILL = 1
export POST_DENSITY_FILL_TCL = $(MIRABELLE_FLOW)/fill_keepout.tcl
export SEAL_GDS = $(MIRABELLE_BUILD)/seal/sealring.gds
