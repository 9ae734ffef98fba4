FLOW_HOME ?= /opt/orfs/flow
TOP_CONFIG ?= $(CURDIR)/flow/tse_top/config.mk
# the constraints that the views and reports read; a speed grade reads its own, which source these
TOP_SDC_FILES ?= constraints/tse_top.sdc
top_sdc = $(CURDIR)/$(lastword $(TOP_SDC_FILES))
TILE_SDC_FILES ?= constraints/tse_tile.sdc
TOP_BUILD ?= build/tse_top
top_build = $(abspath $(TOP_BUILD))
TOP_CORES ?= 4

# the tile's hand-off views once they exist, else the abstract that top-tile-views writes from the placed tile
TILE_VIEWS ?= $(if $(wildcard build/tse_tile/views/tse_tile.lef),build/tse_tile/views,build/flow_top/tile_views)

# the tile's layout goes into the top's GDS with its routed views, never with the placed tile's abstract
TILE_GDS ?= $(if $(wildcard build/tse_tile/views/tse_tile.lef),$(abspath $(wildcard build/tse_tile/views/tse_tile.gds)))

# DFFHQx4 has no scan twin; the platform resets DONT_USE_CELLS, so it goes on the command line
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) TOP_BUILD=$(top_build) \
	WORK_HOME=$(top_build) RESULTS_DIR=$(top_build)/results LOG_DIR=$(top_build)/logs \
	REPORTS_DIR=$(top_build)/reports OBJECTS_DIR=$(top_build)/objects \
	TILE_VIEWS=$(abspath $(TILE_VIEWS)) TILE_GDS=$(TILE_GDS) NUM_CORES=$(TOP_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)" TMPDIR=/tmp

.PHONY: top-synth top-floorplan top-place top-power-sources top-report top-image top-early top-tile-views
.PHONY: top-cts top-grt top-route top-eco top-eco-slews top-eco-swaps top-eco-hold top-final top-final-report top-route-image top-signoff top-views top-queue-path top-size top-hold-classes top-htree-swaps top-eco-hold-check

# the tile's abstract as the top's router reads it
top_tile_lef = $(top_build)/tile/tse_tile.lef
$(top_tile_lef): $(TILE_VIEWS)/tse_tile.lef flow/tse_top/tile_abstract.py
	mkdir -p $(@D)
	python3 flow/tse_top/tile_abstract.py $< $@

top-synth: $(top_tile_lef)
	$(TOP_MAKE) synth
	cp -p $(top_build)/results/1_2_yosys.v $(top_build)/results/1_synth.v

# die, tile and memory places, pins and grid figures, written from the synthesized netlist
top_plan = $(top_build)/floorplan/macros.tcl
$(top_plan): $(top_build)/results/1_synth.odb $(wildcard flow/floorplan/top_*.py) flow/tse_tile/config.mk
	mkdir -p $(@D)
	TOP_BUILD=$(top_build) openroad -python -exit flow/floorplan/top_floorplan.py
	TOP_BUILD=$(top_build) openroad -python -exit flow/floorplan/top_pins.py

top-floorplan: top-synth $(top_plan)
	$(TOP_MAKE) floorplan

top-place: top-floorplan
	$(TOP_MAKE) place

# sign-off feed points of both levels, read off the floorplanned top, for the [power] tables of signoff/tse_top.common.toml
# and signoff/tse_tile.common.toml; the target fails when the committed tables differ
top-power-sources:
	TOP_BUILD=$(top_build) openroad -python -no_splash -exit flow/tse_top/bump_sources.py \
		$(top_build)/results/2_floorplan.odb > $(top_build)/reports/top_sources.toml
	openroad -python -no_splash -exit flow/tse_top/tile_sources.py \
		$(top_build)/results/2_floorplan.odb > $(top_build)/reports/tile_sources.toml
	python3 scripts/power_sources.py signoff/tse_top.common.toml $(top_build)/reports/top_sources.toml
	python3 scripts/power_sources.py signoff/tse_tile.common.toml $(top_build)/reports/tile_sources.toml

