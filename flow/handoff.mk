# ----------------------------------------------------------------------
# handoff.mk    Hand-off views and integration tables
# ----------------------------------------------------------------------

.PHONY: handoff handoff-docs

HANDOFF    := build/handoff
KIT_RULES  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_DB  = HANDOFF_DB=$(RESULT)/6_final.odb HANDOFF_OUT=$(HANDOFF)

# ======================================================================
# Hand-off views
# ======================================================================

# The kit's extraction rules hold typical interconnect alone, so one
# SPEF is extracted and serves the timing view of every corner. Each
# mode's constraints are written out resolved, then timed again from
# the written file; both must give the same worst slack.
handoff: $(RESULT)/6_final.gds
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF)/sdc $(HANDOFF)/logs
	HANDOFF_STEP=views HANDOFF_RULES=$(KIT_RULES) $(HANDOFF_DB) \
	    $(RUN_LAYOUT) flow/handoff.tcl > $(HANDOFF)/logs/views.log 2>&1 || { tail -20 $(HANDOFF)/logs/views.log; exit 1; }
	@for mode in $(MODES); do \
	    for step in sdc recheck; do \
	        HANDOFF_STEP=$$step HANDOFF_MODE=$$mode $(HANDOFF_DB) \
	            $(RUN_LAYOUT) flow/handoff.tcl > $(HANDOFF)/logs/$${step}_$$mode.log 2>&1 \
	            || { tail -20 $(HANDOFF)/logs/$${step}_$$mode.log; exit 1; }; \
	    done; \
	    source=$$(grep "^Timing $$mode:" $(HANDOFF)/logs/sdc_$$mode.log); \
	    written=$$(grep "^Timing $$mode:" $(HANDOFF)/logs/recheck_$$mode.log); \
	    if [ -z "$$source" ] || [ "$$source" != "$$written" ]; then \
	        echo "handoff: sdc/$$mode.sdc does not time as flow/sdc/$$mode.sdc"; \
	        echo "  source:  $${source:-no timing line}"; echo "  written: $${written:-no timing line}"; exit 1; \
	    fi; \
	    echo "$$source, the same from sdc/$$mode.sdc"; \
	done
	for corner in slow typ fast; do \
	    HANDOFF_STEP=liberty LOAD_CORNER=$$corner $(HANDOFF_DB) \
	        $(RUN_LAYOUT) flow/handoff.tcl > $(HANDOFF)/logs/liberty_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF)/logs/liberty_$$corner.log; exit 1; }; \
	done
	cp $(RESULT)/6_final.gds $(HANDOFF)/mirabelle_dfe.gds
	cp $(RESULT)/6_final.v $(HANDOFF)/mirabelle_dfe.v
	klayout -b -r flow/gds_contents.py -rd input=$(HANDOFF)/mirabelle_dfe.gds > $(HANDOFF)/gds_contents.txt
	@cat $(HANDOFF)/gds_contents.txt
	@cd $(HANDOFF) && find . -path ./logs -prune -o -type f ! -name manifest.txt -printf '%P\n' | sort \
	    | while read -r file; do printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-16) $$file; done \
	    > manifest.txt
	@echo "handoff: written to $(HANDOFF) (bytes, SHA-256 prefix, file)"
	@cat $(HANDOFF)/manifest.txt

# ======================================================================
# Integration and test tables
# ======================================================================

# The tables of doc/generated come from the final layout and from one
# sign-off run. LAYOUT_RUN names the layout run in the tables, as a
# number ("layout run 40" gives the same).
LAYOUT_RUN  ?= 58
RUN_NUMBER   = $(lastword $(LAYOUT_RUN))
SIGNOFF_RUN ?= build/signoff/mirabelle_dfe
GENERATED   ?= doc/generated
CLOCK_DIR   ?= build/clocks

handoff-docs: $(RESULT)/6_final.def $(RESULT)/6_final.odb $(RESULT)/6_final.spef $(RESULT)/6_final.v \
              $(RESULT)/scan_chains.tsv $(RESULT)/keepout.box
	@mkdir -p $(GENERATED) $(CLOCK_DIR)
	python3 flow/pinout.py $(RESULT)/6_final.def $(RESULT)/keepout.box \
	    $(foreach lef,sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70,$(PLATFORM_DIR)/lef/$(lef).lef) \
	    --pinout $(GENERATED)/pinout.rst --die $(GENERATED)/die.rst --run "$(RUN_NUMBER)"
	python3 flow/chain_map.py $(RESULT)/scan_chains.tsv $(RESULT)/6_final.v --out $(GENERATED)/chains.rst \
	    --run "$(RUN_NUMBER)"
	for corner in slow typ fast; do \
	    CLOCK_DB=$(RESULT)/6_final.odb CLOCK_SPEF=$(RESULT)/6_final.spef CLOCK_SDC=flow/sdc/func.sdc \
	    CLOCK_OUT=$(CLOCK_DIR)/$$corner.tsv LOAD_CORNER=$$corner \
	        $(RUN_LAYOUT) flow/clock_report.tcl > $(CLOCK_DIR)/$$corner.log 2>&1 \
	        || { tail -20 $(CLOCK_DIR)/$$corner.log; exit 1; }; \
	done
	python3 flow/clock_table.py $(foreach corner,slow typ fast,$(CLOCK_DIR)/$(corner).tsv) \
	    --source "$(RESULT)/6_final.odb and 6_final.spef" --out $(GENERATED)/clocks.rst --run "$(RUN_NUMBER)"
	python3 flow/timing_summary.py $(SIGNOFF_RUN) --out $(GENERATED)/timing.rst
	python3 flow/read_registers.py $(RESULT)/6_final.def $(SRAM_LEFS) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --limit 50 --out $(GENERATED)/read_registers.rst --run "$(RUN_NUMBER)"
	python3 flow/spares.py --def $(RESULT)/6_final.def --netlist $(RESULT)/6_final.v --core "$(CORE_BOX)" \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --table $(GENERATED)/spares.rst --run "$(RUN_NUMBER)" $(SPARES_ARGS)
