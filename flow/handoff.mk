# Hand-off views of both levels

.PHONY: handoff handoff-check handoff-check-faults handoff-excerpt

ifndef HANDOFF_STAGE_MAKE

HANDOFF_PYTHON = $${PYTHON_EXE:-python3}

# Build every view afresh from the sign-off outputs as they stand
# The views go through a make of their own, four sessions at a time, and
# the finished folder is checked.
handoff:
	rm -rf build/handoff
	@$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_STAGE_MAKE=1 -j 4 views
	$(HANDOFF_PYTHON) scripts/handoff/check.py build/handoff

handoff-check:
	$(HANDOFF_PYTHON) scripts/handoff/check.py build/handoff

# Expect the check to fail on bad views, and the block's GDS to be merged
handoff-check-faults:
	scripts/handoff/test_check.sh

# Record the first lines of the manifest under runs/
handoff-excerpt:
	scripts/handoff/excerpt.sh build/handoff/MANIFEST.txt runs/handoff_manifest.txt

else

SHELL := /bin/bash
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE ?= python3

export HANDOFF_OUT = build/handoff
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

# Stage both levels before any view is written
STAGED = $(HANDOFF_WORK)/fmc_group/stage.json $(HANDOFF_WORK)/fmc_top/stage.json

$(HANDOFF_WORK)/fmc_group/stage.json:
	$(call step,fmc_group,stage,python3 scripts/handoff/stage.py fmc_group $(HANDOFF_WORK))

$(HANDOFF_WORK)/fmc_top/stage.json: $(HANDOFF_WORK)/fmc_group/stage.json
	$(call step,fmc_top,stage,python3 scripts/handoff/stage.py fmc_top $(HANDOFF_WORK))

# Views of one level
# Arguments: level, views that its constraints and timing views wait for.
# The block's constraints and timing read the partition's timing views.
define level_views
$(1)_SDC = $$(foreach mode,$$(MODES),$$(HANDOFF_OUT)/$(1)/$(1).$$(mode).sdc)
$(1)_LIB = $$(foreach corner,$$(CORNERS),$$(HANDOFF_OUT)/$(1)/$(1)_$$(corner).lib)
$(1)_PHYSICAL = $$(HANDOFF_OUT)/$(1)/$(1).lef $$(HANDOFF_OUT)/$(1)/$(1).v $$(HANDOFF_OUT)/$(1)/$(1).phys.v
$(1)_VIEWS = $$($(1)_SDC) $$($(1)_LIB) $$($(1)_PHYSICAL) $$(HANDOFF_OUT)/$(1)/$(1).gds $$(HANDOFF_WORK)/$(1)/spef.copied

$$(HANDOFF_OUT)/$(1)/$(1).%.sdc: $$(STAGED) $(2)
	$$(call step,$(1),$$*.sdc,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* $$(OPENROAD) scripts/handoff/sdc.tcl)

$$(HANDOFF_OUT)/$(1)/$(1)_%.lib: $$($(1)_SDC) $(2)
	$$(call step,$(1),$$*.lib,HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$* $$(OPENROAD) scripts/handoff/liberty.tcl)

$$($(1)_PHYSICAL) &: $$(STAGED)
	$$(call step,$(1),physical,HANDOFF_LEVEL=$(1) $$(OPENROAD) scripts/handoff/physical.tcl)

$$(HANDOFF_WORK)/$(1)/spef.copied: $$(STAGED)
	$$(call step,$(1),spef,mkdir -p $$(HANDOFF_OUT)/$(1) && for spef in $$(HANDOFF_WORK)/$(1)/*.spef; do \
	  cp -v $$$$spef $$(HANDOFF_OUT)/$(1)/$(1)_$$$$(basename $$$$spef) || exit 1; done)
	@touch $$@
endef

$(eval $(call level_views,fmc_group,))
$(eval $(call level_views,fmc_top,$(fmc_group_LIB)))

# Layouts
# The flow's stream-out already puts the partition into the block's GDS, so
# the script compares that copy with the partition's GDS. It merges the
# partition in only where the block's GDS lacks it.
$(HANDOFF_OUT)/fmc_group/fmc_group.gds: $(STAGED)
	$(call step,fmc_group,gds,$(PYTHON_EXE) scripts/handoff/gds.py fmc_group $(HANDOFF_WORK)/fmc_group/final.gds $@)

$(HANDOFF_OUT)/fmc_top/fmc_top.gds: $(STAGED)
	$(call step,fmc_top,gds,$(PYTHON_EXE) scripts/handoff/gds.py fmc_top $(HANDOFF_WORK)/fmc_top/final.gds $@ \
	  --partition $(HANDOFF_WORK)/fmc_group/final.gds)

# List them
$(HANDOFF_OUT)/MANIFEST.txt: $(fmc_group_VIEWS) $(fmc_top_VIEWS)
	$(call step,handoff,manifest,python3 scripts/handoff/manifest.py $(HANDOFF_OUT))
	@cat $(LOGS)/handoff.manifest.log

.PHONY: views
views: $(HANDOFF_OUT)/MANIFEST.txt

endif
