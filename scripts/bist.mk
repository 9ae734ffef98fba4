PYTHON ?= python3
BIST_WORK ?= build/bist
BIST_TOP_NETLIST ?= build/tse_top/results/6_final.v
BIST_TILE_NETLIST ?= build/tse_tile/results/6_final.v
BIST_THREADS ?= 4
BIST_FAULTS ?= stuck,coupling,pattern
BIST_MACROS ?= all
BIST_NOTE ?=
BIST_SIMULATOR ?= verilator
BIST_HEADING ?=

.PHONY: bist-netlist bist-netlist-fault

# the clean run, then a stuck-at, a coupling and a pattern fault in each of the 20 macros, one fault a run
bist-netlist:
	$(PYTHON) scripts/bist_netlist.py --netlist $(BIST_TOP_NETLIST) --netlist $(BIST_TILE_NETLIST) \
		--work $(BIST_WORK)/netlist --threads $(BIST_THREADS) --simulator $(BIST_SIMULATOR) \
		--faults $(BIST_FAULTS) --macros $(BIST_MACROS) --note "$(BIST_NOTE)" --heading "$(BIST_HEADING)"

# planted faults read back while no flag is expected must fail the check on its flags (status 1), and a check that
# cannot run (status 2) fails this target too
bist-netlist-fault:
	$(PYTHON) scripts/bist_netlist.py --netlist $(BIST_TOP_NETLIST) --netlist $(BIST_TILE_NETLIST) \
		--work $(BIST_WORK)/netlist_fault --threads $(BIST_THREADS) --simulator $(BIST_SIMULATOR) \
		--faults stuck --macros 5,17 --expect-none; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "the BIST check gave status $$status on planted faults that it did not expect"; exit 1; fi
