# ----------------------------------------------------------------------
# eco.mk    Release 1.2 metal-only ECO on the release 1.1 layout
# ----------------------------------------------------------------------

.PHONY: eco-src eco-synth eco-final

ECO       := build/eco
ECO_SRC   := $(ECO)/src
ECO_RESULT = $(ECO)/results

# ======================================================================
# Patched copy of the sources
# ======================================================================

# rtl/, tb/ and tests/ stay as released; the copy takes the patches, and
# its design.json names the copy's files from the project's root.
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb*.patch)

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: design.json $(ECO_PATCHES) $(SOURCES) $(wildcard tb/*) flow/eco_design.py
	rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 flow/eco_design.py design.json $(ECO_SRC) > $@.tmp
	mv $@.tmp $@

ECO_SOURCES = $(addprefix $(ECO_SRC)/,$(SOURCES))

# ======================================================================
# Synthesis of the patched copy
# ======================================================================

# The reference for equivalence and the source of the connection list
eco-synth: $(ECO)/synth/mirabelle_dfe.v

$(ECO)/synth/mirabelle_dfe.v: $(ECO_SRC)/design.json tools/synth.tcl $(SDC_ALL)
	@mkdir -p $(ECO)/synth
	$(SYNTHESIZE) $(ECO)/synth flow/sdc/func.sdc $(ECO_SOURCES) > $(ECO)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO)/synth/synth.log; exit 1; }
	python3 flow/count_cells.py $@ | tee $(ECO)/synth/cell_count.txt

# ======================================================================
# ECO on the released layout
# ======================================================================

# The connection list is applied to release 1.1's final database; every
# other net is held as special wiring while the changed nets are routed
# below Metal5, and their wires are then spliced into the released DEF.
ECO_WORK      := $(ECO)/route
ECO_TOP_LAYER := Metal4
TECH_LEF       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
ECO_SCRIPTS   := eco/connections.tsv flow/eco_connect.tcl flow/eco_hold.py flow/eco_route.tcl \
                 flow/eco_splice.py flow/eco_final.tcl flow/load.tcl

$(HASH)/eco_route.key: $(RESULT)/6_final.gds FORCE
	$(call key,eco_route,$(HASH)/kit.key $(RESULT)/6_final.odb $(ECO_SCRIPTS),$(ECO_TOP_LAYER))

$(ECO_RESULT)/6_1_fill.odb: $(HASH)/eco_route.key
	rm -rf $(ECO_WORK) $(ECO_RESULT); mkdir -p $(ECO_WORK) $(ECO_RESULT)
	ECO_BASE_DB=$(RESULT)/6_final.odb ECO_LIST=eco/connections.tsv ECO_REPORT=$(ECO_WORK)/loads.txt \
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
# Sign-off of release 1.2
# ======================================================================

# make signoff runs these beside release 1.1's steps, in the same lanes.
# The checks of release 1.1 are run again on the ECO's results folder;
# -o keeps make from rebuilding that folder's layout by release 1.1's
# rules.
ECO_SIGNOFF_RUN := signoff-run-rev2
ECO_CHECKS      := compare-gds check-spares-rev2 check-keepout-rev2 check-layers-rev2 antenna-strict-rev2
ECO_TESTS       := signoff-scan-rev2 signoff-netsim-rev2 scan-capture-rev2 handoff-rev2
ECO_DOCS        := handoff-docs-rev2
ECO_AS_BUILT     = RESULT=$(ECO_RESULT) REPORT=$(ECO)/reports -o $(ECO_RESULT)/6_final.gds -o $(ECO_RESULT)/3_place.def

# The masks that the ECO may change: every layer but the base layers
# and the grid's TopMetal1 and TopMetal2 with their vias
ECO_HELD_LAYERS := TopMetal1,TopMetal2,TopVia1,TopVia2

.PHONY: signoff-run-rev2 compare-gds check-spares-rev2 check-keepout-rev2 check-layers-rev2 antenna-strict-rev2 \
        signoff-scan-rev2 signoff-netsim-rev2 scan-capture-rev2 handoff-rev2 handoff-docs-rev2

signoff-run-rev2: $(ECO_SRC)/design.json $(ECO)/synth/mirabelle_dfe.v
	signoff run signoff/mirabelle_dfe_rev2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/mirabelle_dfe_rev2

compare-gds: $(RESULT)/6_final.gds $(ECO_RESULT)/6_final.gds
	@mkdir -p $(ECO)/reports
	klayout -b -r flow/compare_gds.py -rd base=$(RESULT)/6_final.gds -rd eco=$(ECO_RESULT)/6_final.gds \
	    -rd held=$(ECO_HELD_LAYERS) -rd threads=$(THREADS) | tee $(ECO)/reports/compare_gds.txt
	@grep -q "^GDS compare: PASS" $(ECO)/reports/compare_gds.txt

check-spares-rev2:
	@mkdir -p $(ECO)/reports
	$(MAKE) --no-print-directory check-spares $(ECO_AS_BUILT) SPARES_ARGS="--connections eco/connections.tsv"

check-keepout-rev2:
	@mkdir -p $(ECO)/reports
	$(MAKE) --no-print-directory check-keepout $(ECO_AS_BUILT)

check-layers-rev2:
	@mkdir -p $(ECO)/reports
	$(MAKE) --no-print-directory check-layers $(ECO_AS_BUILT)

antenna-strict-rev2:
	$(MAKE) --no-print-directory antenna-strict $(ECO_AS_BUILT) ANTENNA=$(ECO)/antenna

signoff-scan-rev2:
	$(MAKE) --no-print-directory scan-report scan-sim $(ECO_AS_BUILT) SCAN_STAGE=6_final SCAN_REPORT=scan_final \
	    SCAN_SIM=../eco/scan_sim_final

signoff-netsim-rev2: $(ECO_SRC)/design.json
	NETSIM_TB=$(ECO_SRC)/tb $(MAKE) --no-print-directory netsim NETLIST=$(ECO_RESULT)/6_final.v \
	    NETSIM_OUT=$(ECO)/netsim NETSIM_THREADS=$(THREADS)

scan-capture-rev2: $(ECO_SRC)/design.json
	SCAN_BENCH_DIR=$(ECO_SRC)/tb THREADS=$(THREADS) tools/scan_capture.sh $(ECO_RESULT)/6_final.v \
	    $(ECO_RESULT)/scan_chains.tsv $(ECO)/scan_capture

handoff-rev2:
	$(MAKE) --no-print-directory handoff $(ECO_AS_BUILT) HANDOFF=$(ECO)/handoff

# Tables of release 1.2 beside release 1.1's
handoff-docs-rev2:
	$(MAKE) --no-print-directory handoff-docs $(ECO_AS_BUILT) -o $(ECO_RESULT)/6_final.def -o $(ECO_RESULT)/6_final.odb \
	    -o $(ECO_RESULT)/6_final.spef -o $(ECO_RESULT)/6_final.v -o $(ECO_RESULT)/scan_chains.tsv \
	    -o $(ECO_RESULT)/keepout.box SIGNOFF_RUN=build/signoff/mirabelle_dfe_rev2 GENERATED=doc/generated/rev2 \
	    CLOCK_DIR=$(ECO)/clocks SPARES_ARGS="--connections eco/connections.tsv" LAYOUT_RUN=34
	for corner in slow typ fast; do \
	    case $$corner in slow) name=slow_1p08V_125C ;; typ) name=typ_1p20V_25C ;; fast) name=fast_1p32V_m40C ;; esac; \
	    ECO_DB=$(ECO_RESULT)/6_final.odb ECO_SPEF=build/signoff/mirabelle_dfe_rev2/parasitics/$$name.spef \
	    ECO_SDC=flow/sdc/func.sdc ECO_OUT=$(ECO)/reports/paths_$$corner.tsv LOAD_CORNER=$$corner \
	        $(RUN_LAYOUT) flow/eco_paths.tcl > $(ECO)/reports/paths_$$corner.log 2>&1 \
	        || { tail -20 $(ECO)/reports/paths_$$corner.log; exit 1; }; \
	done
	python3 flow/eco_table.py --loads $(ECO_WORK)/loads.txt --list eco/connections.tsv \
	    --paths $(foreach corner,slow typ fast,$(ECO)/reports/paths_$(corner).tsv) \
	    --spef build/signoff/mirabelle_dfe_rev2/parasitics --out doc/generated/rev2/eco.rst
	{ echo "# ----------------------------------------------------------------------"; \
	  echo "# net_loads.txt    Loads of the nets that the ECO changes"; \
	  echo "# ----------------------------------------------------------------------"; \
	  echo "# Written by flow/eco_connect.tcl in make eco-final, copied here by make"; \
	  echo "# handoff-docs-rev2; input pins before and after the connection list."; \
	  cat $(ECO_WORK)/loads.txt; } > eco/net_loads.txt

# ======================================================================
# Continuous integration
# ======================================================================

# The patched copy's bench, its mutants and the planted faults of the
# new logic, under the release 1.2 configuration
.PHONY: ci-signoff-rev2

ci-signoff-rev2: $(ECO_SRC)/design.json
	signoff run signoff/mirabelle_dfe_rev2.toml --only lock,design,bench,mutants,faults -j 8 --out build/signoff/ci_rev2
