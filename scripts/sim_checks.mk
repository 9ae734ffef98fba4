PYTHON ?= python3
SIM_WORK ?= build/sim_checks
SCAN_TILE_NETLIST ?= build/tse_tile/results/6_final.v
SCAN_TOP_NETLIST ?= build/tse_top/results/6_final.v
SCAN_SIMULATOR ?= icarus
SCAN_TILE_SDC ?= constraints/tse_tile.sdc
SCAN_TOP_SDC ?= constraints/tse_top.sdc
SCAN_FAULT_FLOP ?= 100

.PHONY: sim-checks scan-shift-tile scan-shift-top scan-shift-faults four-state four-state-fault trst-rule-fault \
	tile-monitor tile-monitor-cases bench-fault-cases

sim-checks: scan-shift-tile scan-shift-top four-state

# netlists may be Verilog or an odb, which is written out first
scan-shift-tile:
	TMPDIR=/tmp $(PYTHON) scripts/scan_shift.py --top tse_tile --netlist $(SCAN_TILE_NETLIST) \
		--sdc $(SCAN_TILE_SDC) --simulator $(SCAN_SIMULATOR) --work $(SIM_WORK)/scan_tile

scan-shift-top:
	TMPDIR=/tmp $(PYTHON) scripts/scan_shift.py --top tse_top --netlist $(SCAN_TOP_NETLIST) \
		--netlist $(SCAN_TILE_NETLIST) --sdc $(SCAN_TOP_SDC) --simulator $(SCAN_SIMULATOR) \
		--work $(SIM_WORK)/scan_top

# each miswired copy of the tile netlist must fail: a moved scan input breaks the traced chain, a scan enable tied
# low passes the trace and fails in simulation
scan-shift-faults:
	mkdir -p $(SIM_WORK)/faults
	for fault in si se; do \
		$(PYTHON) scripts/scan_fault.py $(SCAN_TILE_NETLIST) $(SIM_WORK)/faults/tile_$$fault.v --fault $$fault \
			--flop $(SCAN_FAULT_FLOP) || exit 1; \
		if TMPDIR=/tmp $(PYTHON) scripts/scan_shift.py --top tse_tile --netlist $(SIM_WORK)/faults/tile_$$fault.v \
			--sdc $(SCAN_TILE_SDC) --simulator $(SCAN_SIMULATOR) --work $(SIM_WORK)/faults/$$fault; then \
			echo "scan shift passed a netlist with a miswired $$fault pin"; exit 1; \
		fi; \
	done

FOUR_STATE_DESIGN ?= tse_top

four-state:
	$(PYTHON) scripts/four_state.py --work $(SIM_WORK)/four_state --design $(FOUR_STATE_DESIGN)

# without the core reset the check must fail
four-state-fault:
	if $(PYTHON) scripts/four_state.py --work $(SIM_WORK)/four_state_fault --skip core; then \
		echo "four-state check passed without the core reset"; exit 1; \
	fi

# the bench's own test reset rule on Verilator, as the sign-off builds the bench: trst_release passes as written and
# must fail on the rule when +trst_bad_round drops jtag_tms too early
trst_rule_work = $(SIM_WORK)/trst_rule
trst_rule_files = $$($(PYTHON) -c 'import json; d = json.load(open("designs/tse_top.json")); \
	print(" ".join(d["files"] + d["bench"]["files"]))')

trst-rule-fault:
	rm -rf $(trst_rule_work)
	mkdir -p $(trst_rule_work)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-DFUNCTIONAL --top-module tse_top_tb --Mdir $(trst_rule_work)/obj rtl/macro/fakeram_256x64.sv \
		rtl/macro/fakeram_256x128.sv tb/scan_cells.v $(trst_rule_files) >$(trst_rule_work)/build.log 2>&1 \
		|| { echo "the bench does not build, log $(trst_rule_work)/build.log"; exit 1; }
	$(trst_rule_work)/obj/Vtse_top_tb +test=trst_release +period_ns=0.909 >$(trst_rule_work)/good.log 2>&1; \
	if ! grep -qx "BENCH PASS" $(trst_rule_work)/good.log; then \
		echo "trst_release does not pass as written, log $(trst_rule_work)/good.log"; exit 1; \
	fi
	$(trst_rule_work)/obj/Vtse_top_tb +test=trst_release +trst_bad_round +period_ns=0.909 \
		>$(trst_rule_work)/bad.log 2>&1; \
	if ! grep -q "^BENCH FAIL trst_release: jtag_tms is 0 at a TCK rise" $(trst_rule_work)/bad.log \
		|| grep -qx "BENCH PASS" $(trst_rule_work)/bad.log; then \
		echo "the bench did not fail a release round with jtag_tms at 0 9 ns after jtag_trst_n rose, log $(trst_rule_work)/bad.log"; \
		exit 1; \
	fi
	@echo "trst rule: trst_release passes, and fails on the round that breaks the rule"

# the tile macro access and tile reset rules, checked by a monitor bound into every tile of the bench; bist_end_reset
# is no sign-off entry, and it gives the core resets across the end of a BIST run that the tile reset rule needs
TILE_MONITOR_WORK ?= build/tile_monitor
TILE_MONITOR_DESIGNS ?= tse_top tse_tile
tile_monitor_run = $(PYTHON) scripts/tile_monitor.py --extra "+test=bist_end_reset" --jobs 4 --designs $(TILE_MONITOR_DESIGNS)

tile-monitor:
	rm -rf $(TILE_MONITOR_WORK)/rtl
	$(tile_monitor_run) --work $(TILE_MONITOR_WORK)/rtl

# tile mutants 7 and 103 of the sign-off, each applied to a copy of rtl/, must fail on their rule
tile-monitor-cases:
	for case in "7:tile macro access" "103:tile reset"; do \
		number=$${case%%:*}; \
		rule=$${case#*:}; \
		work=$(TILE_MONITOR_WORK)/mutant_$$number; \
		rm -rf $$work; \
		mkdir -p $$work; \
		cp -r rtl $$work/rtl; \
		patch -s -d $$work -p1 <tests/cases/tile_mutant_$$number.patch || exit 1; \
		$(tile_monitor_run) --work $$work/sim --rtl $$work/rtl --expect "$$rule" || exit 1; \
	done
	@echo "tile monitor: mutants 7 and 103 each fail on their rule"

# the sequencer's err_desc without its reset, patched into a copy of its file, must fail reset_idle_packet on the
# status beat after the entry's last core reset, which a RUN of an unset layer, a type-3 packet and a write to an
# unlisted address precede with no status beat between. Each design file given is built as the sign-off builds its
# bench and run at its first clock's period; the grade's file is made by make grade-tree.
BENCH_FAULT_DESIGNS ?= designs/tse_top.json
BENCH_FAULT_WORK ?= $(SIM_WORK)/bench_fault

bench-fault-cases:
	for design in $(BENCH_FAULT_DESIGNS); do \
		$(PYTHON) scripts/bench_fault.py --design $$design --patch tests/cases/top_fault_err_desc.patch \
			--entry "+test=reset_idle_packet" --expect "reset_idle_packet: status entry 110 differs" \
			--work $(BENCH_FAULT_WORK)/$$(basename $$design .json) || exit 1; \
	done
