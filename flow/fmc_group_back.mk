# Partition fmc_group back-end targets

GROUP_BACK_TARGETS = group-cts group-route group-finish group-views group-picture-routed

ifndef GROUP_STAGE_MAKE

.PHONY: $(GROUP_BACK_TARGETS)
$(GROUP_BACK_TARGETS):
	@$(MAKE) --no-print-directory -f flow/fmc_group_back.mk GROUP_STAGE_MAKE=1 $@

else

include flow/fmc_group.mk

export FINAL_DIR = $(GROUP_BUILD)

# Inputs and settings of each stage
CTS_SETTINGS = CTS_CLUSTER_SIZE CTS_BUF_DISTANCE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT
FINISH_SETTINGS = GDS_FILES GDS_ALLOW_EMPTY KLAYOUT_TECH_FILE
VIEW_SETTINGS = SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES RCX_RULES

.PHONY: $(GROUP_BACK_TARGETS)

group-cts: group-place
	$(call group_stage,cts,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/cts.tcl,$(CTS_SETTINGS),place,$(RESULTS_DIR)/4_cts.odb,\
	  $(GROUP_OPENROAD) -log $(LOG_DIR)/4_cts.log $(FLOW_SCRIPTS)/cts.tcl)

group-route: group-cts
	$(call group_stage,route,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/route.tcl,$(ROUTE_SETTINGS),cts,$(RESULTS_DIR)/5_2_route.odb,\
	  $(GROUP_OPENROAD) -log $(LOG_DIR)/5_route.log $(FLOW_SCRIPTS)/route.tcl)

group-finish: group-route
	$(call group_stage,finish,$(STAGE_INPUTS) $(FLOW_SCRIPTS)/finish.tcl,$(FINISH_SETTINGS),route,$(FINAL_DIR)/final.gds,\
	  rm -f $(FINAL_DIR)/final.gds && \
	  $(GROUP_OPENROAD) -log $(LOG_DIR)/6_finish.log $(FLOW_SCRIPTS)/finish.tcl)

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
