export DESIGN_NAME = tse_top
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
TOP_FLOW = $(PROJECT_ROOT)/flow/tse_top
TOP_BUILD ?= $(PROJECT_ROOT)/build/tse_top
TILE_VIEWS ?= $(PROJECT_ROOT)/build/tse_tile/views
export TOP_FLOW TOP_BUILD

# sources
TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/tse_top.json'))['files']))")
TILE_RTL = rtl/tse_tile.sv rtl/tse_tile_buf.sv rtl/tse_mac_array.sv rtl/tse_tile_mbist.sv
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/, $(filter-out $(TILE_RTL), $(TOP_RTL)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tse_top.sdc
export TOP_SDC = $(SDC_FILE)

# macros and the tile abstract
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(TOP_BUILD)/tile/tse_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/tse_tile_ss.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/tse_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/tse_tile_ff.lib
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_names.tcl

# floorplan
-include $(TOP_BUILD)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(TOP_BUILD)/floorplan/macros.tcl
export FOOTPRINT_TCL = $(TOP_BUILD)/floorplan/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl
export TOP_PIN_BAND = 1.2

# parasitic estimates
# per-layer figures fitted to the extraction of a routed top. centred on the extraction, they still estimate the
# slew of the longest nets up to 1.6 times low and their wire capacitance 1.46 times low, so repair keeps that much
# margin, and the ECO stage repairs what the extracted top still shows.
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl
export SLEW_MARGIN = 40
export CAP_MARGIN = 32

# placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/detail_place.tcl

# clock tree
export PRE_CTS_TCL = $(TOP_FLOW)/cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# sram taps lead their registers by 28 ps at FF, so that the SRAM inputs keep the hold repair margin on the estimate
# without hold buffers, and by 65 ps at SS, where the tap's own wire makes it scale less than the register tree
export TOP_SRAM_CLOCK_LEAD = 65
export TOP_SRAM_CLOCK_LEAD_FAST = 28
export TOP_SRAM_CLOCK_TAP_MASTERS = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_SL
export TOP_SRAM_CLOCK_TAP_TOLERANCE = 8
export TOP_CLOCK_TAP_DELAY = 18
export TOP_CLOCK_TAP_SPAN = 40
# The tiles' target (the registers' mean arrival less the tile's own insertion delay) is 1.8 times as long at SS as
# at FF once routed, and an H of RVT BUFx12 1.7 times, since a third of its delay is wire (run 19's trial). The H is
# RVT throughout, with a strong feed repeater, because a weak BUFx2_R there grew from 49.7 to 66.6 ps at SS with the
# routed load (design review R37). The trim's common delays are LVT, because an RVT delay ahead of the registers moved
# the target about twice as much at SS as at FF. The routed top's threshold-voltage swaps finish the trim on the
# extracted wires (top-eco-swaps).
export TOP_CLOCK_HTREE_BUFFER = BUFx12_ASAP7_75t_R
export TOP_CLOCK_HTREE_FEED_REPEATER = BUFx12_ASAP7_75t_R
export TOP_CLOCK_HTREE_SPAN = 70
export TOP_CLOCK_HTREE_TOLERANCE = 4
export TOP_CLOCK_TRIM_BUFFERS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L
export TOP_CLOCK_HTREE_SIZES = BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                               BUFx6f_ASAP7_75t_R BUFx16f_ASAP7_75t_L

# repair. Hold is repaired on the placement estimates, which read hold at FF optimistic against the extraction: on
# run 18's routed top (make top-hold-classes), 99.9% of the endpoints of every class that repair touches read at most
# 10.4 ps optimistic in func and 11.1 ps in shift. The margin is that, rounded up; the hold ECO on the extracted wires
# takes the rest (the plan's hold repair margin).
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 12

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/tile_keepout.tcl
export TOP_TILE_LEF = $(TOP_BUILD)/tile/tse_tile.lef
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TOP_ECO_SLEW_MARGIN = 0
export TOP_ECO_SPLIT_BUFFER = BUFx12_ASAP7_75t_L
export TOP_ECO_HOLD_MARGIN = 5
# threshold-voltage swaps on the routed top: the best predicted combinations of the H's flavours timed in full,
# setup at SS repaired to 12 ps on the extracted wires, 2.9 ps over release 1.0's setup slack (+9.1 ps), which the
# release after it keeps, and hold at FF to the hold ECO's margin by slower flavours where setup has 40 ps
export TOP_ECO_PIN_TRIALS = 6
export TOP_ECO_SETUP_MARGIN = 12
export TOP_ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R

# final
# the tile's layout is merged once its routed views are in use; until then the top's GDS holds it as an abstract
TILE_GDS ?=
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = $(if $(TILE_GDS),fakeram.*,fakeram.*|tse_tile)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/net_names.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/final_slack.tcl
export OR_SEED = 1
