# Partition fmc_group settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = fmc_group
export DESIGN_NICKNAME = fmc_group
export PLATFORM = ihp-sg13g2

# Sources
# The design description lists the partition's files for sign-off too.
GROUP_DESIGN = $(PROJECT_ROOT)/designs/fmc_group.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(GROUP_DESIGN)))
export SDC_FILE ?= $(PROJECT_ROOT)/sdc/fmc_group.func.sdc

# Trace SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# Corners
# Both corners carry the SRAM's own view, so that repair sees its pin limits
# and read delay at slow and its hold window at fast.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Synthesis
# The area script gives faster logic than the delay script on this kit, and
# its buffers are taken out again at the floorplan.
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export REMOVE_ABC_BUFFERS = 1
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan
export UTILIZATION_TARGET = 52
export UTILIZATION_BAND = 2
export PLACE_GROWTH = 1.12
export SRAM_CHANNEL = 20
export PIN_BAND = 80
export MACRO_HALO = 4
export CORE_MARGIN = 4.8

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan chains
# Each chain is named by its scan_in bit and the clock port of its tree.
export SCAN_CHAINS = 0:core_clk 1:core_clk 2:lane_clk

# Placement and repair
export PLACE_DENSITY = 0.62
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# Clock tree
# The kit's fanout limit of 8 binds the tree too. Port delays count from the
# built tree, so the stock repair after the tree is skipped and timing is
# repaired once the SDC has been read again.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1

# Threads
export NUM_CORES ?= 8
