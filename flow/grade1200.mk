# the 1.2 GHz grade runs the 1.1 GHz part's flow in a copy of the tree, on the grade's own design files, constraints
# and configurations

GRADE_BUILD ?= build/grade1200
GRADE_TILE_WORK ?= build/tse_tile_1200
GRADE_TOP_BUILD ?= build/tse_top_1200
grade_tree = $(abspath $(GRADE_BUILD))/tree
grade_tile_work = $(abspath $(GRADE_TILE_WORK))
grade_top_build = $(abspath $(GRADE_TOP_BUILD))
# the grade's tile views, once the grade's tile is routed
GRADE_TILE_VIEWS ?= $(GRADE_TILE_WORK)/views

.PHONY: grade-tree grade-tile-synth grade-tile-place grade-top-synth grade-top-place

# the grade's tree, and its design files as seen from the project's root
# the tree is written beside and synchronized by content, so that a run inside it keeps its folder and its files
grade-tree:
	rm -rf $(grade_tree).new
	mkdir -p $(grade_tree).new $(grade_tree)
	rsync -a --exclude /build --exclude /.git ./ $(grade_tree).new/
	rsync -a --delete --checksum $(grade_tree).new/ $(grade_tree)/
	rm -rf $(grade_tree).new
	for level in tse_tile tse_top; do \
		python3 flow/grade1200/design_json.py --tree $(GRADE_BUILD)/tree --design designs/$${level}_1200.json \
			--out $(GRADE_BUILD)/$${level}_1200.json || exit 1; \
	done

grade_tile_make = $(MAKE) --no-print-directory -C $(grade_tree) TILE_WORK=$(grade_tile_work) \
	TILE_CONFIG=$(grade_tree)/flow/tse_tile_1200/config.mk TILE_CORES=$(TILE_CORES)

grade_top_make = $(MAKE) --no-print-directory -C $(grade_tree) TOP_BUILD=$(grade_top_build) \
	TOP_CONFIG=$(grade_tree)/flow/tse_top_1200/config.mk TILE_VIEWS=$(abspath $(GRADE_TILE_VIEWS)) \
	TOP_CORES=$(TOP_CORES)

# each stage runs in the tree as it stands, made first if there is none; grade-tree makes it again
$(grade_tree)/Makefile:
	$(MAKE) --no-print-directory grade-tree

grade-tile-synth: | $(grade_tree)/Makefile
	$(grade_tile_make) tile-synth

grade-tile-place: | $(grade_tree)/Makefile
	$(grade_tile_make) tile-place

grade-top-synth: | $(grade_tree)/Makefile
	$(grade_top_make) top-synth

grade-top-place: | $(grade_tree)/Makefile
	$(grade_top_make) top-place

.PHONY: grade-limits-check grade-limits-check-cases

# each grade limits file against the locked file of its level: exactly the plan's entries differ (the core period
# in func, the crossing bound and the SRAM power for IR; the tile has no crossing bound and no 256x128 SRAM)
grade_tile_limits_expect = --expect 'timing.clock[0].period_ns=0.833' --expect 'power.macro_mw.fakeram_256x64=4.36'
grade_top_limits_expect = --expect 'timing.clock[0].period_ns=0.833' --expect 'timing.max_delay_ns=0.8' \
	--expect 'power.macro_mw.fakeram_256x64=4.36' --expect 'power.macro_mw.fakeram_256x128=7.64'

grade-limits-check:
	python3 scripts/grade_limits.py --locked signoff/tse_tile.limits.toml --grade signoff/tse_tile_1200.limits.toml \
		$(grade_tile_limits_expect)
	python3 scripts/grade_limits.py --locked signoff/tse_top.limits.toml --grade signoff/tse_top_1200.limits.toml \
		$(grade_top_limits_expect)

# the check fails on a grade file whose period was left at 1.1 GHz, and on one that also changes a cell count
grade-limits-check-cases:
	mkdir -p $(GRADE_BUILD)/limits_cases
	sed 's/^period_ns = 0.833$$/period_ns = 0.909/' signoff/tse_top_1200.limits.toml \
		> $(GRADE_BUILD)/limits_cases/period_left.limits.toml
	! python3 scripts/grade_limits.py --locked signoff/tse_top.limits.toml \
		--grade $(GRADE_BUILD)/limits_cases/period_left.limits.toml $(grade_top_limits_expect)
	sed 's/^cells = 54000$$/cells = 60000/' signoff/tse_tile_1200.limits.toml \
		> $(GRADE_BUILD)/limits_cases/cells_changed.limits.toml
	! python3 scripts/grade_limits.py --locked signoff/tse_tile.limits.toml \
		--grade $(GRADE_BUILD)/limits_cases/cells_changed.limits.toml $(grade_tile_limits_expect)

