FLOW_HOME ?= /opt/orfs/flow
TILE_WORK ?= build/tse_tile
TILE_CORES ?= 4
TILE_RTL_DIR ?= $(CURDIR)
TILE_CONFIG ?= $(CURDIR)/flow/tse_tile/config.mk
# the constraints that the views and reports read; a speed grade reads its own, which source these
TILE_SDC_FILES ?= constraints/tse_tile.sdc
tile_sdc = $(CURDIR)/$(lastword $(TILE_SDC_FILES))
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# from the clock tree on, hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the platform's *xp*
# pattern bars with the fractional-drive gates: one HB4xp67 holds a path as long as two to three BUFx2
TILE_REPAIR_DONT_USE = *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* FILLERxp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* \
	MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1I*xp*_ASAP7* OAI*xp*_ASAP7* XNOR*xp*_ASAP7* XOR*xp*_ASAP7* \
	ICG* DFFHQx4*

tile_work := $(abspath $(TILE_WORK))
tile_results := $(tile_work)/results

# the platform sets DONT_USE_CELLS itself, so only the command line can add DFFHQx4, which has no scan twin. SDF
# cells stay usable so that repair can size the scan flip-flops after the swap.
TILE_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TILE_CONFIG) \
	WORK_HOME=$(tile_work) \
	RESULTS_DIR=$(tile_results) \
	LOG_DIR=$(tile_work)/logs \
	OBJECTS_DIR=$(tile_work)/objects \
	REPORTS_DIR=$(tile_work)/reports \
	NUM_CORES=$(TILE_CORES) \
	TILE_RTL_DIR=$(TILE_RTL_DIR) \
	'DONT_USE_CELLS=$(TILE_DONT_USE)'

.PHONY: tile-synth tile-floorplan tile-place tile-report tile-check tile-image tile-early tile-clean
.PHONY: tile-cts tile-route tile-final tile-final-report tile-route-image tile-views tile-signoff tile-hold-classes

tile-synth:
	$(TILE_ORFS) synth
	cp -p $(tile_results)/1_2_yosys.v $(tile_results)/1_synth.v

tile-floorplan: tile-synth
	$(TILE_ORFS) floorplan

tile-place: tile-floorplan
	$(TILE_ORFS) place
	$(MAKE) --no-print-directory tile-report tile-image tile-check

tile-report:
	$(TILE_ORFS) TILE_REPORT=$(tile_work)/reports/place_figures.txt \
		RUN_SCRIPT=$(CURDIR)/flow/tse_tile/report.tcl RUN_LOG_NAME_STEM=3_report run

tile-check:
	openroad -python -exit scripts/check_floorplan.py -- \
		--odb $(tile_results)/3_place.odb --config flow/tse_tile/config.mk

tile-image:
	openroad -python -exit flow/common/layout_image.py -- \
		--odb $(tile_results)/3_place.odb --png $(tile_work)/reports/tse_tile_place.png

tile-early:
	signoff run signoff/tse_tile.toml --early $(tile_results)/3_place.odb --out $(tile_work)/early

# later stages start from the saved database of the stage before, so each restarts alone
tile-cts: tile-synth
	$(TILE_ORFS) 'DONT_USE_CELLS=$(TILE_REPAIR_DONT_USE)' cts

tile-route: tile-synth
	$(TILE_ORFS) 'DONT_USE_CELLS=$(TILE_REPAIR_DONT_USE)' route

tile-final: tile-synth
	$(TILE_ORFS) 'DONT_USE_CELLS=$(TILE_REPAIR_DONT_USE)' finish
	$(MAKE) --no-print-directory tile-final-report tile-route-image

# figures of the routed tile with extracted parasitics, one session a mode
tile-final-report:
	for mode in func shift; do \
		TILE_MODE=$$mode $(TILE_ORFS) TILE_REPORT=$(tile_work)/reports/final_$$mode.txt \
			RUN_SCRIPT=$(CURDIR)/flow/tse_tile/final_report.tcl RUN_LOG_NAME_STEM=6_report_$$mode run || exit 1; \
	done

