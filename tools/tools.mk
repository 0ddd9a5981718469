# ----------------------------------------------------------------------
# tools.mk    Tool commands of the layout flow
# ----------------------------------------------------------------------

THREADS ?= 8

# Versions of the synthesis and layout tools, part of every stage key
TOOL_VERSIONS = $(shell $(GATESYN) --version 2>&1 | head -1); $(shell $(LAYPNR) -version 2>&1 | head -1)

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

# Hold repair after the tree and in the routed-database ECO takes only
# the ends under its margin. By default laypnr also pads ends that meet
# it: on layout run 36 its ECO put 414 hold buffers on 68 failing ends,
# and 79 with this option, at the same 0.061 ns.
export HOLD_REPAIR_OPTIONS = -hold_missed_only

# Setup repair behind the tree changes only cells of failing paths. By
# default laypnr sizes all cells together once the tree leaves positive
# slack: on layout run 45 it resized 6,628 cells and added 699 buffers
# (63,000 um2 with the tree, 2.7%) to take 0.040 ns to 0.049 ns.
export SETUP_REPAIR_OPTIONS = -few_cells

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

# The placed netlist against the RTL
EQ_DIR = $(BUILD)/equivalence

equivalence: $(RESULT)/3_place.def
	rm -rf $(EQ_DIR); mkdir -p $(EQ_DIR)/in
	$(REFERENCE) $(EQ_DIR)/in/reference.v $(SOURCES) > $(EQ_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	$(call CELL_MODELS,$(EQ_DIR)/in/pads.v,$(PAD_LIB)) > $(EQ_DIR)/models.log 2>&1
# eqcheck reads no high-impedance value, so the three-state pad of tdo is
# a box from its own cell of the pad Liberty, compared at its pins
	sed -i '/^module sg13g2_IOPadTri/,/^endmodule/d' $(EQ_DIR)/in/pads.v
	awk '/^ *cell *\(/ && !head { head = 1 } !head { print; next } \
	     /^ *cell *\(sg13g2_IOPadTriOut16mA\)/ { keep = 1 } \
	     keep { print; depth += gsub(/{/, "{") - gsub(/}/, "}"); if (depth == 0) { keep = 0; print "}" } }' \
	    $(PAD_LIB) > $(EQ_DIR)/tri_pad.lib
	grep -q "cell (sg13g2_IOPadTriOut16mA)" $(EQ_DIR)/tri_pad.lib
	cp $(RESULT)/3_place.v $(EQ_DIR)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
# Synthesis stages guide the search only with the pad models in each
	for stage in $(EQ_DIR)/in/stages/*.v; do cat $(EQ_DIR)/in/pads.v >> $$stage; done
	sed -e "s|LIBERTY_FILES|$(foreach lib,$(CORE_LIBS) $(abspath $(BOND_LIB)) $(abspath $(EQ_DIR)/tri_pad.lib),'$(lib)',)|; s|,\]|]|; s|THREAD_COUNT|$(THREADS)|" \
	    tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	cd $$(readlink -f $(EQ_DIR)) && $(CHECK_EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; \
	    tail -5 run.log; echo "equivalence exit $$status"; exit $$status
