CHECK_TILE_ODB ?= build/tse_tile/results/6_final.odb
CHECK_TOP_ODB ?= build/tse_top/results/6_final.odb
CHECKS_OUT ?= build/checks

FLAT_TOP_NETLIST ?= build/tse_top/results/6_final.v
FLAT_TOP_SPEF ?= build/tse_top/results/6_final.spef
FLAT_TILE_NETLIST ?= build/tse_tile/results/6_final.v
FLAT_TILE_SPEF ?= build/tse_tile/results/6_final.spef
FLAT_SDC ?= constraints/tse_top.sdc
TILE_PINS_LOG ?= build/tse_top/logs/5_7_eco_swaps_find.log

.PHONY: checks utilization-check channel-check slvt-check flat-timing check-cases spare-check spare-check-cases
.PHONY: tile-pins-check tile-pins-check-cases

checks: utilization-check channel-check slvt-check flat-timing spare-check tile-pins-check

# utilization both ways with the rest of the tile's floorplan and scan targets, on the routed tile
utilization-check:
	openroad -python -exit scripts/check_floorplan.py -- --odb $(CHECK_TILE_ODB) --config flow/tse_tile/config.mk \
		--stage route

channel-check:
	openroad -python -exit scripts/check_top_floorplan.py -- --top $(CHECK_TOP_ODB)

slvt-check:
	@failed=0; \
	for odb in $(CHECK_TILE_ODB) $(CHECK_TOP_ODB); do \
		openroad -python -exit scripts/slvt_share.py -- --odb $$odb || failed=1; \
	done; \
	exit $$failed

# each level's spare cells by type and island against the plan's tables; another stage's database can be given, as in
# SPARE_TOP_ODB=build/tse_top/results/4_cts.odb SPARE_LEVELS=top
SPARE_TILE_ODB ?= $(CHECK_TILE_ODB)
SPARE_TOP_ODB ?= $(CHECK_TOP_ODB)
SPARE_LEVELS ?= tile top

spare-check:
	@failed=0; \
	for level in $(SPARE_LEVELS); do \
		odb=$$([ $$level = tile ] && echo $(SPARE_TILE_ODB) || echo $(SPARE_TOP_ODB)); \
		openroad -python -exit scripts/spare_check.py -- --odb $$odb --level $$level || failed=1; \
	done; \
	exit $$failed

# each tile clock pin within 10 ps of its target at SS and at FF, as the routed top's swap stage last timed them
tile-pins-check:
	python3 scripts/tile_pins_check.py --log $(TILE_PINS_LOG)

# the check fails on a copy of the log with one pin 10.4 ps late at FF, and on one without the line
tile-pins-check-cases:
	mkdir -p $(CHECKS_OUT)/cases
	sed -E '/FLW-0943/s/(u_tile1 fast )[+-][0-9.]+/\1+10.4/' $(TILE_PINS_LOG) > $(CHECKS_OUT)/cases/tile_pin_late.log
	! python3 scripts/tile_pins_check.py --log $(CHECKS_OUT)/cases/tile_pin_late.log
	grep -v FLW-0943 $(TILE_PINS_LOG) > $(CHECKS_OUT)/cases/tile_pins_missing.log
	! python3 scripts/tile_pins_check.py --log $(CHECKS_OUT)/cases/tile_pins_missing.log

# both modes at both corners, each in its own session; every session runs before the verdict
flat-timing:
	@mkdir -p $(CHECKS_OUT)/flat_timing
	@failed=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			session=$(CHECKS_OUT)/flat_timing/$${mode}_$$corner; \
			scripts/flat_timing.sh --design tse_top --mode $$mode --corner $$corner --sdc $(FLAT_SDC) \
				--netlist $(FLAT_TOP_NETLIST) --netlist $(FLAT_TILE_NETLIST) \
				--spef $(FLAT_TOP_SPEF) --spef tse_tile=$(FLAT_TILE_SPEF) --out $$session >$$session.txt 2>&1 || failed=1; \
			grep -E "^HOLD AT INPUTS|held constant|^(PASS|FAIL) flat timing" $$session.txt || tail -n 1 $$session.txt; \
		done; \
	done; \
	exit $$failed

# the top's floorplan check on a top with the plan's 6 um channel, and on one with a 12 um channel and one with a
# weight macro turned by 90 degrees, which must fail
case_lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	tests/cases/tse_tile_outline.lef

