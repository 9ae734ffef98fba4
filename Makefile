SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8

.PHONY: all test ci cases bench lock mutants signoff views project-checks clean

all: test

# test inputs and expected outputs from the reference model
cases:
	$(PYTHON) model/gen_cases.py

lock:
	signoff lock

bench:
	signoff run signoff/tse_top.toml --only lock,design,bench --out build/signoff/bench_top
	signoff run signoff/tse_tile.toml --only lock,design,bench --out build/signoff/bench_tile

mutants:
	signoff run signoff/tse_top.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/mutants_top
	signoff run signoff/tse_tile.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/mutants_tile

test ci:
	bash scripts/ci.sh

-include flow/tse_tile/flow.mk
-include flow/tse_top/flow.mk
-include scripts/checks.mk
-include scripts/sim_checks.mk
-include scripts/bist.mk
-include flow/grade1200.mk

# hand-off views of both levels: GDS, LEF, Liberty a corner, netlist, SPEF and SDC
views: tile-views top-views

# the project's own checks on the final databases and netlists
project-checks:
	@failed=""; \
	for target in checks sim-checks bist-netlist; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; \
	echo "project checks passed"

# both levels from a clean checkout to GDS and hand-off views, then the sign-off command on each configuration and
# the project's own checks. every step runs, and the target fails if any did. SIGNOFF_ARGS=--record renews
# runs/signoff.csv from this run's figures.
signoff:
	$(MAKE) --no-print-directory tile-place tile-final tile-views
	$(MAKE) --no-print-directory top-place top-cts top-grt top-route top-eco top-eco-slews top-eco-swaps top-eco-hold top-final top-views
	@failed=""; \
	for target in tile-signoff top-signoff project-checks; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf build/tse_tile build/tse_top build/signoff
