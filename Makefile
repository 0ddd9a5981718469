# ----------------------------------------------------------------------
# Makefile    Synthesis, floorplan, placement and their checks
# ----------------------------------------------------------------------

SHELL  := /bin/bash
BUILD  := build/flow
RESULT := $(BUILD)/results
REPORT := $(BUILD)/reports
HASH   := $(BUILD)/hash

include tools/tools.mk
include tools/netsim.mk
include tools/sram_compare.mk
include tools/track_rtl.mk
include flow/handoff.mk
include flow/ir_modes.mk
include flow/eco.mk
include flow/power.mk
include flow/slack.mk
include tests/tests.mk

SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_ALL := $(wildcard flow/sdc/*.sdc)
MODES   := func scan_shift scan_capture bist
FLOORPLAN_FILES := flow/config.mk flow/floorplan.tcl flow/pads.tcl flow/tracks.tcl flow/fastroute.tcl \
                   flow/post_floorplan.tcl flow/scan_replace.tcl flow/tie_share.tcl flow/macros.tcl flow/blockages.tcl flow/fixed_cells.tcl flow/read_bands.tcl flow/regions.tcl \
                   flow/spares.tcl flow/pdn.tcl

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
PAD_LIB        := $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
CORE_LIBS      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
BOND_LIB       := signoff/views/bondpad_70x70.lib
REFERENCE_LIBS := $(CORE_LIBS) $(PAD_LIB) $(BOND_LIB)

.PHONY: synth floorplan place dplace groute timing check-floorplan early equivalence scan-report scan-sim \
        cts timing-cts route eco timing-route final check-keepout check-layers check-wide-space antenna-strict handoff maps picture signoff signoff-run signoff-scan ir-modes handoff-docs signoff-netsim ci-flow ci ci-signoff ci-place ci-scan ci-netsim clean-flow FORCE

# ======================================================================
# Content keys
# ======================================================================

# A stage's key file lists each input with its SHA-256 and is rewritten
# only when the content of an input changes, so that make redoes a stage
# for a real change alone and says which input changed. A missing input
# stops make.
# $(call key,NAME,FILES,WORDS)
define key
	@mkdir -p $(HASH)
	@new=$(HASH)/$(1).new.$$$$; \
	 sha256sum $(2) > $$new || { rm -f $$new; echo "key $(1): an input cannot be read"; exit 1; }; \
	 echo '$(3)' >> $$new; \
	 if cmp -s $$new $(HASH)/$(1).key; then rm $$new; \
	 else echo "key $(1) changed:"; \
	      if [ -f $(HASH)/$(1).key ]; then diff $(HASH)/$(1).key $$new | sed -n 's/^< /  was /p; s/^> /  now /p'; \
	      else echo "  first key"; fi; \
	      mv $$new $(HASH)/$(1).key; fi
endef

# The kit's views and the tool versions, an input of every stage
KIT_VIEWS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
             $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(REFERENCE_LIBS) \
             $(foreach corner,fast_1p32V_m40C typ_1p20V_25C,$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib) \
             $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

$(HASH)/kit.key: FORCE
	$(call key,kit,$(KIT_VIEWS),$(TOOL_VERSIONS))

# Timing of a saved database in every mode, one summary line a mode
# $(call time_modes,DATABASE,FOLDER,SETTINGS)
define time_modes
	@rm -rf $(2); mkdir -p $(2)
	for mode in $(MODES); do \
	    TIMING_DB=$(1) TIMING_SDC=flow/sdc/$$mode.sdc TIMING_OUT=$(2)/$$mode $(3) \
	        $(RUN_LAYOUT) flow/timing.tcl > $(2)/$$mode.log 2>&1 || exit 1; \
	    echo "$$mode $$(tr '\n' ' ' < $(2)/$$mode/summary.txt)" >> $@; \
	done
	cat $@
endef

# Runs every step even after a failure and counts each once
# $(call count_steps,NAME,STEPS)
define count_steps
	@start=$$(date +%s); passed=0; failed=0; \
	for step in $(2); do \
	    echo "$(1): $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "$(1): $$step FAILED"; \
	    fi; \
	done; \
	echo "$(1): $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

$(HASH)/synth.key: $(HASH)/kit.key FORCE
	$(call key,synth,$(HASH)/kit.key design.json $(SOURCES) tools/synth.tcl tools/tools.mk $(BOND_LIB) $(SDC_ALL),$(THREADS))

$(HASH)/floorplan.key: $(RESULT)/1_synth.v FORCE
	$(call key,floorplan,$(HASH)/kit.key $(RESULT)/1_synth.v $(FLOORPLAN_FILES) $(SDC_ALL),)

$(HASH)/place.key: $(RESULT)/2_floorplan.odb FORCE
	$(call key,place,$(HASH)/kit.key $(RESULT)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/slew.tcl flow/repair.tcl flow/fastroute.tcl $(SDC_ALL),)

$(HASH)/dplace.key: $(RESULT)/3_4_place_resized.odb FORCE
	$(call key,dplace,$(HASH)/kit.key $(RESULT)/3_4_place_resized.odb flow/config.mk flow/gate_place.tcl flow/slew.tcl flow/repair.tcl flow/save.tcl flow/load.tcl $(SDC_ALL),)

$(HASH)/cts.key: $(RESULT)/3_place.def FORCE
	$(call key,cts,$(HASH)/kit.key $(RESULT)/3_place.odb flow/config.mk flow/clock_tree_path.py flow/post_cts.tcl flow/modes.tcl flow/slew.tcl flow/save.tcl flow/load.tcl $(SDC_ALL),$(HOLD_REPAIR_OPTIONS) $(SETUP_REPAIR_OPTIONS))

# ======================================================================
# Synthesis
# ======================================================================

synth: $(RESULT)/1_synth.v

$(RESULT)/1_synth.v: $(HASH)/synth.key
	@mkdir -p $(BUILD)/synth $(RESULT)
	$(SYNTHESIZE) $(BUILD)/synth flow/sdc/func.sdc $(SOURCES) > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	cp $(BUILD)/synth/mirabelle_dfe.v $@
	cp $@ $(RESULT)/1_2_yosys.v
	echo "source $(CURDIR)/flow/sdc/func.sdc" > $(RESULT)/1_2_yosys.sdc
	python3 flow/count_cells.py $@ | tee $(BUILD)/synth/cell_count.txt

# ======================================================================
# Floorplan and placement
# ======================================================================

floorplan: $(RESULT)/2_floorplan.odb

$(RESULT)/2_floorplan.odb: $(HASH)/floorplan.key
	rm -f $(RESULT)/1_synth.odb $(RESULT)/1_synth.sdc $(RESULT)/2_* $(RESULT)/3_*
	$(LAYOUT_FLOW) floorplan > $(BUILD)/floorplan.log 2>&1 || { tail -30 $(BUILD)/floorplan.log; exit 1; }
	grep -h "^Floorplan:\|^Macros:\|^Macro \|^Scan:" $(BUILD)/logs/2_*.log

place: $(RESULT)/3_4_place_resized.odb

$(RESULT)/3_4_place_resized.odb: $(HASH)/place.key
	rm -f $(RESULT)/3_*
	$(LAYOUT_FLOW) $(CURDIR)/$@ > $(BUILD)/place.log 2>&1 || { tail -30 $(BUILD)/place.log; exit 1; }

dplace: $(RESULT)/3_place.def

$(RESULT)/3_place.def: $(HASH)/dplace.key
	rm -f $(RESULT)/3_5_* $(RESULT)/3_place.*
	$(LAYOUT_FLOW) place > $(BUILD)/dplace.log 2>&1 || { tail -30 $(BUILD)/dplace.log; exit 1; }
	SAVE_DB=$(RESULT)/3_place.odb SAVE_DEF=$@ SAVE_NETLIST=$(RESULT)/3_place.v \
	    $(RUN_LAYOUT) flow/save.tcl > $(BUILD)/save.log 2>&1 || { tail -20 $(BUILD)/save.log; exit 1; }

# ======================================================================
# Clock tree
# ======================================================================

# Macro views with the clock advance as insertion delay, for the tree alone
MACRO_CLOCK_ADVANCE = $(shell sed -n 's/^export MACRO_CLOCK_ADVANCE *= *//p' flow/config.mk)
CTS_LIBS := $(foreach m,$(SRAMS),$(BUILD)/lib/$(m)_slow_1p08V_125C.lib)

# A view is replaced only when its content changes, so that a fresh
# checkout, whose files are all new, redoes no stage
$(BUILD)/lib/%.lib: $(SRAM_DIR)/lib/%.lib flow/clock_tree_path.py flow/config.mk
	@mkdir -p $(BUILD)/lib
	python3 flow/clock_tree_path.py $(MACRO_CLOCK_ADVANCE) $< $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi

cts: $(RESULT)/4_cts.def

$(RESULT)/4_cts.def: $(HASH)/cts.key $(CTS_LIBS)
	rm -f $(RESULT)/4_* $(RESULT)/5_* $(RESULT)/6_*
	$(LAYOUT_FLOW) ADDITIONAL_SLOW_LIBS="$(abspath $(CTS_LIBS)) $(PAD_LIB)" \
	    -o $(CURDIR)/$(RESULT)/3_place.odb -o $(CURDIR)/$(RESULT)/3_place.sdc $(CURDIR)/$(RESULT)/4_cts.odb \
	    > $(BUILD)/cts.log 2>&1 || { tail -30 $(BUILD)/cts.log; exit 1; }
	SAVE_DB=$(RESULT)/4_cts.odb SAVE_DEF=$@ SAVE_NETLIST=$(RESULT)/4_cts.v \
	    $(RUN_LAYOUT) flow/save.tcl > $(BUILD)/save_cts.log 2>&1 || { tail -20 $(BUILD)/save_cts.log; exit 1; }
	grep -h "CTS-0901\|hold buffers\|hold violations" $(BUILD)/logs/4_1_cts.log || true

# ======================================================================
# Routing
# ======================================================================

$(HASH)/route.key: $(RESULT)/4_cts.def FORCE
	$(call key,route,$(HASH)/kit.key $(RESULT)/4_cts.odb flow/config.mk flow/pre_groute.tcl flow/fastroute.tcl flow/modes.tcl flow/slew.tcl $(SDC_ALL),$(HOLD_REPAIR_OPTIONS))

route: $(RESULT)/5_3_fillcell.odb

$(RESULT)/5_3_fillcell.odb: $(HASH)/route.key
	rm -f $(RESULT)/5_* $(RESULT)/6_*
	$(LAYOUT_FLOW) -o $(CURDIR)/$(RESULT)/3_place.odb -o $(CURDIR)/$(RESULT)/3_place.sdc \
	    -o $(CURDIR)/$(RESULT)/4_cts.odb -o $(CURDIR)/$(RESULT)/4_cts.sdc route \
	    > $(BUILD)/route.log 2>&1 || { tail -30 $(BUILD)/route.log; exit 1; }
	grep -h "Total Congestion\|^Total  \|hold buffers\|violations\|antenna" $(BUILD)/logs/5_*.log | tail -20 || true

# ======================================================================
# ECO
# ======================================================================

# The last setup and hold misses of the routed layout, at the slow and
# the fast corner in every mode, are repaired on the routed database. Its
# result takes the place of the router's 5_route.odb.
ROUTE_SETTING = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)

