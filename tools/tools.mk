# ----------------------------------------------------------------------
# tools.mk    Tool commands of the layout flow
# ----------------------------------------------------------------------

THREADS ?= 4

# ======================================================================
# Synthesis
# ======================================================================

GATESYN ?= gatesyn

# synthesize OUT_DIR SDC SOURCES..
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# reference OUT_FILE SOURCES..: the RTL as a reference for equivalence
REFERENCE = $(GATESYN) ref --top mirabelle_dfe --threads $(THREADS) \
    $(foreach lib,$(REFERENCE_LIBS),--lib $(lib)) -o

# cell_models OUT_FILE LIBERTY: plain Verilog models of a library's cells
CELL_MODELS = $(GATESYN) models -o $(1) --lib $(2)

# ======================================================================
# Place and route
# ======================================================================

LAYPNR ?= /usr/local/bin/laypnr

# run_layout SCRIPT: one session of the layout tool
RUN_LAYOUT = $(LAYPNR) -threads $(THREADS) -exit

# The stock flow, driven with the layout tool in place of OpenROAD
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    MIRABELLE_BUILD=$(CURDIR)/$(BUILD) \
    WORK_HOME=$(CURDIR)/$(BUILD) \
    RESULTS_DIR=$(CURDIR)/$(BUILD)/results \
    LOG_DIR=$(CURDIR)/$(BUILD)/logs \
    REPORTS_DIR=$(CURDIR)/$(BUILD)/reports \
    OBJECTS_DIR=$(CURDIR)/$(BUILD)/objects \
    OPENROAD_EXE=$(LAYPNR) \
    NUM_CORES=$(THREADS) \
    -o $(CURDIR)/$(BUILD)/results/1_2_yosys.v \
    -o $(CURDIR)/$(BUILD)/results/1_2_yosys.sdc

# ======================================================================
# Equivalence
# ======================================================================

EQCHECK ?= eqcheck

# check_equivalence JOB_FILE: run in the job's own folder
CHECK_EQUIVALENCE = $(EQCHECK) --config
