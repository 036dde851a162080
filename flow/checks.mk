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

# Flat timing and clock trees of fmc_top, the partitions read as netlists
# Set FLAT_DESIGN=fmc_group to time the partition alone. The inputs follow
# FLAT_TOP_OUT and FLAT_GROUP_OUT, each a level's sign-off output folder.
.PHONY: flat-timing flat-timing-faults clock-tree clock-tree-faults

FLAT_GROUP_OUT ?= build/signoff/fmc_group
FLAT_DESIGN ?= fmc_top
FLAT_STA = sta -no_splash -no_init -exit
FLAT_FAULTS = build/flat_faults/flat
CLOCK_FAULTS = build/flat_faults/clock
SPEF_CORNERS = slow_1p08V_125C fast_1p32V_m40C
ifeq ($(FLAT_DESIGN),fmc_group)
OWN_SDC = FLAT_GROUP_SDC
OWN_SDC_STEM = sdc/fmc_group
else
OWN_SDC = FLAT_TOP_SDC
OWN_SDC_STEM = sdc/fmc_top
endif

flat-timing:
	$(FLAT_STA) scripts/flat_timing.tcl

clock-tree:
	$(FLAT_STA) scripts/clock_tree.tcl

# Expect a check to fail on one bad input, for the named reason
# Arguments: check, fault folder, fault name, settings, text expected in the log
define flat_expect_fail
	@echo "$(1) fault $(3): running"
	@if $(4) FLAT_REPORTS=$(2)/$(3) $(FLAT_STA) scripts/$(1).tcl > $(2)/$(3).log 2>&1; then \
	  echo "$(1) fault $(3): NOT caught"; \
	  exit 1; \
	elif grep -q "$(5)" $(2)/$(3).log; then \
	  echo "$(1) fault $(3): caught, $(5)"; \
	else \
	  echo "$(1) fault $(3): the check failed for another reason, see $(2)/$(3).log"; \
	  exit 1; \
	fi
endef

# Copy the constraints of both modes, the func one edited by a sed script
# Arguments: fault folder, name, sed script
define sdc_copies
	sed '$(3)' $(OWN_SDC_STEM).func.sdc > $(1)/$(2).func.sdc
	cp $(OWN_SDC_STEM).shift.sdc $(1)/$(2).shift.sdc
endef

# Drop the first net of the partition SPEF at each corner
DROP_NET = /^\*D_NET/ && !dropped { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; dropped = 1 } END { exit !dropped }

flat-timing-faults:
	@mkdir -p $(FLAT_FAULTS)
	$(call flat_expect_fail,flat_timing,$(FLAT_FAULTS),missing_spef,FLAT_GROUP_SPEF=$(FLAT_FAULTS)/no_such_{corner}.spef,missing input: .*no_such_)
	for corner in $(SPEF_CORNERS); do awk '$(DROP_NET)' $(FLAT_GROUP_OUT)/parasitics/$$corner.spef > $(FLAT_FAULTS)/dropped_net_$$corner.spef || exit 1; done
	$(call flat_expect_fail,flat_timing,$(FLAT_FAULTS),dropped_net,FLAT_GROUP_SPEF=$(FLAT_FAULTS)/dropped_net_{corner}.spef,loaded nets without parasitics)
	for corner in $(SPEF_CORNERS); do sed '0,/^\*1 /s/^\*1 .*/*1 no_such_net/' $(FLAT_GROUP_OUT)/parasitics/$$corner.spef > $(FLAT_FAULTS)/foreign_net_$$corner.spef || exit 1; done
	$(call flat_expect_fail,flat_timing,$(FLAT_FAULTS),foreign_net,FLAT_GROUP_SPEF=$(FLAT_FAULTS)/foreign_net_{corner}.spef,warnings reading)
	$(call sdc_copies,$(FLAT_FAULTS),fast_clock,s/-period 10.0/-period 4.0/)
	$(call flat_expect_fail,flat_timing,$(FLAT_FAULTS),fast_clock,$(OWN_SDC)=$(FLAT_FAULTS)/fast_clock.{mode}.sdc,slow func: setup slack -)
	$(call sdc_copies,$(FLAT_FAULTS),hold_margin,s/-hold 0.05 \[get_clocks core_clk\]/-hold 2.0 [get_clocks core_clk]/)
	$(call flat_expect_fail,flat_timing,$(FLAT_FAULTS),hold_margin,$(OWN_SDC)=$(FLAT_FAULTS)/hold_margin.{mode}.sdc,fast func: hold slack -)
	$(call sdc_copies,$(FLAT_FAULTS),no_output_delay,/set_output_delay/d)
	$(call flat_expect_fail,flat_timing,$(FLAT_FAULTS),no_output_delay,$(OWN_SDC)=$(FLAT_FAULTS)/no_output_delay.{mode}.sdc,[0-9]* unconstrained endpoints)
ifneq ($(FLAT_DESIGN),fmc_group)
	sed '$$a set_false_path -from [get_clocks core_clk] -to [get_clocks lane_clk]' sdc/fmc_group.func.sdc > $(FLAT_FAULTS)/extra_exception.func.sdc
	cp sdc/fmc_group.shift.sdc $(FLAT_FAULTS)/extra_exception.shift.sdc
	$(call flat_expect_fail,flat_timing,$(FLAT_FAULTS),extra_exception,FLAT_GROUP_SDC=$(FLAT_FAULTS)/extra_exception.{mode}.sdc,partition exception not carried)
