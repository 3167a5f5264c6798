# OWN SIGN-OFF CHECKS
# Flat timing, the clock report and the partition targets on the final
# databases. Each script prints its table and ends on PASS or FAIL.
.PHONY: flat-timing clock-report partition-checks test-flat-timing test-clock-report test-partition-checks

FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= build/flow/checks
CHECK_THREADS ?= 2
STA_CHECK = sta -no_splash -exit -threads $(CHECK_THREADS)

FLAT_LANE_NETLIST ?= build/flow/cmp_lane/6_final.v
FLAT_LANE_SPEF ?= build/flow/cmp_lane/6_final.spef
FLAT_TOP_NETLIST ?= build/flow/waxwing_cmp/6_final.v
FLAT_TOP_SPEF ?= build/flow/waxwing_cmp/6_final.spef
FLAT_TOP_SDC ?=
FLAT_LANE_SDC ?=
PARTITION_LANE_DB ?= build/flow/cmp_lane/6_final.odb
PARTITION_TOP_DB ?= build/flow/waxwing_cmp/6_final.odb
PARTITION_EDITS ?=

# Environment of one flat session: $(1) is the mode, $(2) the corner.
flat_env = FLOW_HOME=$(FLOW_HOME) MODE=$(1) CORNER=$(2) \
	LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(FLAT_LANE_SPEF) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	TOP_SDC=$(or $(FLAT_TOP_SDC),constraints/waxwing_cmp_$(1).sdc) \
	LANE_SDC=$(or $(FLAT_LANE_SDC),constraints/cmp_lane_$(1).sdc)

# Prints each log's report and fails unless every one ends on PASS.
summarize = status=0; \
	for log in $(1); do \
	  echo "== $$log"; sed -n '/^lane exceptions:/,$$p' $$log | sed 1d | grep . || tail -n 1 $$log; \
	  tail -n 1 $$log | grep -qx PASS || { status=1; [ -s $$log ] || echo "FAIL $$log is empty"; }; \
	done; \
	if [ $$status = 0 ]; then echo PASS; else echo "FAIL $(2)"; fi; exit $$status

# FLAT TIMING
# One session for each mode and corner, so that make -j can run them side
# by side. A session that fails still leaves its log for the summary.
FLAT_SESSIONS := func.ss func.ff shift.ss shift.ff
FLAT_LOGS := $(FLAT_SESSIONS:%=$(CHECKS_DIR)/flat_timing.%.log)

$(CHECKS_DIR)/flat_timing.%.log: FORCE
	@mkdir -p $(@D)
	-$(call flat_env,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*))) \
	  $(STA_CHECK) tests/flat_timing.tcl > $@ 2>&1

flat-timing: $(FLAT_LOGS)
	@$(call summarize,$(FLAT_LOGS),flat timing does not close in every mode and corner)

# CLOCK REPORT
# The limits bind at SS. FF is reported for information.
CLOCK_LOGS := $(CHECKS_DIR)/clock_report.ss.log $(CHECKS_DIR)/clock_report.ff.log

$(CHECKS_DIR)/clock_report.%.log: FORCE
	@mkdir -p $(@D)
	-$(call flat_env,func,$*) $(STA_CHECK) tests/clock_report.tcl > $@ 2>&1

clock-report: $(CLOCK_LOGS)
	@$(call summarize,$(CLOCK_LOGS),the clock tree misses its skew or insertion limit)

# PARTITION TARGETS
partition-checks:
	@mkdir -p $(CHECKS_DIR)
	@LANE_DB=$(PARTITION_LANE_DB) TOP_DB=$(PARTITION_TOP_DB) PARTITION_EDITS=$(PARTITION_EDITS) \
	  openroad -exit -no_splash -threads $(CHECK_THREADS) tests/partition_checks.tcl \
	  > $(CHECKS_DIR)/partition_checks.log 2>&1; status=$$?; \
	  sed -n '/^check /,$$p' $(CHECKS_DIR)/partition_checks.log; \
	  tail -n 1 $(CHECKS_DIR)/partition_checks.log | grep -q '^FAIL' || \
	    { [ $$status = 0 ] || tail -n 5 $(CHECKS_DIR)/partition_checks.log; }; \
	  exit $$status

# FAULT TESTS
# Each check must fail on a planted fault and name it.
test-flat-timing:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/absent.spef
	@if $(call flat_env,func,ss) LANE_SPEF=$(CHECKS_DIR)/absent.spef $(STA_CHECK) tests/flat_timing.tcl \
	  > $(CHECKS_DIR)/flat_timing_absent.log 2>&1; then \
	  echo "flat timing passed without the lane's SPEF"; exit 1; fi
	@tail -n 1 $(CHECKS_DIR)/flat_timing_absent.log | grep -q '^FAIL LANE_SPEF: .* does not exist' || \
	  { echo "flat timing did not report the missing SPEF"; exit 1; }
	@if $(call flat_env,func,ss) TOP_SDC=tests/cases/flat_timing_fault.sdc $(STA_CHECK) tests/flat_timing.tcl \
	  > $(CHECKS_DIR)/flat_timing_fault.log 2>&1; then \
	  echo "flat timing passed with 5 ns of planted uncertainty"; exit 1; fi
	@for check in setup hold; do \
	  tail -n 1 $(CHECKS_DIR)/flat_timing_fault.log | grep -q "^FAIL.*$$check WNS -[0-9]" || \
	  { echo "flat timing did not report the planted $$check failure"; exit 1; }; done
	@echo "flat timing failed without a SPEF and on tests/cases/flat_timing_fault.sdc"

test-clock-report:
	@mkdir -p $(CHECKS_DIR)
	@if $(call flat_env,func,ss) TOP_SDC=tests/cases/clock_report_fault.sdc $(STA_CHECK) tests/clock_report.tcl \
	  > $(CHECKS_DIR)/clock_report_fault.log 2>&1; then \
	  echo "clock report passed with planted faults"; exit 1; fi
	@for fault in $$(sed -n 's/^# fault: //p' tests/cases/clock_report_fault.sdc); do \
	  tail -n 1 $(CHECKS_DIR)/clock_report_fault.log | grep -q "^FAIL.*$$fault [0-9]" || \
	  { echo "clock report missed $$fault"; exit 1; }; done
	@grep -q '^latest sink u_lane2/' $(CHECKS_DIR)/clock_report_fault.log || \
	  { echo "clock report did not find the slowed lane 2 latest"; exit 1; }
	@echo "clock report failed on tests/cases/clock_report_fault.sdc"

test-partition-checks:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) partition-checks PARTITION_EDITS=tests/cases/partition_faults.tcl \
	  CHECKS_DIR=$(CHECKS_DIR)/faults > /dev/null; then \
	  echo "partition checks passed with planted faults"; exit 1; fi
	@sed -n 's/^# fault: //p' tests/cases/partition_faults.tcl | while read -r fault; do \
	  tail -n 1 $(CHECKS_DIR)/faults/partition_checks.log | grep -qF "$$fault " || \
	  { echo "partition checks missed $$fault"; exit 1; }; done
	@echo "partition checks failed on every fault in tests/cases/partition_faults.tcl"
