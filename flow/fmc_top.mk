# Block fmc_top flow targets

TOP_TARGETS = top-synth top-floorplan top-pins top-pdn top-place top-picture top-cts top-route top-eco top-eco-margin \
  top-finish top-picture-routed

ifndef TOP_STAGE_MAKE

# Run every target in a make of its own, so that the block's settings stay
# out of the Makefile that includes this file. The routed partition's views
# come first, from a make that never sees those settings.
.PHONY: $(TOP_TARGETS) top-synth-early top-clean
$(TOP_TARGETS):
	@$(MAKE) --no-print-directory -f flow/fmc_group_back.mk GROUP_STAGE_MAKE=1 group-views
	@$(MAKE) --no-print-directory -f flow/fmc_top.mk TOP_STAGE_MAKE=1 $@

# Synthesize the top against the placed partition's views
# CI stops the partition at placement, so its early check of the top reads
# this netlist, built in a folder of its own.
top-synth-early:
	@$(MAKE) --no-print-directory -f flow/fmc_group.mk group-abstract
	@$(MAKE) --no-print-directory -f flow/fmc_top.mk TOP_STAGE_MAKE=1 TOP_BUILD=$(abspath build/fmc_top_early) \
	  GROUP_VIEWS=$(abspath build/fmc_group/abstract) top-synth

top-clean:
	rm -rf build/fmc_top build/fmc_top_early

else

SHELL := /bin/bash
TOP_CONFIG := $(abspath flow/fmc_top/config.mk)
include $(TOP_CONFIG)

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

export TOP_BUILD ?= $(abspath build/fmc_top)
export RESULTS_DIR = $(TOP_BUILD)/results
export REPORTS_DIR = $(TOP_BUILD)/reports
export LOG_DIR = $(TOP_BUILD)/logs
export OBJECTS_DIR = $(TOP_BUILD)/objects
export FLOW_SCRIPTS = $(abspath flow/scripts)
STAMPS = $(TOP_BUILD)/stamps

TOP_OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) \
  LOG_DIR=$(LOG_DIR) OBJECTS_DIR=$(OBJECTS_DIR)

# Run a stage only when its inputs changed
# Arguments: stage name, input files, settings it reads, previous stage,
# database written, command. The stamp holds a hash of the input files'
# names and contents, the settings' values and the previous stage's stamp.
define top_stage
	@mkdir -p $(STAMPS) $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@hash=$$( { echo $(2); echo "$(foreach name,$(3),$(name)=$($(name)))"; \
	  cat $(2) $(if $(4),$(STAMPS)/$(4)); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ] && [ -f $(5) ]; then \
	  echo "[$(1)] inputs unchanged, $(notdir $(5)) kept"; \
	else \
	  echo "[$(1)] running"; \
	  rm -f $(STAMPS)/$(1); \
	  ( $(6) ) || exit 1; \
	  echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# Inputs and settings of each stage
GROUP_VIEW_FILES = $(GROUP_VIEWS)/fmc_group.lef $(GROUP_VIEWS)/fmc_group_slow.lib \
  $(GROUP_VIEWS)/fmc_group_typ.lib $(GROUP_VIEWS)/fmc_group_fast.lib
LIBRARY_SETTINGS = PLATFORM CORNERS SLOW_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS
SYNTH_INPUTS = $(TOP_DESIGN) $(VERILOG_FILES) $(GROUP_VIEW_FILES)
SYNTH_SETTINGS = DESIGN_NAME $(LIBRARY_SETTINGS) ADDITIONAL_LIBS SYNTH_HDL_FRONTEND ABC_AREA \
  ABC_CLOCK_PERIOD_IN_PS SYNTH_REPEATABLE_BUILD
STAGE_INPUTS = $(SDC_FILE) $(FLOW_SCRIPTS)/setup.tcl $(GROUP_VIEW_FILES)
FLOORPLAN_SETTINGS = $(LIBRARY_SETTINGS) REMOVE_ABC_BUFFERS PARTITION_OFFSET PARTITION_CHANNEL \
  TOP_STRIP FIFO_GAP MACRO_HALO CORE_MARGIN
PLACE_SETTINGS = PLACE_DENSITY SETUP_SLACK_MARGIN TNS_END_PERCENT SCAN_CHAINS

.PHONY: $(TOP_TARGETS)

top-synth:
	$(call top_stage,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS),,$(RESULTS_DIR)/1_synth.v,\
	  rm -f $(RESULTS_DIR)/1_* && \
	  $(TOP_ORFS) synth && \
	  cp $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_synth.v)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/top_floorplan.tcl $(FLOW_SCRIPTS)/scan_replace.tcl,$(FLOORPLAN_SETTINGS),synth,$(RESULTS_DIR)/2_2_macros.odb,\
	  $(TOP_OPENROAD) -log $(LOG_DIR)/2_2_floorplan.log $(FLOW_SCRIPTS)/top_floorplan.tcl)

top-pins: top-floorplan
	$(call top_stage,pins,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/top_pins.tcl,,floorplan,$(RESULTS_DIR)/2_3_pins.odb,\
	  $(TOP_OPENROAD) -log $(LOG_DIR)/2_3_pins.log $(FLOW_SCRIPTS)/top_pins.tcl)

top-pdn: top-pins
	$(call top_stage,pdn,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/top_pdn.tcl,,pins,$(RESULTS_DIR)/2_4_pdn.odb,\
	  $(TOP_OPENROAD) -log $(LOG_DIR)/2_4_pdn.log $(FLOW_SCRIPTS)/top_pdn.tcl)

