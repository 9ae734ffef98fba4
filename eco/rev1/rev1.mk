REV1_BUILD ?= build/rev1
REV1_TOP_BUILD ?= build/tse_top_rev1
rev1_tree = $(REV1_BUILD)/tree

.PHONY: rev1-tree rev1-synth

# a copy of the tree with the revision 1 patch applied, and its design file as seen from the project's root
rev1-tree:
	rm -rf $(rev1_tree)
	mkdir -p $(rev1_tree)
	rsync -a --exclude /build --exclude /.git ./ $(rev1_tree)/
	cd $(rev1_tree) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/rev1/rev1.patch
	python3 eco/rev1/design_json.py --tree $(rev1_tree) --out $(REV1_BUILD)/tse_top.json

# the patched RTL through the base's own synthesis
rev1-synth: rev1-tree
	$(MAKE) --no-print-directory -C $(rev1_tree) top-synth TOP_BUILD=$(abspath $(REV1_TOP_BUILD)) \
		TILE_VIEWS=$(abspath $(TILE_VIEWS)) TOP_CORES=$(TOP_CORES)

.PHONY: rev1-cases-check rev1-four-state

# the patched model gives revision 0's cases exactly as the base tree keeps them, and revision 1's as the patch has them
rev1-cases-check: rev1-tree
	rm -rf $(REV1_BUILD)/cases_0 $(REV1_BUILD)/cases_1
	cd $(rev1_tree) && python3 model/gen_cases.py --revision 0 --out $(abspath $(REV1_BUILD))/cases_0 >/dev/null
	cd $(rev1_tree) && python3 model/gen_cases.py --revision 1 --out $(abspath $(REV1_BUILD))/cases_1 >/dev/null
	python3 eco/rev1/compare_cases.py tests/cases $(REV1_BUILD)/cases_0
	python3 eco/rev1/compare_cases.py $(rev1_tree)/tests/cases $(REV1_BUILD)/cases_1

# the four-state reset simulation of the patched RTL
rev1-four-state: rev1-tree
	$(MAKE) --no-print-directory -C $(rev1_tree) four-state SIM_WORK=$(abspath $(REV1_BUILD))/sim

.PHONY: rev1-logic rev1-route rev1-final rev1-views rev1-signoff rev1-checks rev1

rev1_top = $(abspath $(REV1_TOP_BUILD))
rev1_eco = $(rev1_top)/eco
base_top = $(abspath $(TOP_BUILD))

# the changed registers' logic on spares of release 1.2's routed top, clocked and stitched into the chains
rev1-logic:
	mkdir -p $(rev1_eco)
	openroad -python -no_splash -exit eco/rev1/logic.py --base-odb $(base_top)/results/6_final.odb \
		--base-synth $(base_top)/results/1_synth.odb --patched-synth $(rev1_top)/results/1_synth.odb \
		--out $(rev1_eco) > $(rev1_eco)/logic.log 2>&1 || { tail -n 20 $(rev1_eco)/logic.log; exit 1; }
	tail -n 6 $(rev1_eco)/logic.log

# only the nets whose pins changed are routed, every other wire held as it was
rev1-route:
	echo "read_db $(rev1_eco)/rev1_logic.odb; write_def $(rev1_eco)/rev1_logic.def" > $(rev1_eco)/write_def.tcl
	openroad -no_splash -exit $(rev1_eco)/write_def.tcl > $(rev1_eco)/write_def.log 2>&1
	openroad -python -no_splash -exit eco/rev1/changed_nets.py $(base_top)/results/6_final.odb \
		$(rev1_eco)/rev1_logic.odb $(rev1_eco)/changed_nets.tsv > $(rev1_eco)/changed_nets.log 2>&1
	ROUTE_CORES=$(REV1_ROUTE_CORES) bash eco/rev1/route.sh $(base_top)/results/6_final.odb $(rev1_eco)/rev1_logic.odb \
		$(rev1_eco)/rev1_logic.def $(rev1_eco)/changed_nets.tsv $(base_top)/tile/tse_tile.lef $(rev1_eco)/route

# the stock final report and GDS merge, then the top's own reports and picture, in revision 1's build folder
rev1-final:
	TILE_VIEWS=$(abspath $(TILE_VIEWS)) bash eco/rev1/finish.sh $(rev1_eco)/route/6_1_fill.odb $(base_top)/results \
		$(rev1_top)
	$(MAKE) --no-print-directory top-final-report TOP_BUILD=$(REV1_TOP_BUILD)

rev1-views:
	$(MAKE) --no-print-directory top-views TOP_BUILD=$(REV1_TOP_BUILD)

rev1-signoff:
	signoff run signoff/tse_top_rev1.toml $(SIGNOFF_ARGS)

REV1_ROUTE_CORES ?= 0-3