# later stages start from the saved database of the stage before, so each restarts alone
top-cts:
	$(TOP_MAKE) cts

top-grt:
	$(TOP_MAKE) grt

top-route:
	$(TOP_MAKE) route

top-final:
	$(TOP_MAKE) finish
	$(MAKE) --no-print-directory top-final-report top-route-image

# figures of the routed top with extracted parasitics, one session a mode
top-final-report:
	for mode in func shift; do \
		SIGNOFF_MODE=$$mode $(TOP_MAKE) TOP_REPORT=$(top_build)/reports/final_$$mode.txt \
			RUN_SCRIPT=$(CURDIR)/flow/tse_top/final_report.tcl RUN_LOG_NAME_STEM=6_report_$$mode run || exit 1; \
	done

TOP_ROUTE_PICTURE ?= runs/tse_top_route.png

top-route-image:
	IMAGE_DB=$(top_build)/results/6_final.odb IMAGE=$(top_build)/reports/tse_top_route_full.png IMAGE_RESOLUTION=0.25 \
		IMAGE_MARKS=$(top_build)/reports/tse_top_spares.txt QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/common/route_image.tcl
	convert $(top_build)/reports/tse_top_route_full.png -fill none -stroke white -strokewidth 3 \
		-draw "$$(cat $(top_build)/reports/tse_top_spares.txt)" -resize 900x900 -colors 64 PNG8:$(TOP_ROUTE_PICTURE)

top-signoff:
	signoff run signoff/tse_top.toml $(SIGNOFF_ARGS)