$(HASH)/eco.key: $(RESULT)/5_3_fillcell.odb FORCE
	$(call key,eco,$(HASH)/kit.key $(KIT_RULES) $(RESULT)/5_3_fillcell.odb flow/eco.tcl flow/slew.tcl flow/load.tcl flow/fastroute.tcl flow/config.mk $(SDC_ALL),$(HOLD_REPAIR_OPTIONS))

eco: $(RESULT)/5_route.def

$(RESULT)/5_route.def: $(HASH)/eco.key
	rm -f $(RESULT)/5_route.odb $(RESULT)/5_route.v $(RESULT)/6_*
	ECO_IN=$(RESULT)/5_3_fillcell.odb ECO_OUT=$(RESULT)/5_route.odb ECO_DEF=$@.tmp \
	ECO_NETLIST=$(RESULT)/5_route.v ECO_REPORT=$(REPORT)/eco \
	ECO_RULES=$(KIT_RULES) ECO_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	MIN_ROUTING_LAYER=$(call ROUTE_SETTING,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call ROUTE_SETTING,MAX_ROUTING_LAYER) \
	FILL_CELLS="$(call ROUTE_SETTING,FILL_CELLS)" DATA_MAX_TRANSITION=$(call ROUTE_SETTING,DATA_MAX_TRANSITION) \
	    $(RUN_LAYOUT) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -30 $(BUILD)/eco.log; exit 1; }
	mv $@.tmp $@
	grep -h "^ECO" $(BUILD)/eco.log

