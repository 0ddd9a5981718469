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
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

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