.PHONY: grade-tile-stages grade-top-stages

# the worst setup path at SS into each stage, on a placed database (the placement estimate) or a routed one with its
# SPEF, under the grade's constraints or under those of GRADE_STAGE_SDC
GRADE_STAGE_PROPAGATED ?= 0
GRADE_TILE_STAGE_DB ?= $(grade_tile_work)/results/3_place.odb
GRADE_TILE_STAGE_SPEF ?=
GRADE_TILE_STAGE_SDC ?= $(grade_tree)/constraints/tse_tile_1200.sdc
GRADE_TILE_STAGE_OUT ?= $(grade_tile_work)/reports/stages.txt
GRADE_TOP_STAGE_DB ?= $(grade_top_build)/results/3_place.odb
GRADE_TOP_STAGE_SPEF ?=
GRADE_TOP_STAGE_SDC ?= $(grade_tree)/constraints/tse_top_1200.sdc
GRADE_TOP_STAGE_OUT ?= $(grade_top_build)/reports/stages.txt

grade-tile-stages: | $(grade_tree)/Makefile
	mkdir -p $(dir $(abspath $(GRADE_TILE_STAGE_OUT)))
	STAGE_PROPAGATED=$(GRADE_STAGE_PROPAGATED) STAGE_DB=$(abspath $(GRADE_TILE_STAGE_DB)) STAGE_SPEF=$(if $(GRADE_TILE_STAGE_SPEF),$(abspath $(GRADE_TILE_STAGE_SPEF))) \
		STAGE_SDC=$(abspath $(GRADE_TILE_STAGE_SDC)) STAGE_LIBS= STAGE_TABLE=$(CURDIR)/flow/grade1200/tile_stages.txt \
		STAGE_OUT=$(abspath $(GRADE_TILE_STAGE_OUT)) $(grade_tile_make) tile-stage-run

grade-top-stages: | $(grade_tree)/Makefile
	mkdir -p $(dir $(abspath $(GRADE_TOP_STAGE_OUT)))
	STAGE_PROPAGATED=$(GRADE_STAGE_PROPAGATED) STAGE_DB=$(abspath $(GRADE_TOP_STAGE_DB)) STAGE_SPEF=$(if $(GRADE_TOP_STAGE_SPEF),$(abspath $(GRADE_TOP_STAGE_SPEF))) \
		STAGE_SDC=$(abspath $(GRADE_TOP_STAGE_SDC)) STAGE_LIBS= STAGE_TABLE=$(CURDIR)/flow/grade1200/top_stages.txt \
		STAGE_OUT=$(abspath $(GRADE_TOP_STAGE_OUT)) $(grade_top_make) top-stage-run

.PHONY: grade-top-tile-views

# the grade tile's abstract and timing models from its placed database, for a top placed before the tile is routed
GRADE_TILE_DB ?= $(GRADE_TILE_WORK)/results/3_place.odb
GRADE_TILE_VIEWS_OUT ?= $(GRADE_BUILD)/tile_views

grade-top-tile-views: | $(grade_tree)/Makefile
	$(grade_top_make) top-tile-views TILE_DB=$(abspath $(GRADE_TILE_DB)) \
		TILE_VIEWS_OUT=$(abspath $(GRADE_TILE_VIEWS_OUT)) \
		TILE_SDC_FILES="constraints/tse_tile.sdc constraints/tse_tile_1200.sdc"

.PHONY: grade-tile-monitor grade-four-state

# the tile macro access and tile reset rules on every bench entry of the grade and on bist_end_reset, in its tree
GRADE_TILE_MONITOR_WORK ?= $(GRADE_BUILD)/tile_monitor

grade-tile-monitor: | $(grade_tree)/Makefile
	$(MAKE) --no-print-directory -C $(grade_tree) tile-monitor TILE_MONITOR_WORK=$(abspath $(GRADE_TILE_MONITOR_WORK)) \
		TILE_MONITOR_DESIGNS="tse_top_1200 tse_tile_1200"

