# Partition fmc_group back-end targets

GROUP_BACK_TARGETS = group-cts group-route group-eco group-finish group-views group-picture-routed

ifndef GROUP_STAGE_MAKE

.PHONY: $(GROUP_BACK_TARGETS)
$(GROUP_BACK_TARGETS):
	@$(MAKE) --no-print-directory -f flow/fmc_group_back.mk GROUP_STAGE_MAKE=1 $@

else

include flow/fmc_group.mk

export FINAL_DIR = $(GROUP_BUILD)

# Inputs and settings of each stage
CTS_SETTINGS = CTS_CLUSTER_SIZE CTS_BUF_DISTANCE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT MACRO_HALO
FINISH_SETTINGS = GDS_FILES GDS_ALLOW_EMPTY KLAYOUT_TECH_FILE
VIEW_SETTINGS = SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES RCX_RULES

.PHONY: $(GROUP_BACK_TARGETS)

group-cts: group-place
	$(call group_stage,cts,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/cts.tcl,$(CTS_SETTINGS),place,$(RESULTS_DIR)/4_cts.odb,\
	  $(GROUP_OPENROAD) -log $(LOG_DIR)/4_cts.log $(FLOW_SCRIPTS)/cts.tcl)

group-route: group-cts
	$(call group_stage,route,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/route.tcl $(FLOW_SCRIPTS)/diodes.tcl,$(ROUTE_SETTINGS),cts,$(RESULTS_DIR)/5_2_route.odb,\
	  $(GROUP_OPENROAD) -log $(LOG_DIR)/5_route.log $(FLOW_SCRIPTS)/route.tcl)

# Repair on the extracted wires
# Each mode is repaired in a session of its own, shift mode first, and each
# session routes its changes again. The finish stage reads the database
# from the ECO's folder.
GROUP_ECO_DIR = $(GROUP_BUILD)/eco
GROUP_ECO = ECO_DIR=$(GROUP_ECO_DIR) $(GROUP_OPENROAD)
group-eco: group-route
	$(call group_stage,eco,$(STAGE_INPUTS) $(PROJECT_ROOT)/sdc/fmc_group.shift.sdc $(FLOW_SCRIPTS)/group_eco.tcl \
	  $(FLOW_SCRIPTS)/eco_procs.tcl $(FLOW_SCRIPTS)/diodes.tcl,HOLD_SLACK_MARGIN RCX_RULES DONT_USE_CELLS MACRO_HALO,route,$(GROUP_ECO_DIR)/5_2_route.odb,\
	  rm -f $(GROUP_ECO_DIR)/5_2_route.odb && \
	  ECO_MODE=shift ECO_SDC=$(PROJECT_ROOT)/sdc/fmc_group.shift.sdc \
	    $(GROUP_ECO) -log $(LOG_DIR)/5_3_eco_shift.log $(FLOW_SCRIPTS)/group_eco.tcl && \
	  ECO_MODE=func ECO_SDC=$(SDC_FILE) RESULTS_DIR=$(GROUP_ECO_DIR) \
	    $(GROUP_ECO) -log $(LOG_DIR)/5_3_eco_func.log $(FLOW_SCRIPTS)/group_eco.tcl)

group-finish: group-eco
	$(call group_stage,finish,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/finish.tcl,$(FINISH_SETTINGS),eco,$(FINAL_DIR)/final.gds,\
	  rm -f $(FINAL_DIR)/final.gds && \
	  RESULTS_DIR=$(GROUP_ECO_DIR) $(GROUP_OPENROAD) -log $(LOG_DIR)/6_finish.log $(FLOW_SCRIPTS)/finish.tcl)

# Write the views from the routed partition
# These replace the estimates that group-abstract writes from placement.
group-views: group-finish
	$(call group_stage,views,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/views.tcl,$(VIEW_SETTINGS),finish,$(VIEWS_DIR)/fmc_group.lef,\
	  for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner $(GROUP_OPENROAD) -log $(LOG_DIR)/7_views_$$corner.log $(FLOW_SCRIPTS)/views.tcl || exit 1; \
	  done)

# Draw the routed partition
group-picture-routed: group-finish
	PICTURE_DB=$(FINAL_DIR)/final.odb PICTURE_FILE=$(REPORTS_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	  $(GROUP_OPENROAD) $(FLOW_SCRIPTS)/picture.tcl
	convert $(REPORTS_DIR)/final.png -resize 400x -colors 64 PNG8:runs/fmc_group_routed.png

endif