# ======================================================================
# Fill, seal ring and GDS
# ======================================================================

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# The seal ring spans the die. It is drawn again when the die or the
# kit's script changes.
$(HASH)/seal.key: $(RESULT)/3_place.def FORCE
	$(call key,seal,$(KIT_KLAYOUT)/tech/scripts/sealring.py,$(shell sed -n '/^DIEAREA/p' $(RESULT)/3_place.def))

$(BUILD)/seal/sealring.gds: $(HASH)/seal.key
	@mkdir -p $(BUILD)/seal
	die=$$(sed -n 's/^DIEAREA ( \(-*[0-9]*\) \(-*[0-9]*\) ) ( \(-*[0-9]*\) \(-*[0-9]*\) ) ;/\1 \2 \3 \4/p' $(RESULT)/3_place.def); \
	set -- $$die; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$(echo "($$3 - $$1) / 1000" | bc -l) -rd height=$$(echo "($$4 - $$2) / 1000" | bc -l) \
	    -rd offset_x=$$(echo "$$1 / 1000" | bc -l) -rd offset_y=$$(echo "$$2 / 1000" | bc -l) \
	    -rd output=$(abspath $@) > $(BUILD)/seal/sealring.log 2>&1 || { tail -20 $(BUILD)/seal/sealring.log; exit 1; }

