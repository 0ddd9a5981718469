# ----------------------------------------------------------------------
# power.mk    Power table of the final layout
# ----------------------------------------------------------------------

.PHONY: power-table

# The table reads the power and activity of a full sign-off run of the
# final layout. It has no prerequisites, so that it never starts the
# flow or a sign-off run, and the script stops on a missing input.
# Insertion delay comes from the tables of make handoff-docs, and the
# table says so where they are missing.
SIGNOFF_RUN  ?= build/signoff/mirabelle_dfe
POWER_CLOCKS ?= $(CLOCK_DIR)
POWER_REPORT ?= $(REPORT)/power
POWER_LAYOUT  = $(if $(LAYOUT_RUN),layout run $(lastword $(LAYOUT_RUN)),an unnumbered layout run)

power-table:
	@mkdir -p $(POWER_REPORT)
	python3 flow/power_table.py --run $(SIGNOFF_RUN) --netlist $(RESULT)/6_final.v \
	    $(if $(POWER_CLOCKS),--clocks $(POWER_CLOCKS)) --layout "$(POWER_LAYOUT)" \
	    --out $(GENERATED)/power.rst --groups $(POWER_REPORT)/groups.tsv --summary $(POWER_REPORT)/summary.tsv