tile-route-image:
	IMAGE_DB=$(tile_results)/6_final.odb IMAGE=$(tile_work)/reports/tse_tile_route_full.png IMAGE_RESOLUTION=0.15 \
		IMAGE_MARKS=$(tile_work)/reports/tse_tile_spares.txt QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/common/route_image.tcl
	convert $(tile_work)/reports/tse_tile_route_full.png -fill none -stroke white -strokewidth 3 \
		-draw "$$(cat $(tile_work)/reports/tse_tile_spares.txt)" -colors 64 PNG8:$(tile_work)/reports/tse_tile_route.png

# hand-off views: the abstract, one timing model a corner in sessions side by side, netlist, parasitics, layout and
# constraints
tile_views := $(tile_work)/views

tile-views:
	mkdir -p $(tile_views)
	pids=""; \
	for view in slow:ss typical:tt fast:ff; do \
		TILE_VIEW_CORNER=$${view%:*} TILE_VIEW_SUFFIX=$${view#*:} TILE_VIEW_DIR=$(tile_views) \
		$(TILE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/tse_tile/views.tcl RUN_LOG_NAME_STEM=7_views_$${view#*:} run & \
		pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	exit $$failed
	cp $(tile_results)/6_final.v $(tile_views)/tse_tile.v
	cp $(tile_results)/6_final.spef $(tile_views)/tse_tile.spef
	cp $(tile_results)/6_final.gds $(tile_views)/tse_tile.gds
	cp $(TILE_SDC_FILES) $(tile_views)/
	# the kit's extraction rules have one corner, so every corner's SPEF is the same extraction
	for corner in ss tt ff; do cp $(tile_results)/6_final.spef $(tile_views)/tse_tile_$$corner.spef; done
	for mode in func shift; do \
		VIEW_DB=$(tile_results)/6_final.odb VIEW_SDC=$(tile_sdc) VIEW_MODE=$$mode \
		VIEW_SPEF=$(tile_results)/6_final.spef VIEW_OUT=$(tile_views)/tse_tile_$$mode.sdc \
		VIEW_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib" \
		$(TILE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/common/write_sdc.tcl RUN_LOG_NAME_STEM=7_sdc_$$mode run || exit 1; \
	done

tile-signoff:
	signoff run signoff/tse_tile.toml $(SIGNOFF_ARGS)

tile-clean:
	rm -rf $(tile_work)

# the routed tile's hold buffers by the path that each repairs, and the hold slack of its endpoints at FF in each
# mode, on the extracted wires and on the placement estimates that the flow repairs on: four sessions side by side
tile-hold-classes:
	mkdir -p $(tile_work)/reports/hold
	for mode in func shift; do \
		for wires in extracted estimated; do \
			SIGNOFF_MODE=$$mode TILE_MODE=$$mode $(TILE_ORFS) CORNERS=fast HOLD_DB=$(tile_results)/6_final.odb \
				HOLD_SDC=$(tile_sdc) \
				HOLD_SPEF=$$([ $$wires = extracted ] && echo $(tile_results)/6_final.spef) HOLD_SLACK_LIMIT=80 \
				HOLD_OUT=$(tile_work)/reports/hold/$${mode}_$$wires.tsv RUN_SCRIPT=$(CURDIR)/scripts/hold_classes.tcl \
				RUN_LOG_NAME_STEM=6_hold_$${mode}_$$wires run > /dev/null & \
		done; \
	done; \
	wait
	python3 scripts/hold_classes.py $(tile_work)/reports/hold | tee $(tile_work)/reports/hold_classes.rst

# scripts/stage_paths.tcl in the tile's flow setting, with the STAGE_* variables from the caller
.PHONY: tile-stage-run
tile-stage-run:
	$(TILE_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/stage_paths.tcl RUN_LOG_NAME_STEM=stages run