top-report:
	SIGNOFF_MODE=func $(TOP_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/tse_top/report.tcl RUN_LOG_NAME_STEM=3_report

top-image:
	TOP_BUILD=$(top_build) TOP_IMAGE=$(CURDIR)/runs/tse_top_place.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/tse_top/image.tcl

top-early:
	signoff run signoff/tse_top.toml --early $(top_build)/results/3_place.odb --out build/flow_top/early

# the tile's abstract and one timing model a corner, from its placed database
TILE_DB ?= build/tse_tile/results/3_place.odb
TILE_VIEWS_OUT ?= build/flow_top/tile_views

top-tile-views:
	mkdir -p $(TILE_VIEWS_OUT)
	for view in slow:ss typical:tt fast:ff; do \
		TILE_VIEW_CORNER=$${view%:*} TILE_VIEW_SUFFIX=$${view#*:} TILE_VIEW_DB=$(abspath $(TILE_DB)) \
		TILE_VIEW_SDC=$(CURDIR)/$(lastword $(TILE_SDC_FILES)) TILE_VIEW_DIR=$(abspath $(TILE_VIEWS_OUT)) \
		$(TOP_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/tse_top/tile_views.tcl RUN_LOG_NAME_STEM=tile_views_$${view#*:} \
		|| exit 1; \
	done

# the routed top's last repair: slews on the routed parasitics and bare ports, as a stage of its own that replaces
# the routed database before the final step
top-eco:
	$(TOP_MAKE) RUN_SCRIPT=$(CURDIR)/flow/tse_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	cp $(top_build)/results/5_4_eco.odb $(top_build)/results/5_route.odb

# hand-off views: the abstract, one timing model a corner, netlist, parasitics, layout and constraints
top_views := $(top_build)/views

top-views:
	mkdir -p $(top_views)
	for view in slow:ss typical:tt fast:ff; do \
		TOP_VIEW_CORNER=$${view%:*} TOP_VIEW_SUFFIX=$${view#*:} TOP_VIEW_DIR=$(top_views) \
		$(TOP_MAKE) RUN_SCRIPT=$(CURDIR)/flow/tse_top/views.tcl RUN_LOG_NAME_STEM=7_views_$${view#*:} run || exit 1; \
	done
	cp $(top_build)/results/6_final.v $(top_views)/tse_top.v
	cp $(top_build)/results/6_final.gds $(top_views)/tse_top.gds
	cp $(TOP_SDC_FILES) $(top_views)/
	# the kit's extraction rules have one corner, so every corner's SPEF is the same extraction
	for corner in ss tt ff; do cp $(top_build)/results/6_final.spef $(top_views)/tse_top_$$corner.spef; done
	for mode in func shift; do \
		VIEW_DB=$(top_build)/results/6_final.odb VIEW_SDC=$(top_sdc) VIEW_MODE=$$mode \
		VIEW_SPEF=$(top_build)/results/6_final.spef VIEW_OUT=$(top_views)/tse_top_$$mode.sdc \
		VIEW_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(abspath $(TILE_VIEWS))/tse_tile_ss.lib" \
		$(TOP_MAKE) RUN_SCRIPT=$(CURDIR)/flow/common/write_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_$$mode run || exit 1; \
	done

# wire and worst slack at SS of the output queue's read data, which crosses the spine to the west
# cells of the top's own logic per unit, at synthesis and routed, and over all levels with the routed tile
top-size:
	for db in $(top_build)/results/1_synth.odb $(top_build)/results/6_final.odb $(tile_results)/6_final.odb; do \
		UNIT_CELLS_DB=$$db UNIT_CELLS_OUT=$(top_build)/reports/cells_$$(basename $$(dirname $$(dirname $$db)))_$$(basename $$db .odb).tsv \
			openroad -exit -no_init scripts/unit_cells.tcl > /dev/null || exit 1; \
	done
	python3 scripts/unit_cells.py $(top_build)/reports/cells_tse_top_1_synth.tsv $(top_build)/reports/cells_tse_top_6_final.tsv \
		$(top_build)/reports/cells_tse_tile_6_final.tsv | tee $(top_build)/reports/unit_cells.rst

top-queue-path:
	$(TOP_MAKE) QUEUE_NETS=$(top_build)/reports/queue_nets.txt RUN_SCRIPT=$(CURDIR)/scripts/queue_path.tcl \
		RUN_LOG_NAME_STEM=6_queue_path run
	openroad -python -exit scripts/queue_length.py $(top_build)/results/6_final.odb $(top_build)/reports/queue_nets.txt

# the last hold misses: endpoints under the margin on the extracted wires, found in a session of their own, get a
# buffer ahead of them, and only the nets that the buffers split are routed again, every other wire held as it was
TOP_ECO_ROUTE_CORES ?= 0-3
top_hold_route = $(top_build)/eco_hold_route
top_hold_buffer = $(shell awk '$$2 == "TOP_ECO_HOLD_BUFFER" {print $$4}' flow/tse_top/config.mk)

top-eco-hold:
	$(TOP_MAKE) TOP_ECO_PINS=$(top_build)/reports/eco_hold_pins.txt RUN_SCRIPT=$(CURDIR)/flow/tse_top/eco_hold_find.tcl \
		RUN_LOG_NAME_STEM=5_6_eco_hold_find run
	if [ -s $(top_build)/reports/eco_hold_pins.txt ]; then \
		openroad -python -no_splash -exit flow/tse_top/eco_hold_sites.py $(top_build)/results/5_route.odb \
			$(top_build)/reports/eco_hold_pins.txt $(top_hold_buffer) $(top_build)/reports/eco_hold_sites.txt && \
		$(TOP_MAKE) TOP_ECO_PINS=$(top_build)/reports/eco_hold_pins.txt RUN_SCRIPT=$(CURDIR)/flow/tse_top/eco_hold.tcl \
			TOP_ECO_HOLD_SITES=$(top_build)/reports/eco_hold_sites.txt RUN_LOG_NAME_STEM=5_6_eco_hold run && \
		openroad -python -no_splash -exit eco/route/changed_nets.py $(top_build)/results/5_route.odb \
			$(top_build)/results/5_6_hold_patched.odb $(top_build)/results/5_6_hold_nets.tsv && \
		ROUTE_CORES=$(TOP_ECO_ROUTE_CORES) ROUTE_NEW_CELLS=$(top_build)/results/5_6_hold_cells.txt ROUTE_RELEASE_NEIGHBOURS=1 \
			ROUTE_RULE_KEEPOUT=1 \
			bash eco/route/route.sh $(top_build)/results/5_route.odb $(top_build)/results/5_6_hold_patched.odb \
			$(top_build)/results/5_6_hold_patched.def $(top_build)/results/5_6_hold_nets.tsv $(top_tile_lef) \
			$(top_hold_route) whole && \
		cp $(top_hold_route)/6_1_fill.odb $(top_build)/results/5_6_hold.odb && \
		cp $(top_build)/results/5_6_hold.odb $(top_build)/results/5_route.odb; \
	fi

# the tile clock pins, the SRAM clock taps, the last setup misses and hold under the hold ECO's margin:
# threshold-voltage swaps chosen on the extracted wires at both corners, in a session of their own, then applied to
# the routed database, whose wires they leave as they are
top-eco-swaps:
	$(TOP_MAKE) TOP_ECO_SWAPS=$(top_build)/reports/eco_swaps.txt RUN_SCRIPT=$(CURDIR)/flow/tse_top/eco_swaps_find.tcl \
		RUN_LOG_NAME_STEM=5_7_eco_swaps_find run
	$(TOP_MAKE) TOP_ECO_SWAPS=$(top_build)/reports/eco_swaps.txt RUN_SCRIPT=$(CURDIR)/flow/tse_top/eco_swaps.tcl \
		RUN_LOG_NAME_STEM=5_7_eco_swaps run
	cp $(top_build)/results/5_7_swaps.odb $(top_build)/results/5_route.odb

# the last slews: nets over the limit on the extracted wires, found in a session of their own, are split by a buffer
top-eco-slews:
	$(TOP_MAKE) TOP_ECO_NETS=$(top_build)/reports/eco_slew_nets.txt RUN_SCRIPT=$(CURDIR)/flow/tse_top/eco_slews.tcl \
		RUN_LOG_NAME_STEM=5_5_eco_slews run
	if [ -s $(top_build)/reports/eco_slew_nets.txt ]; then \
		$(TOP_MAKE) TOP_ECO_NETS=$(top_build)/reports/eco_slew_nets.txt RUN_SCRIPT=$(CURDIR)/flow/tse_top/eco_split.tcl \
			RUN_LOG_NAME_STEM=5_5_eco_split run && \
		cp $(top_build)/results/5_5_split.odb $(top_build)/results/5_route.odb; \
	fi

# the routed top's hold buffers by the path that each repairs, and the hold slack of its endpoints at FF in each
# mode, on the extracted wires and on the placement estimates that the flow repairs on, and in func on the global
# route's estimate of the globally routed top: five sessions side by side
HOLD_DB ?= $(top_build)/results/6_final.odb
HOLD_SPEF ?= $(top_build)/results/6_final.spef
HOLD_SLACK_LIMIT ?= 80

top-hold-classes:
	mkdir -p $(top_build)/reports/hold
	for mode in func shift; do \
		for wires in extracted estimated; do \
			SIGNOFF_MODE=$$mode $(TOP_MAKE) CORNERS=fast HOLD_DB=$(HOLD_DB) HOLD_SDC=$(top_sdc) \
				HOLD_SPEF=$$([ $$wires = extracted ] && echo $(HOLD_SPEF)) HOLD_SLACK_LIMIT=$(HOLD_SLACK_LIMIT) \
				HOLD_OUT=$(top_build)/reports/hold/$${mode}_$$wires.tsv RUN_SCRIPT=$(CURDIR)/scripts/hold_classes.tcl \
				RUN_LOG_NAME_STEM=6_hold_$${mode}_$$wires run > /dev/null & \
		done; \
	done; \
	SIGNOFF_MODE=func $(TOP_MAKE) CORNERS=fast HOLD_DB=$(top_build)/results/5_1_grt.odb \
		HOLD_SDC=$(top_sdc) HOLD_SPEF= HOLD_GUIDES=$(top_build)/results/route.guide \
		HOLD_SLACK_LIMIT=$(HOLD_SLACK_LIMIT) HOLD_OUT=$(top_build)/reports/hold/func_global_route.tsv \
		RUN_SCRIPT=$(CURDIR)/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=6_hold_func_global_route run > /dev/null & \
	wait
	python3 scripts/hold_classes.py --global-route $(top_build)/reports/hold | tee $(top_build)/reports/hold_classes.rst

# the tile clock pins' error on the routed, extracted top as built and with the H's feed repeater swapped and
# buffers put ahead of the register tree, in one session that writes nothing
HTREE_REPEATER ?= BUFx2_ASAP7_75t_R
HTREE_REGISTER_DELAYS ?= BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R

top-htree-swaps:
	$(TOP_MAKE) HTREE_REPEATER=$(HTREE_REPEATER) HTREE_REGISTER_DELAYS="$(HTREE_REGISTER_DELAYS)" \
		RUN_SCRIPT=$(CURDIR)/scripts/htree_swaps.tcl RUN_LOG_NAME_STEM=6_htree_swaps run > $(top_build)/reports/htree_swaps.log
	grep -E '^(as routed|feed|and) ' $(top_build)/reports/htree_swaps.log

# hold at FF of every endpoint, in both modes, on a database before the hold ECO and on the top as built, and the
# comparison: the buffered endpoints rise, and no endpoint outside the fan-out of the buffered nets moves by more
# than HOLD_CHECK_LIMIT ps
HOLD_BEFORE_DB ?= $(top_build)/results/5_7_swaps.odb
HOLD_BEFORE_SPEF ?= $(top_build)/results/5_6_eco.spef
HOLD_CHECK_LIMIT ?= 0.5

top-eco-hold-check:
	rm -rf $(top_build)/reports/hold_check
	mkdir -p $(top_build)/reports/hold_check
	pids=""; \
	for mode in func shift; do \
		for side in before after; do \
			SIGNOFF_MODE=$$mode $(TOP_MAKE) CORNERS=fast HOLD_SDC=$(top_sdc) \
				HOLD_DB=$$([ $$side = before ] && echo $(HOLD_BEFORE_DB) || echo $(top_build)/results/6_final.odb) \
				HOLD_SPEF=$$([ $$side = before ] && echo $(HOLD_BEFORE_SPEF) || echo $(top_build)/results/6_final.spef) \
				HOLD_NETS=$$([ $$side = after ] && echo $(top_build)/results/5_6_hold_nets.tsv) \
				HOLD_FANOUT=$(top_build)/reports/hold_check/$${mode}_fanout.txt \
				HOLD_OUT=$(top_build)/reports/hold_check/$${mode}_$$side.txt RUN_SCRIPT=$(CURDIR)/scripts/endpoint_hold.tcl \
				RUN_LOG_NAME_STEM=6_hold_check_$${mode}_$$side run > /dev/null & \
			pids="$$pids $$!"; \
		done; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	exit $$failed
	failed=0; \
	for mode in func shift; do \
		echo "$$mode:"; \
		python3 scripts/hold_compare.py $(top_build)/reports/hold_check/$${mode}_before.txt \
			$(top_build)/reports/hold_check/$${mode}_after.txt --buffered $(top_build)/reports/eco_hold_pins.txt \
			--fanout $(top_build)/reports/hold_check/$${mode}_fanout.txt \
			--limit $(HOLD_CHECK_LIMIT) || failed=1; \
	done; \
	exit $$failed

# scripts/stage_paths.tcl in the top's flow setting, with the STAGE_* variables from the caller
.PHONY: top-stage-run
top-stage-run:
	$(TOP_MAKE) RUN_SCRIPT=$(CURDIR)/scripts/stage_paths.tcl RUN_LOG_NAME_STEM=stages run
