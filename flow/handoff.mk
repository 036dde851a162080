# Hand-off views of both levels and of release 1.1's block

.PHONY: handoff handoff-check handoff-check-faults handoff-excerpt

# Release 1.1's block: the ECO'd layout and its sign-off run
# Point the first two at build/fmc_top and build/signoff/fmc_top to try the
# third level on release 1.0's outputs. The check then fails on the patch.
HANDOFF_OUT ?= build/handoff
HANDOFF_ECO_BUILD ?= build/fmc_top_eco1
HANDOFF_ECO_SIGNOFF ?= build/signoff/fmc_top_eco1
HANDOFF_ECO_RUN ?= $(notdir $(HANDOFF_ECO_SIGNOFF))
HANDOFF_ECO_PATCH ?= eco/eco1.patch

ifndef HANDOFF_STAGE_MAKE

HANDOFF_PYTHON = $${PYTHON_EXE:-python3}

# Build every view afresh from the sign-off outputs as they stand
# The views go through a make of their own, four sessions at a time, and
# the finished folder is checked.
handoff:
	rm -rf $(HANDOFF_OUT)
	@$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_STAGE_MAKE=1 -j 4 views
	$(HANDOFF_PYTHON) scripts/handoff/check.py $(HANDOFF_OUT)

handoff-check:
	$(HANDOFF_PYTHON) scripts/handoff/check.py $(HANDOFF_OUT)

# Expect the check to fail on bad views, and the block's GDS to be merged
handoff-check-faults:
	HANDOFF_GOOD=$(HANDOFF_OUT) scripts/handoff/test_check.sh

# Record the first lines of the manifest under runs/
handoff-excerpt:
	scripts/handoff/excerpt.sh $(HANDOFF_OUT)/MANIFEST.txt runs/handoff_manifest.txt

else

SHELL := /bin/bash
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE ?= python3

export HANDOFF_OUT
export HANDOFF_WORK = $(HANDOFF_OUT)/work
LOGS = $(HANDOFF_WORK)/logs
OPENROAD = openroad -exit -no_init -threads 1
CORNERS = slow typ fast
MODES = func shift

# Run one step into its log
# Arguments: step name, log name, command. The log's tail is shown when the
# step fails.
define step
	@mkdir -p $(LOGS) $(dir $@)
	@echo "[handoff] $(1) $(2): running"
	@if ( $(3) ) > $(LOGS)/$(1).$(2).log 2>&1; then \
	  echo "[handoff] $(1) $(2): done, $$(grep -c WARNING $(LOGS)/$(1).$(2).log) warnings in its log"; \
	else \
	  tail -n 20 $(LOGS)/$(1).$(2).log; \
	  echo "[handoff] $(1) $(2): FAILED, see $(LOGS)/$(1).$(2).log"; \
	  exit 1; \
	fi
endef

# Stage every level before any view is written
STAGED = $(foreach level,fmc_group fmc_top fmc_top_eco1,$(HANDOFF_WORK)/$(level)/stage.json)

$(HANDOFF_WORK)/fmc_group/stage.json:
	$(call step,fmc_group,stage,python3 scripts/handoff/stage.py fmc_group $(HANDOFF_WORK))

$(HANDOFF_WORK)/fmc_top/stage.json: $(HANDOFF_WORK)/fmc_group/stage.json
	$(call step,fmc_top,stage,python3 scripts/handoff/stage.py fmc_top $(HANDOFF_WORK))

$(HANDOFF_WORK)/fmc_top_eco1/stage.json: $(HANDOFF_WORK)/fmc_group/stage.json
	$(call step,fmc_top_eco1,stage,python3 scripts/handoff/stage.py fmc_top_eco1 $(HANDOFF_WORK) --design fmc_top \
	  --signoff $(HANDOFF_ECO_SIGNOFF) --build $(HANDOFF_ECO_BUILD) --run $(HANDOFF_ECO_RUN) --eco $(HANDOFF_ECO_PATCH))