final: $(RESULT)/6_final.gds

$(HASH)/final.key: $(RESULT)/5_route.def FORCE
	$(call key,final,$(HASH)/kit.key $(RESULT)/5_route.odb flow/config.mk flow/fill_keepout.tcl flow/fill.py,)

$(RESULT)/6_final.gds: $(HASH)/final.key $(BUILD)/seal/sealring.gds
	rm -f $(RESULT)/6_*
	$(LAYOUT_FLOW) -o $(CURDIR)/$(RESULT)/3_place.odb -o $(CURDIR)/$(RESULT)/3_place.sdc \
	    -o $(CURDIR)/$(RESULT)/4_cts.odb -o $(CURDIR)/$(RESULT)/4_cts.sdc \
	    -o $(CURDIR)/$(RESULT)/5_route.odb -o $(CURDIR)/$(RESULT)/5_route.sdc finish \
	    > $(BUILD)/final.log 2>&1 || { tail -30 $(BUILD)/final.log; exit 1; }
	mv $(RESULT)/6_final.gds $(RESULT)/6_final_metal_fill.gds
	klayout -b -r flow/fill.py -rd input=$(RESULT)/6_final_metal_fill.gds -rd output=$(RESULT)/6_final.gds \
	    -rd def=$(RESULT)/6_final.def -rd keepout=$(RESULT)/keepout.box -rd threads=$(THREADS) \
	    > $(BUILD)/fill.log 2>&1 || { tail -20 $(BUILD)/fill.log; exit 1; }
	grep "global" $(BUILD)/fill.log
	ls -la $(RESULT)/6_final.*

