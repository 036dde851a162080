# FMC block build

SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all ci bench bench-group bench-top bind-checks bind-checks-faults bind-checks-flat early-group early-top cases group-scan-sim group-scan-sim-faults \
  top-scan-sim

all: group-place

include flow/fmc_group.mk
include flow/fmc_top.mk

# Regenerate the bench vectors from the reference model
cases:
	python3 model/gen_group_cases.py
	python3 model/gen_top_cases.py

# Function: lock, design and bench at both levels
bench: bench-group bench-top

bench-group:
	signoff run signoff/fmc_group.toml --only lock,design,bench,coverage,mutants --out build/ci/group-bench

bench-top:
	signoff run signoff/fmc_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top-bench

# Checks bound to the block's SRAM macros and clock gates, with their bad inputs
bind-checks:
	tests/bind_checks/run.sh

bind-checks-faults:
	tests/bind_checks/run.sh --faults

bind-checks-flat:
	tests/bind_checks/run.sh --flat

# Constraints against the limits before routing
early-group: group-place
	signoff run signoff/fmc_group.toml --early build/fmc_group/results/3_place.odb --out build/ci/group-early

early-top: top-synth-early
	signoff run signoff/fmc_top.toml -D views=abstract --early build/fmc_top_early/results/1_synth.v --out build/ci/top-early

# Gate the placed partition: constraints, endpoints, macros, supplies
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
GATE_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
GATE_ENV = CHECK_DB=build/fmc_group/results/3_place.odb CHECK_SDC=sdc/fmc_group.func.sdc SLOW_LIB_FILES="$(GATE_LIBS)"

group-gate: group-place
	$(GATE_ENV) CHECK_OUT=build/ci/group-gate openroad -exit -no_init -threads 4 scripts/check_placed.tcl

group-gate-faults: group-place
	$(GATE_ENV) scripts/test_check_placed.sh

# Shift a pattern through every scan chain of the placed netlists
group-scan-sim: group-finish
	scripts/scan_shift_sim.sh fmc_group build/fmc_group/final.v

group-scan-sim-faults: group-finish
	scripts/test_scan_shift_sim.sh build/fmc_group/final.v

top-scan-sim: top-finish
	GROUP_NETLIST=build/fmc_group/final.v scripts/scan_shift_sim.sh fmc_top build/fmc_top/final.v

# Test command of the README
ci: mutant-proofs-fault bench bench-eco1 bind-checks bind-checks-faults xcheck group-gate group-gate-faults gray-report gray-report-faults early-group group-check early-top \
  antenna-check-faults
include flow/fmc_group_back.mk
include flow/checks.mk
include flow/antenna.mk
include flow/release.mk
include flow/em.mk
include flow/handoff.mk
include flow/xcheck_netlist.mk
include flow/reports.mk
include flow/probes.mk
include flow/mutant_proofs.mk
include flow/eco1.mk
include flow/eco1_checks.mk

# Whole sign-off of both levels and of release 1.1's ECO, from a clean checkout (hours, outside CI)
# Every step runs even when an earlier one fails, and the target fails at
# the end if any did. The partition's own steps run beside the top's flow,
# which reads only the partition's views; the top's sign-off reads the
# partition's report, and the flat checks read both levels' outputs. The
# ECO starts from release 1.0's routed block once the partition's steps are
# done, and it, its sign-off and its checks (ECO1_CHECK_STEPS, from
# flow/eco1_checks.mk) run beside release 1.0's sign-off and checks: the two
# branches write to folders of their own. The before-and-after tables
# follow both.
# SIGNOFF_ARGS adds options to every sign-off run, such as --record.
SIGNOFF_ARGS ?=
SIGNOFF_GROUP_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 8
SIGNOFF_ECO1_JOBS ?= 7
SIGNOFF_GROUP_STEPS = \
  "signoff run signoff/fmc_group.toml -j $(SIGNOFF_GROUP_JOBS) $(SIGNOFF_ARGS) --out build/signoff/fmc_group" \
  "$(MAKE) group-scan-sim" \
  "$(MAKE) gray-report GRAY_DB=build/signoff/fmc_group/layout/final.odb GRAY_REPORTS=build/reports/routed \
    GRAY_SPEF=build/signoff/fmc_group/parasitics/{corner}_*.spef" \
  "$(MAKE) xcheck" \
  "$(MAKE) mutant-proofs MUTANT_PROOF_JOBS=2" \
  "$(MAKE) mutant-proofs-fault" \
  "$(MAKE) antenna-check-faults" \
  "$(MAKE) antenna-check ANTENNA_DESIGN=fmc_group"
SIGNOFF_TOP_STEPS = \
  "$(MAKE) top-finish"
SIGNOFF_LATE_STEPS = \
  "$(MAKE) xcheck-netlist" \
  "signoff run signoff/fmc_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS) --out build/signoff/fmc_top" \
  "$(MAKE) eco-timing" \
  "$(MAKE) eco-timing-faults" \
  "$(MAKE) top-scan-sim" \
  "$(MAKE) release-check-gates" \
  "$(MAKE) release-check-faults" \
  "$(MAKE) flat-timing" \
  "$(MAKE) clock-tree" \
  "$(MAKE) flat-gray" \
  "$(MAKE) em-check" \
  "$(MAKE) em-check-faults" \
  "$(MAKE) antenna-check ANTENNA_DESIGN=fmc_top"
SIGNOFF_ECO1_STEPS = \
  "$(MAKE) eco1" \
  "signoff run signoff/fmc_top_eco1.toml -j $(SIGNOFF_ECO1_JOBS) $(SIGNOFF_ARGS) --out build/signoff/fmc_top_eco1" \
  $(ECO1_CHECK_STEPS)
SIGNOFF_END_STEPS = \
  "$(MAKE) eco1-compare"
SIGNOFF_GROUP_LOG = build/signoff/group_steps.log
SIGNOFF_ECO1_LOG = build/signoff/eco1_steps.log

# Run a list of steps; $$failed is set to 1 if any fails
define signoff_steps
for step in $(1); do \
  echo "== $$step"; \
  if ! $$step; then echo "== FAILED: $$step"; failed=1; fi; \
done
endef

.PHONY: signoff
signoff: group-views
	@mkdir -p build/signoff; \
	( failed=0; $(call signoff_steps,$(SIGNOFF_GROUP_STEPS)); exit $$failed ) \
	  > $(SIGNOFF_GROUP_LOG) 2>&1 & group=$$!; \
	echo "== partition steps in the background, log $(SIGNOFF_GROUP_LOG)"; \
	failed=0; \
	$(call signoff_steps,$(SIGNOFF_TOP_STEPS)); \
	if ! wait $$group; then failed=1; fi; \
	echo "== partition steps:"; cat $(SIGNOFF_GROUP_LOG); \
	( failed=0; $(call signoff_steps,$(SIGNOFF_ECO1_STEPS)); exit $$failed ) \
	  > $(SIGNOFF_ECO1_LOG) 2>&1 & eco1=$$!; \
	echo "== release 1.1 steps in the background, log $(SIGNOFF_ECO1_LOG)"; \
	$(call signoff_steps,$(SIGNOFF_LATE_STEPS)); \
	if ! wait $$eco1; then failed=1; fi; \
	echo "== release 1.1 steps:"; cat $(SIGNOFF_ECO1_LOG); \
	$(call signoff_steps,$(SIGNOFF_END_STEPS)); \
	exit $$failed
