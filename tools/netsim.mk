# ----------------------------------------------------------------------
# netsim.mk    Netlist smoke tests in Poppy
# ----------------------------------------------------------------------

NETLIST        ?= build/flow/results/1_synth.v
NETSIM_THREADS ?= 2

export NETSIM_THREADS

NETSIM_TESTS := netsim-xcheck netsim-idcode netsim-bist netsim-bist-stuck netsim-bist-stuck-b

.PHONY: netsim $(NETSIM_TESTS)

netsim: $(NETSIM_TESTS)

$(NETSIM_TESTS):
	tools/netsim.sh $(@:netsim-%=%) $(NETLIST)
