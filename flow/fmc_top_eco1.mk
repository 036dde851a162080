# Block fmc_top release 1.1 stages: the keep-all ECO on release 1.0's routed block
# Included by flow/eco1.mk through a make of its own, as the block's stages are.

TOP_STAGE_MAKE = 1
TOP_BUILD = $(abspath build/fmc_top_eco1)
include flow/fmc_top.mk

ECO1_START = $(abspath build/fmc_top/final.odb)
ECO1_START_NETLIST = $(abspath build/fmc_top/final.v)
export ECO1_PATCH_TCL = $(OBJECTS_DIR)/eco1_patch.tcl
export ECO1_EDIT_DIR = $(TOP_BUILD)/edit

# Registers whose next state the patch adds or changes
# The staged and committed keep-all flags are new; the keep mask of the
# settings record and bit 0 of the read data take them in.
ECO1_REGISTERS = u_regfile.staged_keep_all u_regfile.keep_all u_regfile.reg_rdata[0] u_sequencer.ctl_keep[*]
ECO1_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
ECO1_STAGE_INPUTS = $(STAGE_INPUTS) $(ECO1_START)

.PHONY: eco1-patch eco1-edit eco1-repair eco1-finish

# Find the gates that the changed registers need
eco1-patch:
	$(call top_stage,eco1_patch,$(ECO1_START_NETLIST) $(RESULTS_DIR)/1_synth.v $(PROJECT_ROOT)/scripts/eco_patch.py,ECO1_REGISTERS,synth,$(ECO1_PATCH_TCL),\
	  mkdir -p $(OBJECTS_DIR) && \
	  python3 $(PROJECT_ROOT)/scripts/eco_patch.py --routed $(ECO1_START_NETLIST) --synth $(RESULTS_DIR)/1_synth.v \
	    $(foreach lib,$(ECO1_LIBERTY),--liberty $(lib)) $(foreach name,$(ECO1_REGISTERS),--register '$(name)') \
	    --out $(ECO1_PATCH_TCL) > $(LOG_DIR)/eco1_patch.log || { cat $(LOG_DIR)/eco1_patch.log; exit 1; }; \
	  cat $(LOG_DIR)/eco1_patch.log)

# Edit, place and route the patch on the routed block
eco1-edit: eco1-patch
	$(call top_stage,eco1_edit,$(ECO1_STAGE_INPUTS) $(FLOW_SCRIPTS)/eco1_edit.tcl $(FLOW_SCRIPTS)/eco1_procs.tcl $(FLOW_SCRIPTS)/eco_procs.tcl $(FLOW_SCRIPTS)/diodes.tcl $(FLOW_SCRIPTS)/top_eco.tcl $(ECO1_PATCH_TCL),$(ROUTE_SETTINGS),eco1_patch,$(ECO1_EDIT_DIR)/5_2_route.odb,\
	  ECO1_START=$(ECO1_START) $(TOP_OPENROAD) -log $(LOG_DIR)/eco1_edit.log $(FLOW_SCRIPTS)/eco1_edit.tcl)

# Repair on the extracted wires, then time each mode and corner on its own
eco1-repair: eco1-edit
	$(call top_stage,eco1_repair,$(ECO1_STAGE_INPUTS) $(FLOW_SCRIPTS)/eco1_repair.tcl $(FLOW_SCRIPTS)/eco1_procs.tcl $(FLOW_SCRIPTS)/eco_procs.tcl $(FLOW_SCRIPTS)/diodes.tcl $(FLOW_SCRIPTS)/eco1_extract.tcl $(FLOW_SCRIPTS)/top_eco.tcl $(FLOW_SCRIPTS)/eco_report.tcl,HOLD_SLACK_MARGIN RCX_RULES,eco1_edit,$(ECO_DIR)/5_2_route.odb,\
	  $(TOP_OPENROAD) -log $(LOG_DIR)/eco1_repair.log $(FLOW_SCRIPTS)/eco1_repair.tcl && \
	  for mode in func shift; do for corner in slow fast; do \
	    REPORT_CORNER=$$corner REPORT_SDC=$(PROJECT_ROOT)/sdc/fmc_top.$$mode.sdc \
	    REPORT_FILE=$(REPORTS_DIR)/eco_timing_$${mode}_$$corner.txt \
	    $(ECO_REPORT) -log $(LOG_DIR)/eco1_report_$${mode}_$$corner.log || exit 1; \
	  done; done)

# Fill, write the GDS and list the chains
eco1-finish: eco1-repair
	$(call top_stage,eco1_finish,$(ECO1_STAGE_INPUTS) $(GROUP_BUILD_GDS) $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/eco1_chains.tcl,$(FINISH_SETTINGS),eco1_repair,$(FINAL_DIR)/final.gds,\
	  rm -f $(FINAL_DIR)/final.gds && \
	  RESULTS_DIR=$(ECO_DIR) $(TOP_OPENROAD) -log $(LOG_DIR)/eco1_finish.log $(FLOW_SCRIPTS)/finish.tcl && \
	  $(TOP_OPENROAD) -log $(LOG_DIR)/eco1_chains.log $(FLOW_SCRIPTS)/eco1_chains.tcl)

# Draw the ECO'd block
.PHONY: eco1-picture
eco1-picture: eco1-finish
	PICTURE_DB=$(FINAL_DIR)/final.odb PICTURE_FILE=$(REPORTS_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) $(FLOW_SCRIPTS)/picture.tcl
	convert $(REPORTS_DIR)/final.png -resize 600x -colors 64 PNG8:$(PROJECT_ROOT)/runs/fmc_top_eco1_routed.png