# the four-state reset simulation of the grade's RTL
grade-four-state: | $(grade_tree)/Makefile
	$(MAKE) --no-print-directory -C $(grade_tree) four-state SIM_WORK=$(abspath $(GRADE_BUILD))/sim FOUR_STATE_DESIGN=tse_top_1200

.PHONY: grade-rtl-check grade-rtl-check-cases

# the grade's tse_top is the tree's with the eight-stage core reset synchronizer, and differs from it nowhere else
grade_sync_lines = -e "u_core_reset_sync (" -e "the core's own copy takes"
GRADE_TOP_RTL ?= rtl/grade1200/tse_top.sv

grade-rtl-check: | $(grade_tree)/Makefile
	grep -q "tse_reset_sync #(.STAGES(8)) u_core_reset_sync (" $(GRADE_TOP_RTL)
	diff <(grep -v -F $(grade_sync_lines) $(grade_tree)/rtl/tse_top.sv) <(grep -v -F $(grade_sync_lines) $(GRADE_TOP_RTL))
	@echo "grade rtl: $(GRADE_TOP_RTL) is the tree's tse_top with the eight-stage core reset synchronizer"

# the check fails on the tree's tse_top with eight stages and its first continuous assignment left out
grade-rtl-check-cases: | $(grade_tree)/Makefile
	mkdir -p $(GRADE_BUILD)/rtl_cases
	sed -e 's/#(.STAGES(7)) u_core_reset_sync/#(.STAGES(8)) u_core_reset_sync/' -e '0,/^  assign /{/^  assign /d}' \
		rtl/tse_top.sv > $(GRADE_BUILD)/rtl_cases/tse_top_assign_left_out.sv
	! $(MAKE) --no-print-directory grade-rtl-check GRADE_TOP_RTL=$(GRADE_BUILD)/rtl_cases/tse_top_assign_left_out.sv

.PHONY: grade-tile-final grade-tile-views grade-tile-signoff grade-top-signoff

grade_tile_sdc_files = TILE_SDC_FILES="constraints/tse_tile.sdc constraints/tse_tile_1200.sdc"

grade-tile-final: | $(grade_tree)/Makefile
	$(grade_tile_make) tile-final

grade-tile-views: | $(grade_tree)/Makefile
	$(grade_tile_make) tile-views $(grade_tile_sdc_files)

grade-tile-signoff:
	signoff run signoff/tse_tile_1200.toml $(SIGNOFF_ARGS)

grade-top-signoff:
	signoff run signoff/tse_top_1200.toml $(SIGNOFF_ARGS)

.PHONY: grade-top-cts grade-top-grt grade-top-route grade-top-eco grade-top-eco-slews grade-top-eco-swaps
.PHONY: grade-top-eco-hold grade-top-final grade-top-views

# the top's later stages on the grade tile's views and layout, each from the saved database of the stage before
grade_top_stage_make = $(grade_top_make) TILE_GDS=$(abspath $(GRADE_TILE_VIEWS))/tse_tile.gds

grade-top-cts grade-top-grt grade-top-route grade-top-eco grade-top-eco-slews grade-top-eco-swaps grade-top-eco-hold \
grade-top-final: grade-top-%: | $(grade_tree)/Makefile
	$(grade_top_stage_make) top-$*

grade-top-views: | $(grade_tree)/Makefile
	$(grade_top_stage_make) top-views TOP_SDC_FILES="constraints/tse_top.sdc constraints/tse_top_1200.sdc"

.PHONY: grade-views grade-checks grade-checks-cases grade-ir-maps grade-signoff

# hand-off views of both grade levels: GDS, LEF, Liberty a corner (the tile's at 0.833 ns), netlist, SPEF and SDC
grade-views: grade-tile-views grade-top-views

