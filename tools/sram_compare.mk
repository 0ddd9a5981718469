# ----------------------------------------------------------------------
# sram_compare.mk    Project macro models against the kit's, in Poppy
# ----------------------------------------------------------------------

POPPY                ?= poppy
SRAM_COMPARE_OUT     ?= build/sram_compare
SRAM_COMPARE_THREADS ?= 2
SRAM_COMPARE_SEED    ?= 1

SRAM_COMPARE_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_COMPARE_MODELS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                       RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                       RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal

.PHONY: sram-compare sram-compare-kit sram-compare-clean sram-compare-broken

sram-compare: sram-compare-clean sram-compare-broken

# ======================================================================
# Kit models under their own names
# ======================================================================

# Both models of a macro carry the same module names, so the copies of
# the kit's files get kit_ in front of every module name
sram-compare-kit:
	@command -v $(POPPY) > /dev/null || { echo "sram-compare: simulator '$(POPPY)' not found"; exit 2; }
	@[ -n "$(PDK_ROOT)" ] || { echo "sram-compare: PDK_ROOT is not set"; exit 2; }
	rm -rf $(SRAM_COMPARE_OUT)
	mkdir -p $(SRAM_COMPARE_OUT)/kit
	@for model in $(SRAM_COMPARE_MODELS); do \
	    [ -s $(SRAM_COMPARE_KIT)/$$model.v ] || { echo "sram-compare: kit model $$model.v is missing"; exit 2; }; \
	    sed -E 's/\b(RM_IHPSG13_[12]P_[0-9]+x[0-9]+_c2_bm_bist|SRAM_[12]P_behavioral_bm_bist)\b/kit_\1/g' \
	        $(SRAM_COMPARE_KIT)/$$model.v > $(SRAM_COMPARE_OUT)/kit/kit_$$model.v; \
	done
	@modules=$$(cat $(SRAM_COMPARE_OUT)/kit/*.v | grep -cE '^ *module +kit_'); \
	 left=$$(cat $(SRAM_COMPARE_OUT)/kit/*.v | grep -cE '^ *(module +)?(RM_IHPSG13|SRAM_[12]P)'); \
	 [ "$$modules" = 6 ] && [ "$$left" = 0 ] \
	    || { echo "sram-compare: renaming left $$left names, $$modules of 6 modules renamed"; exit 2; }

# ======================================================================
# Runs
# ======================================================================

# $(call sram_compare_run,NAME,PROJECT_MODELS): exit code in NAME/exit
define sram_compare_run
	mkdir -p $(SRAM_COMPARE_OUT)/$(1)
	{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; ls $(SRAM_COMPARE_OUT)/kit/*.v; \
	  echo "$(2)"; echo "tb/tb_sram_compare.sv"; } > $(SRAM_COMPARE_OUT)/$(1)/files.f
	$(POPPY) sim -f $(SRAM_COMPARE_OUT)/$(1)/files.f --top tb_sram_compare --seed $(SRAM_COMPARE_SEED) \
	    --timescale 1ns/1ps --threads $(SRAM_COMPARE_THREADS) --build-threads $(SRAM_COMPARE_THREADS) \
	    > $(SRAM_COMPARE_OUT)/$(1)/run.log 2>&1; echo $$? > $(SRAM_COMPARE_OUT)/$(1)/exit
endef

sram-compare-clean: sram-compare-kit
	$(call sram_compare_run,clean,tb/sram_models.sv)
	@log=$(SRAM_COMPARE_OUT)/clean/run.log; \
	 grep -E "all reads|^SRAM COMPARE" $$log; \
	 if [ "$$(cat $(SRAM_COMPARE_OUT)/clean/exit)" = 0 ] && grep -q "^SRAM COMPARE PASS" $$log; then \
	     echo "sram-compare: PASS, project and kit models agree"; \
	 else \
	     grep -E "ERROR|Error|error" $$log | head -20; \
	     echo "sram-compare: FAIL (simulator exit $$(cat $(SRAM_COMPARE_OUT)/clean/exit)), log $$log"; exit 1; \
	 fi

# Port B of the copy writes whole words whatever its bit mask says. The
# comparison must fail on it, or it would pass a real difference too.
sram-compare-broken: sram-compare-kit
	mkdir -p $(SRAM_COMPARE_OUT)/broken
	sed 's/words\[address\] <= (words\[address\] & ~mask) | (data & mask);/words[address] <= port == 1 ? data : (words[address] \& ~mask) | (data \& mask);/' \
	    tb/sram_models.sv > $(SRAM_COMPARE_OUT)/broken/sram_models.sv
	@grep -q "port == 1 ? data :" $(SRAM_COMPARE_OUT)/broken/sram_models.sv \
	    || { echo "sram-compare-broken: the edit of the model copy did not apply"; exit 2; }
	$(call sram_compare_run,broken,$(SRAM_COMPARE_OUT)/broken/sram_models.sv)
	@log=$(SRAM_COMPARE_OUT)/broken/run.log; \
	 grep -E "all reads|^SRAM COMPARE" $$log; \
	 if [ "$$(cat $(SRAM_COMPARE_OUT)/broken/exit)" != 0 ] && grep -q "^SRAM COMPARE FAIL" $$log \
	    && grep -E "^RM_IHPSG13_2P_256x32.*all reads" $$log | grep -qv "mismatches 0$$"; then \
	     echo "sram-compare-broken: PASS, the comparison fails on the model whose port B ignores the mask"; \
	 else \
	     grep -E "ERROR|Error|error" $$log | head -20; \
	     echo "sram-compare-broken: FAIL, the comparison did not find the broken mask (simulator exit $$(cat $(SRAM_COMPARE_OUT)/broken/exit)), log $$log"; \
	     exit 1; \
	 fi
