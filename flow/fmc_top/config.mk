# Block fmc_top settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = fmc_top
export DESIGN_NICKNAME = fmc_top
export PLATFORM = ihp-sg13g2

# Sources
# The design description lists the block's files for sign-off too. The
# partition's own top file stays out, because the reader gives a black box
# that has its RTL the RTL's local parameters, and the partition's Liberty
# view then rejects them. Its view alone defines the partition here.
TOP_DESIGN = $(PROJECT_ROOT)/design.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/fmc_group.sv,$(shell python3 -c \
  "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(TOP_DESIGN))))
export SDC_FILE ?= $(PROJECT_ROOT)/sdc/fmc_top.func.sdc

# FIFO SRAM and partition views
# The back end reads the views of the routed partition (group-views). The
# early synthesis in CI reads those of the placed one (group-abstract).
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
GROUP_VIEWS ?= $(PROJECT_ROOT)/build/fmc_group/views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(GROUP_VIEWS)/fmc_group.lef

# Layouts merged into the GDS
# The partition's GDS already holds its own SRAMs.
GROUP_BUILD_GDS = $(PROJECT_ROOT)/build/fmc_group/final.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(GROUP_BUILD_GDS)

# The trace SRAM's view only tells the reader that the partition's own SRAM
# wrapper refers to a black box.
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(GROUP_VIEWS)/fmc_group_typ.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(GROUP_VIEWS)/fmc_group_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(GROUP_VIEWS)/fmc_group_fast.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export REMOVE_ABC_BUFFERS = 1
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan
# The partitions stand in a row 40 um above the south edge with 40 um
# channels, and the strip above them holds the FIFO SRAMs and the top's
# logic. The strip is 450 um, so that the band under the SRAMs is about
# 225 um: at 330 um global routing overflowed by 40,000 in the band's middle,
# where every partition's frame bus crosses towards the merger.
export PARTITION_OFFSET = 40
export PARTITION_CHANNEL = 40
export TOP_STRIP = 450
export FIFO_GAP = 80
export MACRO_HALO = 4
export CORE_MARGIN = 4.8

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan chains
# Each chain is named by its scan_in bit and the clock port of its tree.
export SCAN_CHAINS = 12:core_clk 13:core_clk

# Placement and repair
export PLACE_DENSITY = 0.45
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# Clock tree
export CTS_CLUSTER_SIZE = 8
# The strip is 4.5 mm long, so the root's buffers stand further apart than
# in a partition, which keeps the top's tree about as deep as the partitions'.
export CTS_BUF_DISTANCE = 300
export CTS_CLUSTER_DIAMETER = 40
export SKIP_CTS_REPAIR_TIMING = 1

# Threads
export NUM_CORES ?= 8
