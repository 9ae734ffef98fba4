include $(dir $(lastword $(MAKEFILE_LIST)))../tse_top/config.mk

TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/tse_top_1200.json'))['files']))")
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/, $(filter-out $(TILE_RTL), $(TOP_RTL)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tse_top_1200.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833
# where the grade's constraints find the base that they source
export TSE_CONSTRAINTS = $(PROJECT_ROOT)/constraints
