# ----------------------------------------------------------------------
# ir_modes.mk    Power and static drop per rail in the test modes
# ----------------------------------------------------------------------

IR_BUILD         := build/ir
IR_IN            := $(IR_BUILD)/in
IR_MODES         := bist scan_shift func
IR_THREADS       ?= 2
IR_MIN_ANNOTATED ?= 95

.PHONY: ir-modes

ir-modes: THREADS = $(IR_THREADS)

# The final layout is read as it stands, never rebuilt from here. It is
# copied first, because the layout flow rewrites it, and a copy whose
# files changed while it was taken is refused.
ir-modes:
	@start=$$(date +%s); rm -rf $(IR_BUILD)/in $(IR_BUILD)/activity $(addprefix $(IR_BUILD)/,$(IR_MODES)); \
	mkdir -p $(IR_IN); \
	files="6_final.odb 6_final.v 6_final.spef scan_chains.tsv"; \
	for file in $$files; do [ -s $(RESULT)/$$file ] || { echo "ir-modes: $(RESULT)/$$file is missing"; exit 1; }; done; \
	before=$$(cd $(RESULT) && stat -c '%n %Y %s' $$files); \
	for file in $$files; do cp $(RESULT)/$$file $(IR_IN)/; done; \
	after=$$(cd $(RESULT) && stat -c '%n %Y %s' $$files); \
	[ "$$before" = "$$after" ] || { echo "ir-modes: the final layout changed while it was copied"; exit 1; }; \
	for mode in $(IR_MODES); do \
	    THREADS=$(IR_THREADS) tools/activity.sh $$mode $(IR_IN)/6_final.v $(IR_BUILD)/activity $(IR_IN)/scan_chains.tsv \
	        || exit 1; \
	    IR_DB=$(IR_IN)/6_final.odb IR_SPEF=$(IR_IN)/6_final.spef IR_SDC=flow/sdc/$$mode.sdc \
	    IR_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    IR_SAIF=$(IR_BUILD)/activity/$$mode.saif IR_SCOPE=tb_$$( [ $$mode = func ] && echo mirabelle || echo activity )/dut \
	    IR_MODE=$$mode IR_OUT=$(IR_BUILD)/$$mode IR_MIN_ANNOTATED=$(IR_MIN_ANNOTATED) \
	        $(RUN_LAYOUT) flow/ir_modes.tcl > $(IR_BUILD)/$$mode.log 2>&1 \
	        || { grep "^IR \|rror" $(IR_BUILD)/$$mode.log | tail -5; exit 1; }; \
	    grep "^IR " $(IR_BUILD)/$$mode.log; \
	done; \
	{ printf "%-11s %8s %9s %9s %8s %8s %8s %8s\n" mode cycles pins_pct power_mw vdd_mv vdd_pct vss_mv vss_pct; \
	  for mode in $(IR_MODES); do \
	      figure() { sed -n "s/^$$1 //p" $$2; }; \
	      printf "%-11s %8s %9s %9s %8s %8s %8s %8s\n" $$mode \
	          $$(figure cycles $(IR_BUILD)/activity/$$mode.window) \
	          $$(for name in annotated_pct power_total_mw VDD_worst_mv VDD_worst_pct VSS_worst_mv VSS_worst_pct; do \
	                 figure $$name $(IR_BUILD)/$$mode/summary.txt; done); \
	  done; } | tee $(IR_BUILD)/ir_modes.txt; \
	echo "ir-modes: $$(( $$(date +%s) - start )) s"