# the project's own checks on the grade's final databases and netlists, under the grade's constraints: every one runs,
# and the target fails if any did
GRADE_CHECKS_OUT ?= $(GRADE_BUILD)/checks
grade_tile_results = $(GRADE_TILE_WORK)/results
grade_top_results = $(GRADE_TOP_BUILD)/results
grade_check_vars = CHECK_TILE_ODB=$(grade_tile_results)/6_final.odb CHECK_TOP_ODB=$(grade_top_results)/6_final.odb \
	CHECKS_OUT=$(GRADE_CHECKS_OUT) TOP_BUILD=$(GRADE_TOP_BUILD) FLAT_SDC=constraints/tse_top_1200.sdc \
	FLAT_TOP_NETLIST=$(grade_top_results)/6_final.v FLAT_TOP_SPEF=$(grade_top_results)/6_final.spef \
	FLAT_TILE_NETLIST=$(grade_tile_results)/6_final.v FLAT_TILE_SPEF=$(grade_tile_results)/6_final.spef \
	SCAN_TILE_NETLIST=$(grade_tile_results)/6_final.v SCAN_TOP_NETLIST=$(grade_top_results)/6_final.v \
	SCAN_TILE_SDC=constraints/tse_tile_1200.sdc SCAN_TOP_SDC=constraints/tse_top_1200.sdc \
	SIM_WORK=$(GRADE_BUILD)/sim_checks BIST_TOP_NETLIST=$(grade_top_results)/6_final.v \
	BIST_TILE_NETLIST=$(grade_tile_results)/6_final.v BIST_WORK=$(GRADE_BUILD)/bist BIST_HEADING="The 1.2 GHz grade" \
	TILE_PINS_LOG=$(GRADE_TOP_BUILD)/logs/5_7_eco_swaps_find.log

grade-checks:
	@failed=""; \
	for target in utilization-check channel-check slvt-check flat-timing spare-check tile-pins-check \
		scan-shift-tile scan-shift-top bist-netlist; do \
		$(MAKE) --no-print-directory $$target $(grade_check_vars) || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory grade-four-state || failed="$$failed four-state"; \
	if [ -n "$$failed" ]; then echo "grade checks failed:$$failed"; exit 1; fi; \
	echo "grade checks passed"

# the checks with a failing case of their own, on the grade's databases
grade-checks-cases:
	$(MAKE) --no-print-directory spare-check-cases tile-pins-check-cases $(grade_check_vars) \
		SPARE_TILE_ODB=$(grade_tile_results)/6_final.odb
	$(MAKE) --no-print-directory scan-shift-faults $(grade_check_vars)

# pictures of both rails' static IR drop at both grade levels from their last sign-off runs, into runs/grade1200
grade-ir-maps:
	mkdir -p runs/grade1200
	$(MAKE) --no-print-directory ir-maps $(grade_check_vars) IR_MAPS=runs/grade1200 \
		IR_TILE=build/signoff/tse_tile_1200/ir IR_TOP=build/signoff/tse_top_1200/ir

# the grade from a clean checkout: its tree, both levels to GDS and hand-off views, the top on the grade tile's
# views and layout, then the sign-off command on both grade configurations and the project checks on the grade.
# every step runs, and the target fails if any did. SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
grade-signoff:
	$(MAKE) --no-print-directory grade-tree
	$(MAKE) --no-print-directory grade-tile-place grade-tile-final grade-tile-views
	$(MAKE) --no-print-directory grade-top-place grade-top-cts grade-top-grt grade-top-route grade-top-eco \
		grade-top-eco-slews grade-top-eco-swaps grade-top-eco-hold grade-top-final grade-top-views
	@failed=""; \
	for target in grade-tile-signoff grade-top-signoff grade-checks; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make grade-signoff: failed:$$failed"; exit 1; fi

.PHONY: grade-bist-doc

# the grade's netlist BIST table after the 1.1 GHz part's in doc/bist_results.rst, in place of any earlier one, with
# one blank line between them
grade-bist-doc:
	test -s $(GRADE_BUILD)/bist/netlist/bist_results.rst
	sed '/^The 1.2 GHz grade$$/,$$d' doc/bist_results.rst > $(GRADE_BUILD)/bist/bist_results_base.rst
	cat $(GRADE_BUILD)/bist/bist_results_base.rst $(GRADE_BUILD)/bist/netlist/bist_results.rst | cat -s > doc/bist_results.rst

.PHONY: grade-pictures

# the routed pictures of both grade levels, as the 1.1 GHz part's flow draws them, into runs/grade1200
grade-pictures:
	mkdir -p runs/grade1200
	cp $(GRADE_TILE_WORK)/reports/tse_tile_route.png runs/grade1200/tse_tile_route.png
	$(grade_top_stage_make) top-route-image TOP_ROUTE_PICTURE=$(CURDIR)/runs/grade1200/tse_top_route.png
