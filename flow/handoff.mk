# ----------------------------------------------------------------------
# handoff.mk    Hand-off views and integration tables
# ----------------------------------------------------------------------

HANDOFF := build/handoff

handoff: $(RESULT)/6_final.gds
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF)/sdc
	for corner in slow typ fast; do \
	    HANDOFF_DB=$(RESULT)/6_final.odb HANDOFF_SDC=flow/sdc/func.sdc HANDOFF_SPEF=$(RESULT)/6_final.spef \
	    HANDOFF_OUT=$(HANDOFF) LOAD_CORNER=$$corner \
	        $(RUN_LAYOUT) flow/handoff.tcl > $(HANDOFF)/$$corner.log 2>&1 || { tail -20 $(HANDOFF)/$$corner.log; exit 1; }; \
	done
	cp $(RESULT)/6_final.gds $(HANDOFF)/mirabelle_dfe.gds
	cp $(RESULT)/6_final.v $(HANDOFF)/mirabelle_dfe.v
	cp $(RESULT)/6_final.spef $(HANDOFF)/mirabelle_dfe.spef
	cp flow/sdc/*.sdc $(HANDOFF)/sdc/
	ls -la $(HANDOFF)