# Views of one level
# Arguments: folder, module, views that its constraints and timing views
# wait for. The block's constraints and timing read the partition's timing
# views.
define level_views
$(1)_DIR = $$(HANDOFF_OUT)/$(1)
$(1)_SESSION = HANDOFF_LEVEL=$(2) HANDOFF_FOLDER=$(1)
$(1)_SDC = $$(foreach mode,$$(MODES),$$($(1)_DIR)/$(2).$$(mode).sdc)
$(1)_LIB = $$(foreach corner,$$(CORNERS),$$($(1)_DIR)/$(2)_$$(corner).lib)
$(1)_PHYSICAL = $$($(1)_DIR)/$(2).lef $$($(1)_DIR)/$(2).v $$($(1)_DIR)/$(2).phys.v
$(1)_VIEWS = $$($(1)_SDC) $$($(1)_LIB) $$($(1)_PHYSICAL) $$($(1)_DIR)/$(2).gds $$(HANDOFF_WORK)/$(1)/spef.copied

$$($(1)_DIR)/$(2).%.sdc: $$(STAGED) $(3)
	$$(call step,$(1),$$*.sdc,$$($(1)_SESSION) HANDOFF_MODE=$$* $$(OPENROAD) scripts/handoff/sdc.tcl)

$$($(1)_DIR)/$(2)_%.lib: $$($(1)_SDC) $(3)
	$$(call step,$(1),$$*.lib,$$($(1)_SESSION) HANDOFF_CORNER=$$* $$(OPENROAD) scripts/handoff/liberty.tcl)

$$($(1)_PHYSICAL) &: $$(STAGED)
	$$(call step,$(1),physical,$$($(1)_SESSION) $$(OPENROAD) scripts/handoff/physical.tcl)

$$(HANDOFF_WORK)/$(1)/spef.copied: $$(STAGED)
	$$(call step,$(1),spef,mkdir -p $$($(1)_DIR) && for spef in $$(HANDOFF_WORK)/$(1)/*.spef; do \
	  cp -v $$$$spef $$($(1)_DIR)/$(2)_$$$$(basename $$$$spef) || exit 1; done)
	@touch $$@
endef

$(eval $(call level_views,fmc_group,fmc_group,))
$(eval $(call level_views,fmc_top,fmc_top,$(fmc_group_LIB)))
$(eval $(call level_views,fmc_top_eco1,fmc_top,$(fmc_group_LIB)))

# Layouts
# The flow's stream-out already puts the partition into the block's GDS, so
# the script compares that copy with the partition's GDS. It merges the
# partition in only where the block's GDS lacks it.
$(HANDOFF_OUT)/fmc_group/fmc_group.gds: $(STAGED)
	$(call step,fmc_group,gds,$(PYTHON_EXE) scripts/handoff/gds.py fmc_group $(HANDOFF_WORK)/fmc_group/final.gds $@)

$(HANDOFF_OUT)/fmc_top/fmc_top.gds: $(STAGED)
	$(call step,fmc_top,gds,$(PYTHON_EXE) scripts/handoff/gds.py fmc_top $(HANDOFF_WORK)/fmc_top/final.gds $@ \
	  --partition $(HANDOFF_WORK)/fmc_group/final.gds)

$(HANDOFF_OUT)/fmc_top_eco1/fmc_top.gds: $(STAGED)
	$(call step,fmc_top_eco1,gds,$(PYTHON_EXE) scripts/handoff/gds.py fmc_top $(HANDOFF_WORK)/fmc_top_eco1/final.gds $@ \
	  --partition $(HANDOFF_WORK)/fmc_group/final.gds)

# List them
$(HANDOFF_OUT)/MANIFEST.txt: $(fmc_group_VIEWS) $(fmc_top_VIEWS) $(fmc_top_eco1_VIEWS)
	$(call step,handoff,manifest,python3 scripts/handoff/manifest.py $(HANDOFF_OUT))
	@cat $(LOGS)/handoff.manifest.log

.PHONY: views
views: $(HANDOFF_OUT)/MANIFEST.txt

endif