# Small picture of the final GDS, for the README and the run records
picture: $(RESULT)/6_final.gds
	klayout -zz -r flow/layout_picture.py -rd input=$(RESULT)/6_final.gds -rd output=$(REPORT)/layout.png

# ======================================================================
# Antenna check of the GDS
# ======================================================================

# The layout's abstracts of the SRAMs carry no antenna figures, so the
# router's check cannot see nets into them. The kit's antenna deck also
# passes a gate whose driver only a higher metal joins. A run-time copy
# of the deck without that credit reads the final GDS (about 40 minutes
# on one core).
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA := build/antenna

antenna-strict: $(RESULT)/6_final.gds
	@rm -rf $(ANTENNA); mkdir -p $(ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)'|" $(KIT_DRC)/antenna.drc > $(ANTENNA)/strict.drc
	grep -q "put('has_diode', 0)" $(ANTENNA)/strict.drc || { echo "antenna: the deck edit did not apply"; exit 1; }
	klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(RESULT)/6_final.gds) -rd topcell=mirabelle_dfe \
	    -rd report=$(abspath $(ANTENNA)/antenna.lyrdb) > $(ANTENNA)/antenna.log 2>&1 || { tail -20 $(ANTENNA)/antenna.log; exit 1; }
	python3 flow/antenna_count.py $(ANTENNA)/antenna.lyrdb

# ======================================================================
# Sign-off
# ======================================================================

# The full sign-off of the final layout, with the project's own scan,
# netlist, keep-out, layer and antenna checks, the hand-off views and the
# drop per mode beside it in three lanes, each step logged and counted
# once; then the integration tables from that sign-off run.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv, --release applies the
# release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_LANES := "signoff-run" \
                 "antenna-strict check-keepout check-layers check-wide-space check-read-registers check-spares check-vectors check-tracking check-scan-mode" \
                 "signoff-scan signoff-netsim handoff ir-modes" \
                 "check-track-rtl check-tracking-sweep"
