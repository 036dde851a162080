# Strict antenna reading of a level's GDS
#
# The kit's antenna deck counts a driver's or a diode's diffusion on every
# layer once any metal joins it to the gate, and sign-off's antenna check
# (check_antennas) sees a macro only through its LEF. Neither shows a gate
# whose wire meets its driver only on a higher metal. The strict copy of
# the deck is written here at run time from the kit's own: a diffusion
# counts only from the metal that joins it, and the limit is the one
# without a diode. scripts/antenna_check.py fails on any gate it reports,
# and on a missing or cut-short run.
#
# ANTENNA_DESIGN names the level (fmc_group, fmc_top or fmc_top_eco1); its
# GDS is the one sign-off reads. A run takes over half an hour for the
# partition.

.PHONY: antenna-deck antenna-check antenna-check-faults

ANTENNA_DESIGN ?= fmc_group
ANTENNA_GDS ?= build/$(ANTENNA_DESIGN)/final.gds
ANTENNA_TOPCELL ?= $(if $(filter fmc_top_eco1,$(ANTENNA_DESIGN)),fmc_top,$(ANTENNA_DESIGN))
ANTENNA_OUT ?= build/antenna/$(ANTENNA_DESIGN)
ANTENNA_THREADS ?= 4
ANTENNA_SECONDS ?= 14400
ANTENNA_KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK = $(ANTENNA_OUT)/strict.drc
ANTENNA_PYTHON = $(or $(PYTHON_EXE),python3)

# The strict deck, from the kit's at run time
# Three edits: the diode flag is always 0, so the limit without a diode
# holds; each layer's ratio is read with the diffusions in the net; and a
# layer adds nothing once a diffusion of over 0.16 um2 joins the gate
# through the metals up to it. The deck's rule values are read from the
# kit's folder. The edits are counted, so a change in the kit's deck that
# leaves one unmade stops the run. Each run writes its own copy, since the
# levels' readings run side by side in make signoff.
antenna-deck:
	@mkdir -p $(dir $(ANTENNA_DECK))
	@test -f $(ANTENNA_KIT_DECKS)/antenna.drc || { echo "antenna: no kit deck in $(ANTENNA_KIT_DECKS)"; exit 1; }
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" \
	  $(ANTENNA_KIT_DECKS)/antenna.drc > $(ANTENNA_DECK)
	@changed=$$(diff $(ANTENNA_KIT_DECKS)/antenna.drc $(ANTENNA_DECK) | grep -c '^>'); \
	if [ "$$changed" -ne 4 ]; then echo "antenna: $$changed deck lines edited, 4 expected"; exit 1; fi

antenna-check: antenna-deck
	@mkdir -p $(ANTENNA_OUT)
	@test -f $(ANTENNA_GDS) || { echo "antenna: no GDS $(ANTENNA_GDS)"; exit 1; }
	rm -f $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_OUT)/klayout.log $(ANTENNA_OUT)/summary.txt
	timeout $(ANTENNA_SECONDS) klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOPCELL) \
	  -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_OUT)/klayout.log 2>&1 \
	  || { echo "antenna: klayout failed or timed out, see $(ANTENNA_OUT)/klayout.log"; exit 1; }
	$(ANTENNA_PYTHON) scripts/antenna_check.py $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_OUT)/klayout.log \
	  $(ANTENNA_DESIGN) $(ANTENNA_OUT)/summary.txt

# Expect the reading to fail on bad inputs, for the named reason
# - a gate joined to its diffusion only on Metal4 (the kit's deck passes it);
# - a run log cut short before the deck's last rule;
# - a kit deck in which one of the three edits finds nothing to change.
ANTENNA_FAULTS = build/antenna/faults
antenna-check-faults:
	@mkdir -p $(ANTENNA_FAULTS)
	$(ANTENNA_PYTHON) scripts/antenna_fault_gds.py $(ANTENNA_FAULTS)/fault.gds
	@if $(MAKE) --no-print-directory antenna-check ANTENNA_DESIGN=antenna_fault ANTENNA_GDS=$(ANTENNA_FAULTS)/fault.gds \
	  ANTENNA_OUT=$(ANTENNA_FAULTS)/fault ANTENNA_THREADS=2 ANTENNA_SECONDS=300 > $(ANTENNA_FAULTS)/fault.log 2>&1; then \
	  echo "antenna fault high_metal_driver: NOT caught"; exit 1; \
	elif grep -q "1 gates of antenna_fault over the antenna limit" $(ANTENNA_FAULTS)/fault.log \
	  && grep -q "worst 388.9 at Ant.b_Metal3; rules: Ant.b_Metal2," $(ANTENNA_FAULTS)/fault.log; then \
	  echo "antenna fault high_metal_driver: caught, 388.9 on Metal3, from Metal2 up"; \
	else \
	  echo "antenna fault high_metal_driver: failed for another reason, see $(ANTENNA_FAULTS)/fault.log"; exit 1; \
	fi
	@head -n 20 $(ANTENNA_FAULTS)/fault/klayout.log > $(ANTENNA_FAULTS)/short.log
	@if $(ANTENNA_PYTHON) scripts/antenna_check.py $(ANTENNA_FAULTS)/fault/antenna.lyrdb $(ANTENNA_FAULTS)/short.log \
	  antenna_fault $(ANTENNA_FAULTS)/short.txt > $(ANTENNA_FAULTS)/short_check.log 2>&1; then \
	  echo "antenna fault cut_log: NOT caught"; exit 1; \
	elif grep -q "does not reach" $(ANTENNA_FAULTS)/short_check.log; then \
	  echo "antenna fault cut_log: caught, the log does not reach the last rule"; \
	else \
	  echo "antenna fault cut_log: failed for another reason, see $(ANTENNA_FAULTS)/short_check.log"; exit 1; \
	fi
	@mkdir -p $(ANTENNA_FAULTS)/kit
	@sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' $(ANTENNA_KIT_DECKS)/antenna.drc > $(ANTENNA_FAULTS)/kit/antenna.drc
	@if $(MAKE) --no-print-directory antenna-deck ANTENNA_KIT_DECKS=$(abspath $(ANTENNA_FAULTS)/kit) \
	  ANTENNA_OUT=$(ANTENNA_FAULTS)/changed_kit > $(ANTENNA_FAULTS)/changed_kit.log 2>&1; then \
	  echo "antenna fault changed_kit: NOT caught"; exit 1; \
	elif grep -q "3 deck lines edited, 4 expected" $(ANTENNA_FAULTS)/changed_kit.log; then \
	  echo "antenna fault changed_kit: caught, an edit of the kit's deck left unmade"; \
	else \
	  echo "antenna fault changed_kit: failed for another reason, see $(ANTENNA_FAULTS)/changed_kit.log"; exit 1; \
	fi
	@echo "antenna faults: every bad input failed the reading"
