TILE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)

export DESIGN_NAME = tse_tile
export DESIGN_NICKNAME = tse_tile
export PLATFORM = asap7

# sources
TILE_RTL_DIR ?= $(PROJECT_ROOT)
TILE_RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/tse_tile.json)
export VERILOG_FILES = $(addprefix $(TILE_RTL_DIR)/,$(TILE_RTL_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tse_tile.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# run control
export NUM_CORES ?= 4
export OR_SEED = 17
export SKIP_REPORT_METRICS = 1

# synthesis
# slang reads SystemVerilog that the built-in frontend rejects. the kit's adder cells and synth's own abc pass give
# slower multipliers at this clock, so both are left out.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_CANONICALIZE_TCL = $(TILE_FLOW_DIR)/synth_names.tcl

# floorplan
# the core holds 56% of its free area once routed. it starts 2.16 um above the die edge, a multiple of both the row
# height and the M4 pitch, so that the bottom rail keeps its vias and the macro pins sit on M4 tracks.
export DIE_AREA = 0 0 117.720 78.300
export CORE_AREA = 0.540 2.160 117.180 77.760
export TILE_PIN_CHANNEL = 5.0
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACEMENT_TCL = $(TILE_FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl

# power grid
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
# the channel makes the tile pitch 123.744 um, a whole number of M5 tracks and of 7.734 um M7 pair pitches
export TILE_CHANNEL = 6.024
export TILE_M7_PITCH_DIVISOR = 16
export TILE_SRAM_STRAP_DIVISOR = 4

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/detail_place.tcl

# clock tree
export TILE_SDC = $(PROJECT_ROOT)/constraints/tse_tile.sdc
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/post_cts.tcl
export TILE_SRAM_CLOCK_LEAD = 60
export SETUP_SLACK_MARGIN = 10
# hold is repaired on the placement estimates, which read hold at FF optimistic against the extraction by at most
# 16.0 ps on the tile's functional paths and chain connections (run 18's routed tile, make tile-hold-classes; the
# derivation is in the plan's hold section). The tile has no hold ECO, so the margin covers the largest figure.
export HOLD_SLACK_MARGIN = 16

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/route.tcl

# hand-off views
# the top's H drives the clock pin at 40.1 to 47.0 ps of slew at FF and 50.2 to 55.3 ps at SS (run 21, four pins);
# each view takes the mean, and the typical one the mean of both. The inputs' constraints are tabled at these slews.
export TILE_CLOCK_SLEW_SS = 52.7
export TILE_CLOCK_SLEW_TT = 48.1
export TILE_CLOCK_SLEW_FF = 43.5
export TILE_VIEW_INPUT_SLEWS = 10 25 50 100 200

# final report
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/final_slack.tcl