top-place: top-pdn
	$(call top_stage,place,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl,$(PLACE_SETTINGS),pdn,$(RESULTS_DIR)/3_place.odb,\
	  $(TOP_OPENROAD) -log $(LOG_DIR)/3_place.log $(FLOW_SCRIPTS)/place.tcl)

# Draw the placed block
top-picture: top-place
	QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) $(FLOW_SCRIPTS)/picture.tcl

# Back end
export FINAL_DIR = $(TOP_BUILD)
CTS_SETTINGS = CTS_CLUSTER_SIZE CTS_BUF_DISTANCE CTS_CLUSTER_DIAMETER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT MACRO_HALO
FINISH_SETTINGS = GDS_FILES GDS_ALLOW_EMPTY KLAYOUT_TECH_FILE

top-cts: top-place
	$(call top_stage,cts,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/top_cts.tcl,$(CTS_SETTINGS),place,$(RESULTS_DIR)/4_cts.odb,\
	  $(TOP_OPENROAD) -log $(LOG_DIR)/4_cts.log $(FLOW_SCRIPTS)/top_cts.tcl)

top-route: top-cts
	$(call top_stage,route,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/top_route.tcl $(FLOW_SCRIPTS)/diodes.tcl,$(ROUTE_SETTINGS),cts,$(RESULTS_DIR)/5_2_route.odb,\
	  $(TOP_OPENROAD) -log $(LOG_DIR)/5_route.log $(FLOW_SCRIPTS)/top_route.tcl)

# Repair on the extracted wires
# The ECO writes its database as 5_2_route.odb in a folder of its own, and
# the finish stage reads it from there.
export ECO_DIR = $(TOP_BUILD)/eco
# Each mode and corner is then timed in a session of its own, as sign-off
# times it, for scripts/compare_eco_timing.py.
ECO_REPORT = $(TOP_OPENROAD) $(FLOW_SCRIPTS)/eco_report.tcl
top-eco: top-route
	$(call top_stage,eco,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/top_eco.tcl $(FLOW_SCRIPTS)/eco_procs.tcl $(FLOW_SCRIPTS)/diodes.tcl $(FLOW_SCRIPTS)/eco_report.tcl,HOLD_SLACK_MARGIN RCX_RULES MACRO_HALO,route,$(ECO_DIR)/5_2_route.odb,\
	  $(TOP_OPENROAD) -log $(LOG_DIR)/5_3_eco.log $(FLOW_SCRIPTS)/top_eco.tcl && \
	  for mode in func shift; do for corner in slow fast; do \
	    REPORT_CORNER=$$corner REPORT_SDC=$(PROJECT_ROOT)/sdc/fmc_top.$$mode.sdc \
	    REPORT_FILE=$(REPORTS_DIR)/eco_timing_$${mode}_$$corner.txt \
	    $(ECO_REPORT) -log $(LOG_DIR)/5_4_eco_report_$${mode}_$$corner.log || exit 1; \
	  done; done)

# Upsize the drivers that miss a limit with the slow corner's capacitance
# raised by a tenth, and route once more (flow/scripts/top_eco_margin.tcl).
# The ECO timing reports are written again from its database.
ECO_MARGIN_DIR = $(TOP_BUILD)/eco_margin
top-eco-margin: top-eco
	$(call top_stage,eco_margin,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/top_eco_margin.tcl $(FLOW_SCRIPTS)/eco_procs.tcl $(FLOW_SCRIPTS)/diodes.tcl $(FLOW_SCRIPTS)/eco_report.tcl,RCX_RULES MACRO_HALO,eco,$(ECO_MARGIN_DIR)/5_2_route.odb,\
	  rm -f $(ECO_MARGIN_DIR)/5_2_route.odb && \
	  RESULTS_DIR=$(ECO_DIR) ECO_DIR=$(ECO_MARGIN_DIR) \
	    $(TOP_OPENROAD) -log $(LOG_DIR)/5_5_eco_margin.log $(FLOW_SCRIPTS)/top_eco_margin.tcl && \
	  for mode in func shift; do for corner in slow fast; do \
	    RESULTS_DIR=$(ECO_MARGIN_DIR) ECO_DIR=$(ECO_MARGIN_DIR) REPORT_CORNER=$$corner \
	    REPORT_SDC=$(PROJECT_ROOT)/sdc/fmc_top.$$mode.sdc REPORT_FILE=$(REPORTS_DIR)/eco_timing_$${mode}_$$corner.txt \
	    $(ECO_REPORT) -log $(LOG_DIR)/5_6_eco_report_$${mode}_$$corner.log || exit 1; \
	  done; done)

top-finish: top-eco-margin
	$(call top_stage,finish,$(STAGE_INPUTS) $(GROUP_BUILD_GDS) $(FLOW_SCRIPTS)/finish.tcl,$(FINISH_SETTINGS),eco_margin,$(FINAL_DIR)/final.gds,\
	  rm -f $(FINAL_DIR)/final.gds && \
	  RESULTS_DIR=$(ECO_MARGIN_DIR) $(TOP_OPENROAD) -log $(LOG_DIR)/6_finish.log $(FLOW_SCRIPTS)/finish.tcl)

# Draw the routed block
top-picture-routed: top-finish
	PICTURE_DB=$(FINAL_DIR)/final.odb PICTURE_FILE=$(REPORTS_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) $(FLOW_SCRIPTS)/picture.tcl
	convert $(REPORTS_DIR)/final.png -resize 600x -colors 64 PNG8:runs/fmc_top_routed.png

endif
