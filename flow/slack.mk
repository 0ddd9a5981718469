# ----------------------------------------------------------------------
# slack.mk    Slack, path, correlation and area tables of a layout
# ----------------------------------------------------------------------

.PHONY: slack-table slack-paths slack-correlation area-stages tap-paths

# The tables read a finished sign-off run and a saved layout. They have
# no prerequisites, so that they never start the flow or a sign-off
# run, and each script stops on a missing or cut-short input.
SLACK_SIGNOFF ?= build/signoff/mirabelle_dfe
SLACK_DB      ?= $(RESULT)/6_final.odb
SLACK_SPEF    ?= $(SLACK_SIGNOFF)/parasitics/slow_1p08V_125C.spef
SLACK_SDC     ?= flow/sdc/func.sdc
SLACK_WORK    ?= $(REPORT)/slack
SLACK_OUT     ?= $(SLACK_WORK)/table.rst

slack-table:
	python3 flow/slack_table.py $(SLACK_SIGNOFF) --out $(SLACK_OUT) $(if $(SLACK_NEAR),--near $(SLACK_NEAR))

slack-paths:
	@mkdir -p $(SLACK_WORK)
	SLACK_DB=$(SLACK_DB) SLACK_SDC=$(SLACK_SDC) SLACK_SPEF=$(SLACK_SPEF) SLACK_COUNT=30 \
	SLACK_REPORT=$(SLACK_WORK)/paths.rpt \
	    $(RUN_LAYOUT) flow/slack_paths.tcl > $(SLACK_WORK)/paths.log 2>&1 || { tail -20 $(SLACK_WORK)/paths.log; exit 1; }
	python3 flow/slack_paths.py $(SLACK_WORK)/paths.rpt --signoff $(SLACK_SIGNOFF) --database $(SLACK_DB) \
	    --out $(SLACK_OUT)

# The worst 100 sign-off endpoints are timed twice in the layout tool,
# with its own extraction and with the sign-off parasitics
slack-correlation:
	@mkdir -p $(SLACK_WORK)
	python3 flow/slack_correlation.py ends $(SLACK_SIGNOFF) --count 100 --out $(SLACK_WORK)/ends.txt
	SLACK_DB=$(SLACK_DB) SLACK_SDC=$(SLACK_SDC) SLACK_EXTRACT=1 SLACK_ENDS=$(SLACK_WORK)/ends.txt \
	SLACK_REPORT=$(SLACK_WORK)/extracted.rpt \
	    $(RUN_LAYOUT) flow/slack_paths.tcl > $(SLACK_WORK)/extracted.log 2>&1 || { tail -20 $(SLACK_WORK)/extracted.log; exit 1; }
	SLACK_DB=$(SLACK_DB) SLACK_SDC=$(SLACK_SDC) SLACK_SPEF=$(SLACK_SPEF) SLACK_ENDS=$(SLACK_WORK)/ends.txt \
	SLACK_REPORT=$(SLACK_WORK)/replayed.rpt \
	    $(RUN_LAYOUT) flow/slack_paths.tcl > $(SLACK_WORK)/replayed.log 2>&1 || { tail -20 $(SLACK_WORK)/replayed.log; exit 1; }
	python3 flow/slack_correlation.py table $(SLACK_SIGNOFF) --ends $(SLACK_WORK)/ends.txt \
	    --extracted $(SLACK_WORK)/extracted.rpt --replayed $(SLACK_WORK)/replayed.rpt --database $(SLACK_DB) \
	    --out $(SLACK_OUT)

# ======================================================================
# Area by stage
# ======================================================================

AREA_RESULTS ?= $(RESULT)
AREA_WORK    ?= $(REPORT)/area_stages
AREA_OUT     ?= $(AREA_WORK)/area_stages.rst
AREA_SIGNOFF ?=
AREA_TITLE   ?= the layout run
AREA_STAGES  := 1_synth 2_1_floorplan 2_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place \
                4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 6_final

area-stages:
	@rm -rf $(AREA_WORK); mkdir -p $(AREA_WORK)
	for stage in $(AREA_STAGES); do \
	    [ -f $(AREA_RESULTS)/$$stage.odb ] || continue; \
	    AREA_DB=$(AREA_RESULTS)/$$stage.odb AREA_LIST=$(AREA_WORK)/$$stage.tsv \
	        $(RUN_LAYOUT) flow/area_stages.tcl > $(AREA_WORK)/$$stage.log 2>&1 || { tail -20 $(AREA_WORK)/$$stage.log; exit 1; }; \
	done
	python3 flow/area_stages.py $(AREA_RESULTS) --lists $(AREA_WORK) --title "$(AREA_TITLE)" \
	    $(if $(AREA_SIGNOFF),--signoff $(AREA_SIGNOFF)) --out $(AREA_OUT)

# ======================================================================
# BIST status register
# ======================================================================

# The checks of data_shift[131:32] in every mode and corner of a sign-off
# run, and the shift, tdi and capture paths into it in func and bist at
# the slow and fast corners, each corner in a run of its own
TAP_SIGNOFF ?= $(SLACK_SIGNOFF)
TAP_WORK    ?= $(REPORT)/tap
TAP_OUT     ?= $(TAP_WORK)/table.rst

tap-paths:
	@mkdir -p $(TAP_WORK)
	python3 flow/tap_paths.py $(TAP_SIGNOFF) --out $(TAP_OUT)
	@for mode in func bist; do for corner in slow fast; do \
	    spef=$$(ls $(TAP_SIGNOFF)/parasitics/$${corner}_*.spef) || exit 1; \
	    TAP_DB=$(SLACK_DB) TAP_SDC=flow/sdc/$$mode.sdc TAP_SPEF=$$spef LOAD_CORNER=$$corner \
	    TAP_REPORT=$(TAP_WORK)/$${mode}_$$corner.rpt \
	        $(RUN_LAYOUT) flow/tap_paths.tcl > $(TAP_WORK)/$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(TAP_WORK)/$${mode}_$$corner.log; exit 1; }; \
	    echo "tap-paths: $$mode $$corner: $$(grep -c 'slack (' $(TAP_WORK)/$${mode}_$$corner.rpt) timed paths of 5"; \
	done; done
