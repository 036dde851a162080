# Project checks

.PHONY: xcheck gray-report gray-report-faults

# Four-state reset simulation at both levels, then its bad inputs
xcheck:
	scripts/reset_xcheck.sh
	scripts/reset_xcheck.sh --faults

# Gray pointer buses of the partition at both corners
# Set GRAY_DB, and GRAY_SPEF with {corner} in its name, for a routed database.
GRAY_OPENROAD = openroad -exit -no_init -threads 4 scripts/gray_report.tcl
GRAY_FAULTS = build/gray_faults

gray-report:
	$(GRAY_OPENROAD)

# Expect the report to fail on one bad input, for the named reason
# Arguments: fault name, settings, text expected in the summary
define gray_expect_fail
	@echo "gray fault $(1): running the report"
	@if $(2) GRAY_REPORTS=$(GRAY_FAULTS)/$(1) $(GRAY_OPENROAD) > $(GRAY_FAULTS)/$(1).log 2>&1; then \
	  echo "gray fault $(1): NOT caught"; \
	  exit 1; \
	elif grep -q "$(3)" $(GRAY_FAULTS)/$(1).log; then \
	  echo "gray fault $(1): caught, $(3)"; \
	else \
	  echo "gray fault $(1): the report failed for another reason, see $(GRAY_FAULTS)/$(1).log"; \
	  exit 1; \
	fi
endef

gray-report-faults:
	@mkdir -p $(GRAY_FAULTS)
	$(call gray_expect_fail,low_limit,GRAY_SPREAD_LIMIT=0.05,spread [0-9.]* ns above 0.05 ns)
	GRAY_MOVE_TO=$(GRAY_FAULTS)/stretched_bit.odb $(GRAY_OPENROAD) > $(GRAY_FAULTS)/make_stretched_bit.log 2>&1
	$(call gray_expect_fail,stretched_bit,GRAY_DB=$(GRAY_FAULTS)/stretched_bit.odb,^slow   read .*FAIL spread)
	sed 's/ -ignore_clock_latency//' sdc/fmc_group.func.sdc > $(GRAY_FAULTS)/with_latency.sdc
	$(call gray_expect_fail,with_latency,GRAY_SDC=$(GRAY_FAULTS)/with_latency.sdc GRAY_PROPAGATE=1,includes clock latency)
	$(call gray_expect_fail,missing_corner,GRAY_FAST_LIBS=$(GRAY_FAULTS)/no_such.lib,fast corner analysis missing)
	@echo "gray faults: every bad input failed the report"