endif
	$(call flat_expect_fail,flat_timing,$(FLAT_FAULTS),time_out,FLAT_SECONDS=5,analysis missing or incomplete)
	@echo "flat-timing faults: every bad input failed the check"

# Scale the resistors of one partition net (NET, as the SPEF names it) by SCALE
STRETCH_NET = $$1 ~ /^\*[0-9]+$$/ && $$2 == ENVIRON["NET"] { id = $$1 } \
  $$1 == "*D_NET" { inside = ($$2 == id || $$2 == ENVIRON["NET"]); resistors = 0 } \
  inside && $$1 == "*RES" { resistors = 1 } \
  inside && $$1 == "*END" { inside = 0 } \
  inside && resistors && $$1 ~ /^[0-9]+$$/ { $$4 = $$4 * ENVIRON["SCALE"]; stretched++ } \
  { print } \
  END { exit !stretched }

# A buffer in place of the antenna diode on lane_clk0's wire, outside the
# partition, must fail the lane tree's rule that only wire joins the block
# pin to the partition pin.
CLOCK_TOP_OUT = $(or $(FLAT_TOP_OUT),build/signoff/fmc_top)

clock-tree-faults:
	@mkdir -p $(CLOCK_FAULTS)
	$(call flat_expect_fail,clock_tree,$(CLOCK_FAULTS),low_limit,CLOCK_LANE_SKEW=0.05,lane_clk[0-9]*: skew [0-9.]* ns above 0.05 ns)
	$(call flat_expect_fail,clock_tree,$(CLOCK_FAULTS),low_core_limit,CLOCK_CORE_INSERTION=1.0,core_clk: insertion [0-9.]* ns above 1.0 ns)
	for corner in $(SPEF_CORNERS); do NET=lane_root_clk SCALE=3000 awk '$(STRETCH_NET)' $(FLAT_GROUP_OUT)/parasitics/$$corner.spef > $(CLOCK_FAULTS)/slow_lane_root_$$corner.spef || exit 1; done
	$(call flat_expect_fail,clock_tree,$(CLOCK_FAULTS),slow_lane_root,FLAT_GROUP_SPEF=$(CLOCK_FAULTS)/slow_lane_root_{corner}.spef,slow: lane_clk[0-9]*: insertion [0-9.]* ns above 2.7 ns)
	$(call flat_expect_fail,clock_tree,$(CLOCK_FAULTS),missing_corner,FLAT_FAST_LIBS=$(CLOCK_FAULTS)/no_such.lib,fast: missing input: .*no_such.lib)
	$(call flat_expect_fail,clock_tree,$(CLOCK_FAULTS),missing_spef,FLAT_GROUP_SPEF=$(CLOCK_FAULTS)/no_such_{corner}.spef,missing input: .*no_such_)
ifneq ($(FLAT_DESIGN),fmc_group)
	sed 's/^\( *\)sg13g2_antennanp \([a-z_0-9]*\) (\.A(lane_clk0));/\1sg13g2_buf_1 \2 (.A(lane_clk0), .X(fault_lane_tap));/' \
	  $(CLOCK_TOP_OUT)/layout/final.v > $(CLOCK_FAULTS)/lane_wire_cell.v
	grep -q fault_lane_tap $(CLOCK_FAULTS)/lane_wire_cell.v
	$(call flat_expect_fail,clock_tree,$(CLOCK_FAULTS),lane_wire_cell,FLAT_TOP_NETLIST=$(CLOCK_FAULTS)/lane_wire_cell.v,lane_clk0 reaches [a-z_0-9]*/A outside u_group0/ before the partition pin)
endif
	@echo "clock-tree faults: every bad input failed the check"

# Gray pointer buses of every partition on the flat layout
.PHONY: flat-gray flat-gray-faults
GRAY_FAULTS_FLAT = build/flat_faults/gray

flat-gray:
	$(FLAT_STA) scripts/flat_gray.tcl

flat-gray-faults:
	@mkdir -p $(GRAY_FAULTS_FLAT)
	$(call flat_expect_fail,flat_gray,$(GRAY_FAULTS_FLAT),low_limit,GRAY_SPREAD_LIMIT=0.005,read: spread [0-9.]* ns above 0.005 ns)
	for corner in $(SPEF_CORNERS); do NET='u_lane_buffer\.read_gray\[2\]' SCALE=4000 awk '$(STRETCH_NET)' $(FLAT_GROUP_OUT)/parasitics/$$corner.spef > $(GRAY_FAULTS_FLAT)/stretched_bit_$$corner.spef || exit 1; done
	$(call flat_expect_fail,flat_gray,$(GRAY_FAULTS_FLAT),stretched_bit,FLAT_GROUP_SPEF=$(GRAY_FAULTS_FLAT)/stretched_bit_{corner}.spef,slow: [a-z_0-9]* read: spread [0-9.]* ns above 2.0 ns)
	$(call flat_expect_fail,flat_gray,$(GRAY_FAULTS_FLAT),missing_corner,FLAT_FAST_LIBS=$(GRAY_FAULTS_FLAT)/no_such.lib,fast: missing input: .*no_such.lib)
	@echo "flat-gray faults: every bad input failed the check"

# Block ECO timing against sign-off's
# The ECO's own reports of each mode and corner must agree with the sign-off
# run within 20 ps on its ten worst endpoints of each side.
eco-timing:
	python3 scripts/compare_eco_timing.py build/fmc_top/reports build/signoff/fmc_top/timing

eco-timing-faults:
	scripts/test_compare_eco_timing.sh build/fmc_top/reports build/signoff/fmc_top/timing
