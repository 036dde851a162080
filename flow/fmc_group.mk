# Partition fmc_group flow targets

GROUP_TARGETS = group-synth group-floorplan group-macros group-pins group-pdn group-place group-check group-picture \
  group-abstract

ifndef GROUP_STAGE_MAKE

# Run every target in a make of its own, so that the partition's settings
# stay out of the Makefile that includes this file.
.PHONY: $(GROUP_TARGETS) group-clean
$(GROUP_TARGETS):
	@$(MAKE) --no-print-directory -f flow/fmc_group.mk GROUP_STAGE_MAKE=1 $@

group-clean:
	rm -rf build/fmc_group

else

SHELL := /bin/bash
GROUP_CONFIG := $(abspath flow/fmc_group/config.mk)
include $(GROUP_CONFIG)

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

export GROUP_BUILD ?= $(abspath build/fmc_group)
export RESULTS_DIR = $(GROUP_BUILD)/results
export REPORTS_DIR = $(GROUP_BUILD)/reports
export LOG_DIR = $(GROUP_BUILD)/logs
export OBJECTS_DIR = $(GROUP_BUILD)/objects
export FLOW_SCRIPTS = $(abspath flow/scripts)
STAMPS = $(GROUP_BUILD)/stamps

GROUP_OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
GROUP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(GROUP_CONFIG) \
  WORK_HOME=$(GROUP_BUILD) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) \
  LOG_DIR=$(LOG_DIR) OBJECTS_DIR=$(OBJECTS_DIR)

# Run a stage only when its inputs changed
# Arguments: stage name, input files, settings it reads, previous stage,
# database written, command. The stamp holds a hash of the input files'
# names and contents, the settings' values and the previous stage's stamp,
# so neither file dates nor unrelated settings trigger a rerun.
define group_stage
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
LIBRARY_SETTINGS = PLATFORM CORNERS SLOW_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS
SYNTH_INPUTS = $(GROUP_DESIGN) $(VERILOG_FILES)
SYNTH_SETTINGS = DESIGN_NAME $(LIBRARY_SETTINGS) ADDITIONAL_LIBS SYNTH_HDL_FRONTEND ABC_AREA \
  ABC_CLOCK_PERIOD_IN_PS SYNTH_REPEATABLE_BUILD
STAGE_INPUTS = $(SDC_FILE) $(FLOW_SCRIPTS)/setup.tcl
FLOORPLAN_SETTINGS = $(LIBRARY_SETTINGS) REMOVE_ABC_BUFFERS UTILIZATION_TARGET PLACE_GROWTH PIN_BAND \
  SRAM_CHANNEL CORE_MARGIN
MACRO_SETTINGS = PIN_BAND SRAM_CHANNEL MACRO_HALO
PIN_SETTINGS = MACRO_HALO
PLACE_SETTINGS = PLACE_DENSITY SETUP_SLACK_MARGIN TNS_END_PERCENT SCAN_CHAINS

.PHONY: $(GROUP_TARGETS)

group-synth:
	$(call group_stage,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS),,$(RESULTS_DIR)/1_synth.v,\
	  rm -f $(RESULTS_DIR)/1_* && \
	  $(GROUP_ORFS) synth && \
	  cp $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_synth.v)

group-floorplan: group-synth
	$(call group_stage,floorplan,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/scan_replace.tcl,$(FLOORPLAN_SETTINGS),synth,$(RESULTS_DIR)/2_1_floorplan.odb,\
	  $(GROUP_OPENROAD) -log $(LOG_DIR)/2_1_floorplan.log $(FLOW_SCRIPTS)/floorplan.tcl)

group-macros: group-floorplan
	$(call group_stage,macros,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/macros.tcl,$(MACRO_SETTINGS),floorplan,$(RESULTS_DIR)/2_2_macros.odb,\
	  $(GROUP_OPENROAD) -log $(LOG_DIR)/2_2_macros.log $(FLOW_SCRIPTS)/macros.tcl)

group-pins: group-macros
	$(call group_stage,pins,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/pins.tcl,$(PIN_SETTINGS),macros,$(RESULTS_DIR)/2_3_pins.odb,\
	  $(GROUP_OPENROAD) -log $(LOG_DIR)/2_3_pins.log $(FLOW_SCRIPTS)/pins.tcl)

group-pdn: group-pins
	$(call group_stage,pdn,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/pdn.tcl,,pins,$(RESULTS_DIR)/2_4_pdn.odb,\
	  $(GROUP_OPENROAD) -log $(LOG_DIR)/2_4_pdn.log $(FLOW_SCRIPTS)/pdn.tcl)

group-place: group-pdn
	$(call group_stage,place,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl,$(PLACE_SETTINGS),pdn,$(RESULTS_DIR)/3_place.odb,\
	  $(GROUP_OPENROAD) -log $(LOG_DIR)/3_place.log $(FLOW_SCRIPTS)/place.tcl)

# Write the early views that the top's synthesis reads in CI
# They come from the placed database, so their clock-to-output figures are
# estimates. The routed views go to their own folder (group-views).
export VIEWS_DIR = $(GROUP_BUILD)/views
ABSTRACT_DIR = $(GROUP_BUILD)/abstract
export ABSTRACT_SOURCE ?= 3_place
group-abstract: group-place
	$(call group_stage,abstract,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/abstract.tcl,ABSTRACT_SOURCE TYP_LIB_FILES,place,$(ABSTRACT_DIR)/fmc_group.lef,\
	  for corner in slow typ fast; do \
	    VIEWS_DIR=$(ABSTRACT_DIR) ABSTRACT_CORNER=$$corner $(GROUP_OPENROAD) -log $(LOG_DIR)/abstract_$$corner.log \
	      $(FLOW_SCRIPTS)/abstract.tcl || exit 1; \
	  done)

# Hold the placed partition to the floorplan rules
group-check: group-place
	CHECK_DB=$(RESULTS_DIR)/3_place.odb $(GROUP_OPENROAD) $(abspath scripts/check_floorplan.tcl)

# Draw the placed partition
# Without a display, Qt draws off screen.
group-picture: group-place
	QT_QPA_PLATFORM=offscreen $(GROUP_OPENROAD) $(FLOW_SCRIPTS)/picture.tcl
	convert $(REPORTS_DIR)/3_place.png -resize 400x -colors 64 PNG8:runs/fmc_group_place.png

endif