$(CHECKS_OUT)/cases/%.odb: tests/cases/%.def tests/cases/tse_tile_outline.lef
	mkdir -p $(@D)
	echo "foreach lef {$(case_lefs)} { read_lef \$$lef }; read_def $<; write_db $@" > $(@D)/$*.tcl
	openroad -no_init -no_splash -exit $(@D)/$*.tcl

check-cases: $(CHECKS_OUT)/cases/top_tiles.odb $(CHECKS_OUT)/cases/top_tiles_wide_channel.odb \
		$(CHECKS_OUT)/cases/top_tiles_rotated_sram.odb
	openroad -python -exit scripts/check_top_floorplan.py -- --top $(CHECKS_OUT)/cases/top_tiles.odb
	! openroad -python -exit scripts/check_top_floorplan.py -- --top $(CHECKS_OUT)/cases/top_tiles_wide_channel.odb
	! openroad -python -exit scripts/check_top_floorplan.py -- --top $(CHECKS_OUT)/cases/top_tiles_rotated_sram.odb

# the spare check on the tile as built, which must pass, and on a copy without island 0 and on a database that does
# not exist, which must fail
spare-check-cases:
	mkdir -p $(CHECKS_OUT)/cases
	openroad -python -exit tests/cases/spare_island_removed.py -- --odb $(SPARE_TILE_ODB) --island 0 \
		--out $(CHECKS_OUT)/cases/tse_tile_spare_island_removed.odb
	openroad -python -exit scripts/spare_check.py -- --odb $(SPARE_TILE_ODB) --level tile
	! openroad -python -exit scripts/spare_check.py -- --odb $(CHECKS_OUT)/cases/tse_tile_spare_island_removed.odb \
		--level tile
	! openroad -python -exit scripts/spare_check.py -- --odb $(CHECKS_OUT)/cases/missing.odb --level tile

# pictures of each level's static IR drop from its last sign-off run, red at the level's share of the limit, with
# its tiles, SRAMs, bump pads and feed points drawn in and the run named by IR_RUN in the title
IR_MAPS ?= runs
IR_RUN ?=
IR_TILE ?= build/signoff/tse_tile/ir
IR_TOP ?= build/signoff/tse_top/ir
ir_outlines = $(CHECKS_OUT)/ir_outlines
.PHONY: ir-maps
ir-maps:
	@test -n "$(IR_RUN)" || { echo "ir-maps: IR_RUN must name the sign-off run, as in IR_RUN='run 19'"; exit 1; }
	mkdir -p $(ir_outlines)
	openroad -python -no_splash -exit scripts/ir_outlines.py -- --odb $(CHECK_TILE_ODB) --config signoff/tse_tile.common.toml \
		--out $(ir_outlines)/tse_tile.txt
	openroad -python -no_splash -exit scripts/ir_outlines.py -- --odb $(CHECK_TOP_ODB) --config signoff/tse_top.common.toml \
		--grid $(TOP_BUILD)/floorplan/grid.tcl --out $(ir_outlines)/tse_top.txt
	python3 scripts/ir_map.py --voltages $(IR_TILE)/VDD.voltage.csv --outlines $(ir_outlines)/tse_tile.txt \
		--title "$(IR_RUN)" --scale 0.6 --pixel 0.54 --png $(IR_MAPS)/tse_tile_ir_vdd.png
	python3 scripts/ir_map.py --voltages $(IR_TILE)/VSS.voltage.csv --outlines $(ir_outlines)/tse_tile.txt \
		--title "$(IR_RUN)" --ground --scale 0.6 --pixel 0.54 --png $(IR_MAPS)/tse_tile_ir_vss.png
	python3 scripts/ir_map.py --voltages $(IR_TOP)/VDD.voltage.csv --outlines $(ir_outlines)/tse_top.txt \
		--title "$(IR_RUN)" --scale 1.8 --pixel 1.08 --png $(IR_MAPS)/tse_top_ir_vdd.png
	python3 scripts/ir_map.py --voltages $(IR_TOP)/VSS.voltage.csv --outlines $(ir_outlines)/tse_top.txt \
		--title "$(IR_RUN)" --ground --scale 1.8 --pixel 1.08 --png $(IR_MAPS)/tse_top_ir_vss.png