SIGNOFF_AFTER := handoff-docs power-table check-recovery
SIGNOFF_STEPS := $(subst ",,$(SIGNOFF_LANES)) $(SIGNOFF_AFTER)

# $(call count_lanes,NAME,LANES,STEPS AFTER THE LANES)
define count_lanes
	@start=$$(date +%s); log=$(BUILD)/steps/$(1); rm -rf $$log; mkdir -p $$log; \
	run_step() { echo "$(1): $$1 started $$(date +%T)"; \
	    $(MAKE) --no-print-directory $$1 > $$log/$$1.log 2>&1; echo $$? > $$log/$$1.rc; \
	    echo "$(1): $$1 ended $$(date +%T), exit $$(cat $$log/$$1.rc)"; }; \
	for lane in $(2); do ( for step in $$lane; do run_step $$step; done ) & done; wait; \
	for step in $(3); do run_step $$step; done; \
	passed=0; failed=0; \
	for step in $(subst ",,$(2)) $(3); do \
	    echo "==== $(1): $$step"; cat $$log/$$step.log; \
	    if [ "$$(cat $$log/$$step.rc 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "$(1): $$step FAILED"; fi; \
	done; \
	echo "$(1): $$(( $$(date +%s) - start )) s, logs in $$log"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

signoff: $(RESULT)/6_final.gds
	$(call count_lanes,signoff,$(SIGNOFF_LANES),$(SIGNOFF_AFTER))

signoff-run:
	signoff run signoff/mirabelle_dfe.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/mirabelle_dfe

signoff-scan:
	$(MAKE) --no-print-directory scan-report scan-sim SCAN_STAGE=6_final SCAN_REPORT=scan_final SCAN_SIM=scan_sim_final

signoff-netsim:
	$(MAKE) --no-print-directory netsim NETLIST=$(RESULT)/6_final.v NETSIM_OUT=$(BUILD)/netsim NETSIM_THREADS=$(THREADS)

# The keep-out corner holds no shape of any layer in the final GDS
check-keepout: $(RESULT)/6_final.gds
	klayout -b -r flow/check_keepout.py -rd input=$(RESULT)/6_final.gds -rd keepout=$(RESULT)/keepout.box \
	    | tee $(REPORT)/check_keepout.txt
	@grep -q "^Keep-out: PASS" $(REPORT)/check_keepout.txt

# Release 1.3's targets that sign-off does not bound: hold buffers in
# all and on macro inputs, and each rail's drop below release 1.2's
check-recovery:
	python3 flow/check_recovery.py --report $(SIGNOFF_RUN)/report.json --summary $(POWER_REPORT)/summary.tsv \
	    --hold-total 350 --hold-macro 60 --vdd-below 1.22 --vss-below 0.82 | tee $(REPORT)/recovery.txt
	@grep -q "^Recovery: PASS" $(REPORT)/recovery.txt

# Every DOUT bit of the 13 macros within 50 um of its read register
SRAM_LEFS := $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)

check-read-registers: $(RESULT)/6_final.gds
	python3 flow/read_registers.py $(RESULT)/6_final.def $(SRAM_LEFS) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --limit 50 | tee $(REPORT)/read_registers.txt
	@grep -q "^Read registers: PASS" $(REPORT)/read_registers.txt

# Spare groups tied, unloaded and inside their tiles. The core box is
# read off the DEF's rows, which start at the core corner (DEF units of
# 1 nm, rows 3.78 um high).
CORE_BOX = $(shell awk '/^ROW /{x = $$4; y = $$5; e = x + $$8 * $$12; \
    if (x0 == "" || x < x0) x0 = x; if (y0 == "" || y < y0) y0 = y; if (e > x1) x1 = e; if (y > y1) y1 = y} \
    /^COMPONENTS/{exit} END{printf "%.2f %.2f %.2f %.2f", x0 / 1000, y0 / 1000, x1 / 1000, (y1 + 3780) / 1000}' $(RESULT)/6_final.def)

check-spares: $(RESULT)/6_final.gds
	python3 flow/spares.py --def $(RESULT)/6_final.def --netlist $(RESULT)/6_final.v --core "$(CORE_BOX)" \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SPARES_ARGS) | tee $(REPORT)/spares.txt
	@grep -q "^Spares: PASS" $(REPORT)/spares.txt

# No signal or clock wire of the final layout above Metal5
check-layers: $(RESULT)/6_final.gds
	python3 flow/check_layers.py $(RESULT)/6_final.def $(PLATFORM_DIR)/lef/sg13g2_tech.lef Metal5 \
	    | tee $(REPORT)/check_layers.txt
	@grep -q "^Layers: PASS" $(REPORT)/check_layers.txt

# TopMetal2 beside a line wider than 5 um over more than 50 um keeps
# 5 um of space (the kit's recommended rule TM2.bR, on the drawing layer
# 134/0). The kit's deck misses a pair of two lines that are both wider
# than 5 um, and a notch in one wide line, so this check stands in.
check-wide-space: $(RESULT)/6_final.gds
	klayout -b -r flow/check_wide_space.py -rd input=$(RESULT)/6_final.gds -rd layer=134/0 \
	    -rd width=5.0 -rd space=5.0 -rd run=50.0 | tee $(REPORT)/check_wide_space.txt
	@grep -q "^Wide space: PASS" $(REPORT)/check_wide_space.txt

# The model keeps the decisions of the tracking streams within the bounds
# of specification 9.5 at both feedback lengths. Its runs do not depend on
# the number of jobs, so they take 14 of the 15 cores.
TRACK_JOBS ?= 14

# TRACK_FAIL_FAST=1 stops at the first failing run, for the planted faults
check-tracking:
	@mkdir -p $(REPORT)
	python3 model/check_tracking.py --jobs $(TRACK_JOBS) $(if $(TRACK_FAIL_FAST),--fail-fast) | tee $(REPORT)/check_tracking.txt
	@grep -q "^Tracking: PASS" $(REPORT)/check_tracking.txt

# The model passes its case checks and writes the committed vectors
check-vectors:
	@rm -rf $(BUILD)/cases; mkdir -p $(BUILD)/cases $(REPORT)
	@if python3 model/make_cases.py --out $(BUILD)/cases > $(REPORT)/check_vectors.txt 2>&1; then \
	    if diff -r $(BUILD)/cases tests/cases > $(REPORT)/check_vectors.diff; then \
	        echo "Vectors: PASS"; \
	    else \
	        echo "Vectors: FAIL, $$(grep -c '' $(REPORT)/check_vectors.diff) lines of difference from tests/cases"; exit 1; \
	    fi; \
	else \
	    grep "FAIL" $(REPORT)/check_vectors.txt || tail -3 $(REPORT)/check_vectors.txt; \
	    echo "Vectors: FAIL, model/make_cases.py stopped"; exit 1; \
	fi

# Every STEP, Q1 and Q0 of the sweep, 264 runs of 600 segments, beside the
# sign-off run's other lanes
TRACK_SWEEP_JOBS ?= 6

check-tracking-sweep:
	@mkdir -p $(REPORT)
	python3 model/check_tracking.py --sweep --jobs $(TRACK_SWEEP_JOBS) | tee $(REPORT)/check_tracking_sweep.txt
	@grep -q "^Tracking: PASS" $(REPORT)/check_tracking_sweep.txt

timing-route: $(REPORT)/timing_route/summary.txt

$(REPORT)/timing_route/summary.txt: $(RESULT)/5_route.def
	$(call time_modes,$(RESULT)/5_route.odb,$(REPORT)/timing_route,TIMING_PROPAGATED=1 TIMING_EXTRACT=1)

timing-cts: $(REPORT)/timing_cts/summary.txt

$(REPORT)/timing_cts/summary.txt: $(RESULT)/4_cts.def
	$(call time_modes,$(RESULT)/4_cts.odb,$(REPORT)/timing_cts,TIMING_PROPAGATED=1)

# ======================================================================
# Timing and routing estimate of the placed layout
# ======================================================================

timing: $(REPORT)/timing/summary.txt

$(REPORT)/timing/summary.txt: $(RESULT)/3_place.def
	$(call time_modes,$(RESULT)/3_place.odb,$(REPORT)/timing,)
# The spare flops' clock pins are tied low, so they are the only
# unclocked register pins allowed
	@for mode in $(MODES); do \
	    [ -f $(REPORT)/timing/$$mode/check_setup.rpt ] || { echo "$$mode: no check_setup report"; exit 1; }; \
	    if grep -v -E '^Warning: There are [0-9]+ unclocked register/latch pins\.$$|^  spare_[0-9]+_[0-9]+_dff_[0-9]+/CLK$$' \
	            $(REPORT)/timing/$$mode/check_setup.rpt | grep -q .; then \
	        echo "$$mode: check_setup is not clean"; grep -v spare_ $(REPORT)/timing/$$mode/check_setup.rpt; exit 1; fi; \
	    if grep -E "STA-0(337|338|349|350|351|352|353|354|355|356|357|358|359|360)|not found" $(REPORT)/timing/$$mode.log; then \
	        echo "$$mode: a constraint matches nothing"; exit 1; fi; \
	done

groute: $(REPORT)/groute/congestion.rpt

$(REPORT)/groute/congestion.rpt: $(RESULT)/3_place.def
	@mkdir -p $(REPORT)/groute
	GROUTE_DB=$(RESULT)/3_place.odb GROUTE_OUT=$(REPORT)/groute \
	    $(RUN_LAYOUT) flow/groute.tcl > $(REPORT)/groute/groute.log 2>&1 || { tail -20 $(REPORT)/groute/groute.log; exit 1; }
	grep -A12 "Final congestion report" $(REPORT)/groute/groute.log | head -16

# Congestion and cell density pictures of the placed layout
maps: $(REPORT)/groute/congestion.rpt
	@mkdir -p $(REPORT)/maps
	python3 flow/congestion_map.py $(REPORT)/groute/congestion.rpt $(REPORT)/groute/route.guide \
	    $(RESULT)/3_place.def $(REPORT)/maps/congestion.png
	python3 flow/density_map.py $(RESULT)/3_place.def $(REPORT)/maps/density.png

# ======================================================================
# Clock gating estimate
# ======================================================================

# Saving of the register groups in flow/gating_plan.tsv, from the
# per-instance power of a sign-off run of the layout before they are
# gated (release 1.3: layout run 35 on commit ab2cfa2; make signoff
# leaves it out, since that run is not rebuilt)
GATING_RUN ?= build/signoff/mirabelle_dfe

gating-estimate:
	python3 flow/gating_estimate.py --run $(GATING_RUN) --plan flow/gating_plan.tsv \
	    --layout "layout run 35 (baseline of release 1.3)" --out doc/generated/gating_estimate.rst

# ======================================================================
# Checks
# ======================================================================

check-floorplan: $(RESULT)/3_place.def
	CHECK_DB=$(RESULT)/3_place.odb CHECK_CONFIG=flow/config.mk \
	    $(RUN_LAYOUT) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log | grep "^Check"
	@! grep -q "^Check FAIL" $(BUILD)/check_floorplan.log
	@grep -q "^Check PASS" $(BUILD)/check_floorplan.log

early: $(RESULT)/3_place.def
	signoff run signoff/mirabelle_dfe.toml --early $(RESULT)/3_place.def --out build/signoff/early

# ======================================================================
# Scan chains of the placed layout
# ======================================================================

# The placed layout by default; make signoff names the final one
SCAN_STAGE  ?= 3_place
SCAN_REPORT ?= scan
SCAN_SIM    ?= scan_sim

scan-report: $(RESULT)/3_place.def
	@mkdir -p $(REPORT)/$(SCAN_REPORT)
	SCAN_REPORT_DB=$(RESULT)/$(SCAN_STAGE).odb SCAN_REPORT_OUT=$(REPORT)/$(SCAN_REPORT)/scan_report.txt \
	    SCAN_CHAIN_MAP=$(RESULT)/scan_chains.tsv \
	    $(RUN_LAYOUT) flow/scan_report.tcl > $(REPORT)/$(SCAN_REPORT)/scan_report.log 2>&1; status=$$?; \
	    cat $(REPORT)/$(SCAN_REPORT)/scan_report.txt 2>/dev/null || tail -20 $(REPORT)/$(SCAN_REPORT)/scan_report.log; exit $$status

scan-sim: $(RESULT)/3_place.def
	THREADS=$(THREADS) tools/scan_sim.sh $(RESULT)/$(SCAN_STAGE).v $(RESULT)/scan_chains.tsv $(BUILD)/$(SCAN_SIM)

# ======================================================================
# Continuous integration
# ======================================================================

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory synth floorplan place dplace timing groute check-floorplan early equivalence || exit 1; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s"

# Each step of ci runs even when an earlier one failed, and counts once
CI_STEPS := ci-signoff sram-compare check-vectors check-tracking check-track-rtl check-scan-mode ci-place early equivalence ci-scan ci-netsim

ci:
	$(call count_steps,ci,$(CI_STEPS))

ci-signoff:
	signoff run signoff/mirabelle_dfe.toml --only lock,design,bench,coverage,mutants,faults -j 8 --out build/signoff/ci

ci-place:
	$(MAKE) --no-print-directory synth floorplan place dplace timing groute check-floorplan

ci-scan:
	$(MAKE) --no-print-directory scan-report scan-sim

ci-netsim: $(RESULT)/3_place.def
	$(MAKE) --no-print-directory netsim NETLIST=$(RESULT)/3_place.v NETSIM_OUT=$(BUILD)/netsim NETSIM_THREADS=$(THREADS)

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(HASH)
