# Hand-off reports: timing summary and Gray pointer buses

.PHONY: timing-summary exception-counts gray-doc reports-faults \
  timing-summary-eco1 exception-counts-eco1 gray-doc-eco1 reports-faults-eco1

REPORTS_WORK ?= build/reports/handoff
REPORTS_SIGNOFF ?= build/signoff
REPORTS_TOP_SIGNOFF ?= $(REPORTS_SIGNOFF)/fmc_top
REPORTS_FLAT ?= build/reports/flat
REPORTS_EM ?= build/reports/em
REPORTS_TOP_EM ?= $(REPORTS_EM)/fmc_top/em_check.rpt
REPORTS_ECO ?=
REPORTS_SUMMARY_OUT ?= doc/timing_summary.rst
REPORTS_GRAY_OUT ?= doc/gray_buses.rst
REPORTS_COUNTS = $(REPORTS_WORK)/exceptions
REPORTS_OPENROAD = openroad -exit -no_init -no_splash -threads 4
REPORTS_RUN_fmc_group = $(REPORTS_SIGNOFF)/fmc_group
REPORTS_RUN_fmc_top = $(REPORTS_TOP_SIGNOFF)
REPORTS_RELEASE = $(if $(REPORTS_ECO),--eco $(REPORTS_ECO))

# Slow libraries of each level; the block reads the partition's own view
REPORTS_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
REPORTS_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P
REPORTS_LIBS_fmc_group = $(REPORTS_CELL_LIB) $(REPORTS_SRAM_LIB)_1024x32_c2_bm_bist_slow_1p08V_125C.lib
REPORTS_LIBS_fmc_top = $(REPORTS_LIBS_fmc_group) $(REPORTS_SRAM_LIB)_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  build/fmc_group/views/fmc_group_slow.lib

# Count the endpoints of every exception of one level and mode
# Arguments: level, mode
define count_exceptions
	@echo "exception-counts: $(1) $(2)"
	COUNT_LEVEL=$(1) COUNT_MODE=$(2) COUNT_LIBS="$(REPORTS_LIBS_$(1))" \
	  COUNT_ODB=$(REPORTS_RUN_$(1))/layout/final.odb COUNT_OUT=$(REPORTS_COUNTS)/$(1).$(2).tsv \
	  $(REPORTS_OPENROAD) scripts/exception_counts.tcl
endef

# The counts are taken afresh every time, because the sign-off layouts and
# the partition views are replaced by new runs during the day.
exception-counts:
	$(call count_exceptions,fmc_group,func)
	$(call count_exceptions,fmc_group,shift)
	$(call count_exceptions,fmc_top,func)
	$(call count_exceptions,fmc_top,shift)

timing-summary: exception-counts
	python3 scripts/timing_summary.py --signoff $(REPORTS_SIGNOFF) --top-signoff $(REPORTS_TOP_SIGNOFF) \
	  --flat $(REPORTS_FLAT) --em $(REPORTS_EM) --top-em $(REPORTS_TOP_EM) --counts $(REPORTS_COUNTS) \
	  $(REPORTS_RELEASE) --out $(REPORTS_SUMMARY_OUT)

gray-doc:
	python3 scripts/gray_doc.py --flat $(REPORTS_FLAT) --signoff $(REPORTS_SIGNOFF) --top-signoff $(REPORTS_TOP_SIGNOFF) \
	  $(REPORTS_RELEASE) --out $(REPORTS_GRAY_OUT)

# Missing and cut-short inputs must fail both generators
reports-faults: exception-counts
	REPORTS_SIGNOFF=$(REPORTS_SIGNOFF) REPORTS_TOP_SIGNOFF=$(REPORTS_TOP_SIGNOFF) REPORTS_FLAT=$(REPORTS_FLAT) \
	  REPORTS_EM=$(REPORTS_EM) REPORTS_TOP_EM=$(REPORTS_TOP_EM) REPORTS_ECO=$(REPORTS_ECO) \
	  REPORTS_COUNTS=$(REPORTS_COUNTS) REPORTS_LIBS="$(REPORTS_LIBS_fmc_group)" \
	  scripts/test_reports.sh $(REPORTS_WORK)/faults

# Release 1.1: the ECO'd block's run and the flat checks of its layout
# The partition keeps its own run and EM report. Point the two folders at
# build/signoff/fmc_top and build/reports to try the targets on release 1.0.
REPORTS_ECO1_SIGNOFF ?= $(or $(ECO1_CHECK_SIGNOFF),build/signoff/fmc_top_eco1)
REPORTS_ECO1_CHECKS ?= $(or $(ECO1_CHECK_OUT),build/eco1/checks)
REPORTS_ECO1_WORK ?= build/reports/handoff_eco1
REPORTS_ECO1 = REPORTS_WORK=$(REPORTS_ECO1_WORK) REPORTS_TOP_SIGNOFF=$(REPORTS_ECO1_SIGNOFF) \
  REPORTS_FLAT=$(REPORTS_ECO1_CHECKS)/flat REPORTS_TOP_EM=$(REPORTS_ECO1_CHECKS)/em/fmc_top/em_check.rpt \
  REPORTS_ECO=eco/eco1.patch

timing-summary-eco1 exception-counts-eco1 gray-doc-eco1 reports-faults-eco1:
	@$(MAKE) --no-print-directory $(@:-eco1=) $(REPORTS_ECO1)
