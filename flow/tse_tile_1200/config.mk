include $(dir $(lastword $(MAKEFILE_LIST)))../tse_tile/config.mk

TILE_RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/tse_tile_1200.json)
export VERILOG_FILES = $(addprefix $(TILE_RTL_DIR)/,$(TILE_RTL_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tse_tile_1200.sdc
export TILE_SDC = $(PROJECT_ROOT)/constraints/tse_tile_1200.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

# where the grade's constraints find the base that they source
export TSE_CONSTRAINTS = $(PROJECT_ROOT)/constraints
