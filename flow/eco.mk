# ----------------------------------------------------------------------
# eco.mk    Metal-only ECO on the final layout
# ----------------------------------------------------------------------

# A later change in metal alone starts from the final database that make
# rebuilds, with its RTL and bench changes as patches applied to a copy
# and its pins listed in ECO_LIST (instance, pin, net, net before).
# Release 1.2 used this stage on release 1.1's layout.
.PHONY: eco-final compare-gds

ECO        := build/eco
ECO_RESULT  = $(ECO)/results
ECO_LIST   ?= eco/connections.tsv

# ======================================================================
# ECO on the released layout
# ======================================================================

# The connection list is applied to the final database; every
# other net is held as special wiring while the changed nets are routed
# below Metal5, and their wires are then spliced into the released DEF.
ECO_WORK      := $(ECO)/route
ECO_TOP_LAYER := Metal4
TECH_LEF       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
ECO_SCRIPTS   := $(ECO_LIST) flow/eco_connect.tcl flow/eco_hold.py flow/eco_route.tcl \
                 flow/eco_splice.py flow/eco_final.tcl flow/load.tcl

$(HASH)/eco_route.key: $(RESULT)/6_final.gds FORCE
	$(call key,eco_route,$(HASH)/kit.key $(RESULT)/6_final.odb $(ECO_SCRIPTS),$(ECO_TOP_LAYER))

$(ECO_RESULT)/6_1_fill.odb: $(HASH)/eco_route.key
	rm -rf $(ECO_WORK) $(ECO_RESULT); mkdir -p $(ECO_WORK) $(ECO_RESULT)
	ECO_BASE_DB=$(RESULT)/6_final.odb ECO_LIST=$(ECO_LIST) ECO_REPORT=$(ECO_WORK)/loads.txt \
	ECO_NETS=$(ECO_WORK)/nets.txt ECO_OUT_DB=$(ECO_WORK)/patched.odb ECO_OUT_DEF=$(ECO_WORK)/patched.def \
	    $(RUN_LAYOUT) flow/eco_connect.tcl > $(ECO_WORK)/connect.log 2>&1 || { tail -20 $(ECO_WORK)/connect.log; exit 1; }
	python3 flow/eco_hold.py $(ECO_WORK)/patched.def $(ECO_WORK)/nets.txt $(TECH_LEF) $(ECO_WORK)/held.def
	ECO_HELD_DEF=$(ECO_WORK)/held.def ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_ROUTE_DRC=$(ECO_WORK)/route_drc.rpt \
	ECO_ROUTED_DEF=$(ECO_WORK)/routed.def \
	    $(RUN_LAYOUT) flow/eco_route.tcl > $(ECO_WORK)/route.log 2>&1 || { tail -20 $(ECO_WORK)/route.log; exit 1; }
	@if grep -q "violation type" $(ECO_WORK)/route_drc.rpt; then \
	    echo "eco: the router left $$(grep -c 'violation type' $(ECO_WORK)/route_drc.rpt) violations"; exit 1; fi
	python3 flow/eco_splice.py $(ECO_WORK)/patched.def $(ECO_WORK)/routed.def $(ECO_WORK)/nets.txt $(TECH_LEF) \
	    $(ECO_WORK)/final.def | tee $(ECO_WORK)/splice.txt
	ECO_FINAL_DEF=$(ECO_WORK)/final.def ECO_OUT_DB=$@.tmp \
	    $(RUN_LAYOUT) flow/eco_final.tcl > $(ECO_WORK)/final.log 2>&1 || { tail -20 $(ECO_WORK)/final.log; exit 1; }
	cp $(RESULT)/6_1_fill.sdc $(ECO_RESULT)/6_1_fill.sdc
	cp $(RESULT)/keepout.box $(RESULT)/scan_chains.tsv $(ECO_RESULT)/
	grep -h "^ECO" $(ECO_WORK)/connect.log $(ECO_WORK)/route.log
	mv $@.tmp $@

# Final report and GDS as the released layout has them, with the same
# seal ring and the project's fill
eco-final: $(ECO_RESULT)/6_final.gds

$(ECO_RESULT)/6_final.gds: $(ECO_RESULT)/6_1_fill.odb
	rm -f $(ECO_RESULT)/6_final.* $(ECO_RESULT)/6_1_merged.gds
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    MIRABELLE_BUILD=$(CURDIR)/$(BUILD) WORK_HOME=$(CURDIR)/$(ECO) RESULTS_DIR=$(CURDIR)/$(ECO_RESULT) \
	    LOG_DIR=$(CURDIR)/$(ECO)/logs REPORTS_DIR=$(CURDIR)/$(ECO)/reports OBJECTS_DIR=$(CURDIR)/$(ECO)/objects \
	    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) do-6_report do-gds > $(ECO)/report_gds.log 2>&1 \
	    || { tail -30 $(ECO)/report_gds.log; exit 1; }
	mv $(ECO_RESULT)/6_final.gds $(ECO_RESULT)/6_final_metal_fill.gds
	klayout -b -r flow/fill.py -rd input=$(ECO_RESULT)/6_final_metal_fill.gds -rd output=$(ECO_RESULT)/6_final.gds \
	    -rd def=$(ECO_RESULT)/6_final.def -rd keepout=$(ECO_RESULT)/keepout.box -rd threads=$(THREADS) \
	    > $(ECO)/fill.log 2>&1 || { tail -20 $(ECO)/fill.log; exit 1; }
	grep "global" $(ECO)/fill.log
	ls -la $(ECO_RESULT)/6_final.*

# ======================================================================
# Masks changed by the ECO
# ======================================================================

# Every layer but the base layers and the grid's TopMetal1 and TopMetal2
# with their vias may change
ECO_HELD_LAYERS := TopMetal1,TopMetal2,TopVia1,TopVia2

compare-gds: $(RESULT)/6_final.gds $(ECO_RESULT)/6_final.gds
	@mkdir -p $(ECO)/reports
	klayout -b -r flow/compare_gds.py -rd base=$(RESULT)/6_final.gds -rd eco=$(ECO_RESULT)/6_final.gds \
	    -rd held=$(ECO_HELD_LAYERS) -rd threads=$(THREADS) | tee $(ECO)/reports/compare_gds.txt
	@grep -q "^GDS compare: PASS" $(ECO)/reports/compare_gds.txt
