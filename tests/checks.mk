# OWN SIGN-OFF CHECKS
# Flat timing, the clock report and the partition targets on the final
# databases. Each script prints its table and ends on PASS or FAIL.
.PHONY: flat-timing clock-report lane-pin-slack partition-checks test-flat-spef test-flat-timing test-clock-report test-partition-checks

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
FLAT_LANE_VIEWS ?= build/flow/cmp_lane/views
PARTITION_LANE_DB ?= build/flow/cmp_lane/6_final.odb
PARTITION_TOP_DB ?= build/flow/waxwing_cmp/6_final.odb
PARTITION_EDITS ?=

FLAT_SPEF := $(CHECKS_DIR)/flat.spef
FLAT_COPIES := u_lane0 u_lane1 u_lane2 u_lane3

# Environment of one flat session: $(1) is the mode, $(2) the corner.
flat_env = FLOW_HOME=$(FLOW_HOME) MODE=$(1) CORNER=$(2) \
	LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(FLAT_LANE_SPEF) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SPEF=$(FLAT_SPEF) \
	LANE_VIEWS=$(FLAT_LANE_VIEWS) \
	TOP_SDC=$(or $(FLAT_TOP_SDC),constraints/waxwing_cmp_$(1).sdc) \
	LANE_SDC=$(or $(FLAT_LANE_SDC),constraints/cmp_lane_$(1).sdc)

# Prints each log's report and fails unless every one ends on PASS.
summarize = status=0; \
	for log in $(1); do \
	  echo "== $$log"; sed -n '/^lane exceptions:/,$$p' $$log | sed 1d | grep . || tail -n 1 $$log; \
	  tail -n 1 $$log | grep -qx PASS || { status=1; [ -s $$log ] || echo "FAIL $$log is empty"; }; \
	done; \
	if [ $$status = 0 ]; then echo PASS; else echo "FAIL $(2)"; fi; exit $$status

# FLAT SPEF
# Both levels' SPEFs joined at the lane pins, built once for every session
# and again only when either SPEF's content changes.
$(CHECKS_DIR)/flat_spef.stamp: FORCE
	@flow/stamp $@ $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF) tests/flat_spef.py

$(FLAT_SPEF): $(CHECKS_DIR)/flat_spef.stamp
	python3 tests/flat_spef.py --top $(FLAT_TOP_SPEF) --block $(FLAT_LANE_SPEF) \
	  $(FLAT_COPIES:%=--copy %) --out $@

# FLAT TIMING
# One session for each mode and corner, so that make -j can run them side
# by side. A session that fails still leaves its log for the summary.
FLAT_SESSIONS := func.ss func.ff shift.ss shift.ff
FLAT_LOGS := $(FLAT_SESSIONS:%=$(CHECKS_DIR)/flat_timing.%.log)

$(CHECKS_DIR)/flat_timing.%.log: $(FLAT_SPEF) FORCE
	@mkdir -p $(@D)
	-$(call flat_env,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*))) \
	  $(STA_CHECK) tests/flat_timing.tcl > $@ 2>&1

flat-timing: $(FLAT_LOGS)
	@$(call summarize,$(FLAT_LOGS),flat timing does not close in every mode and corner)

# CLOCK REPORT
# The limits bind at SS. FF is reported for information.
CLOCK_LOGS := $(CHECKS_DIR)/clock_report.ss.log $(CHECKS_DIR)/clock_report.ff.log

$(CHECKS_DIR)/clock_report.%.log: $(FLAT_SPEF) FORCE
	@mkdir -p $(@D)
	-$(call flat_env,func,$*) $(STA_CHECK) tests/clock_report.tcl > $@ 2>&1

clock-report: $(CLOCK_LOGS)
	@$(call summarize,$(CLOCK_LOGS),the clock tree misses its skew or insertion limit)

# SLACK AT THE LANE PINS
# A report for the budgets document, not a check. SS is read for setup and
# FF for hold, every group in func and the scan groups in shift as well.
PIN_SLACK_LOGS := $(foreach mode,func shift,$(foreach corner,ss ff,$(CHECKS_DIR)/lane_pin_slack.$(mode).$(corner).log))
PIN_SLACK_GROUPS_shift := scan_in scan_out

$(CHECKS_DIR)/lane_pin_slack.%.log: $(FLAT_SPEF) FORCE
	@mkdir -p $(@D)
	-$(call flat_env,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*))) \
	  PIN_GROUPS="$(PIN_SLACK_GROUPS_$(word 1,$(subst ., ,$*)))" $(STA_CHECK) tests/lane_pin_slack.tcl > $@ 2>&1

lane-pin-slack: $(PIN_SLACK_LOGS)
	@status=0; for log in $(PIN_SLACK_LOGS); do \
	  sed -n '/^group /,$$p' $$log; tail -n 1 $$log | grep -qx DONE || { tail -n 3 $$log; status=1; }; \
	done; exit $$status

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
FLAT_SPEF_CASE = python3 tests/flat_spef.py --top tests/cases/flat_spef_top.spef \
	  --copy u_lane0 --copy u_lane1 --out $(CHECKS_DIR)/flat_spef_case.spef --block

test-flat-spef:
	@mkdir -p $(CHECKS_DIR)
	@$(FLAT_SPEF_CASE) tests/cases/flat_spef_block.spef > $(CHECKS_DIR)/flat_spef_case.log 2>&1 || \
	  { cat $(CHECKS_DIR)/flat_spef_case.log; echo "the stitcher failed on a good pair"; exit 1; }
	@grep -qx '\*D_NET \*4 0.012' $(CHECKS_DIR)/flat_spef_case.spef || \
	  { echo "in_net does not join the top and both copies with 0.012 pF"; exit 1; }
	@grep -qx '[0-9]* \*5:5 0.002' $(CHECKS_DIR)/flat_spef_case.spef || \
	  { echo "the joint u_lane0:y does not sum both sides' capacitance"; exit 1; }
	@! grep -q '\*[12]:' $(CHECKS_DIR)/flat_spef_case.spef || \
	  { echo "a lane pin is still a node of the flat SPEF"; exit 1; }
	@if $(FLAT_SPEF_CASE) tests/cases/flat_spef_block_missing.spef > $(CHECKS_DIR)/flat_spef_missing.log 2>&1; then \
	  echo "the stitcher joined a pair with a lane port net missing"; exit 1; fi
	@grep -q 'FAIL .* u_lane0:a has no net' $(CHECKS_DIR)/flat_spef_missing.log || \
	  { echo "the stitcher did not name the missing port net"; exit 1; }
	@echo "the stitcher joined tests/cases/flat_spef_block.spef and failed on flat_spef_block_missing.spef"

# The pin faults run on a copy of the SS view of the lane that lacks the
# limit of one pin, which tests/cases/flat_pin_fault.sdc names.
test-flat-timing: $(FLAT_SPEF)
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/absent.spef
	@if $(call flat_env,func,ss) LANE_SPEF=$(CHECKS_DIR)/absent.spef $(STA_CHECK) tests/flat_timing.tcl \
	  > $(CHECKS_DIR)/flat_timing_absent.log 2>&1; then \
	  echo "flat timing passed without the lane's SPEF"; exit 1; fi
	@tail -n 1 $(CHECKS_DIR)/flat_timing_absent.log | grep -q '^FAIL LANE_SPEF: .* does not exist' || \
	  { echo "flat timing did not report the missing SPEF"; exit 1; }
	@if $(call flat_env,func,ss) FLAT_SPEF=tests/cases/flat_spef_top.spef $(STA_CHECK) tests/flat_timing.tcl \
	  > $(CHECKS_DIR)/flat_timing_unstitched.log 2>&1; then \
	  echo "flat timing passed on a SPEF that is not stitched"; exit 1; fi
	@tail -n 1 $(CHECKS_DIR)/flat_timing_unstitched.log | grep -q '^FAIL FLAT_SPEF: .* does not record its top SPEF' || \
	  { echo "flat timing did not report the unstitched SPEF"; exit 1; }
	@if $(call flat_env,func,ss) TOP_SDC=tests/cases/flat_timing_fault.sdc $(STA_CHECK) tests/flat_timing.tcl \
	  > $(CHECKS_DIR)/flat_timing_fault.log 2>&1; then \
	  echo "flat timing passed with 5 ns of planted uncertainty"; exit 1; fi
	@for check in setup hold; do \
	  tail -n 1 $(CHECKS_DIR)/flat_timing_fault.log | grep -q "^FAIL.*$$check WNS -[0-9]" || \
	  { echo "flat timing did not report the planted $$check failure"; exit 1; }; done
	@if $(call flat_env,func,ss) LANE_VIEWS=$(CHECKS_DIR)/absent $(STA_CHECK) tests/flat_timing.tcl \
	  > $(CHECKS_DIR)/flat_timing_no_view.log 2>&1; then \
	  echo "flat timing passed without the lane's view"; exit 1; fi
	@tail -n 1 $(CHECKS_DIR)/flat_timing_no_view.log | grep -q '^FAIL LANE_VIEWS: .* does not exist' || \
	  { echo "flat timing did not report the missing view"; exit 1; }
	@unlimited=$$(sed -n 's/^# no limit: //p' tests/cases/flat_pin_fault.sdc); \
	  mkdir -p $(CHECKS_DIR)/views_fault; \
	  cp $(FLAT_LANE_VIEWS)/cmp_lane_pin_slews_ss.tsv $(CHECKS_DIR)/views_fault/; \
	  awk -v pin="$$unlimited" '$$0 ~ "pin\\(\"?" pin "\"?\\)" {inside = 1; depth = 0} \
	    inside {depth += gsub(/{/, "{"); depth -= gsub(/}/, "}"); if ($$1 == "max_transition") next; if (depth == 0) inside = 0} \
	    {print}' $(FLAT_LANE_VIEWS)/cmp_lane_ss.lib > $(CHECKS_DIR)/views_fault/cmp_lane_ss.lib; \
	  [ $$(grep -c max_transition $(CHECKS_DIR)/views_fault/cmp_lane_ss.lib) -lt $$(grep -c max_transition $(FLAT_LANE_VIEWS)/cmp_lane_ss.lib) ] || \
	  { echo "no max_transition of $$unlimited was removed from the view copy"; exit 1; }
	@if $(call flat_env,func,ss) TOP_SDC=tests/cases/flat_pin_fault.sdc LANE_VIEWS=$(CHECKS_DIR)/views_fault \
	  $(STA_CHECK) tests/flat_timing.tcl > $(CHECKS_DIR)/flat_pin_fault.log 2>&1; then \
	  echo "flat timing passed with a planted slow lane input"; exit 1; fi
	@slow=$$(sed -n 's/^# slow: //p' tests/cases/flat_pin_fault.sdc); \
	  tail -n 1 $(CHECKS_DIR)/flat_pin_fault.log | grep -qF "slew over the lane's own figure at" || \
	  { echo "flat timing did not fail on the slew at the lane inputs"; exit 1; }; \
	  tail -n 1 $(CHECKS_DIR)/flat_pin_fault.log | grep -qF "(worst $$slow " || \
	  { echo "flat timing did not name $$slow as the worst slew"; exit 1; }
	@unlimited=$$(sed -n 's/^# no limit: //p' tests/cases/flat_pin_fault.sdc); \
	  tail -n 1 $(CHECKS_DIR)/flat_pin_fault.log | grep -qF "(first: u_lane0/$$unlimited has no max_transition)" || \
	  { echo "flat timing did not name u_lane0/$$unlimited, which has no limit"; exit 1; }
	@echo "flat timing failed without a SPEF, on an unstitched SPEF, on tests/cases/flat_timing_fault.sdc," \
	  "without the lane's view, and on tests/cases/flat_pin_fault.sdc"

test-clock-report: $(FLAT_SPEF)
	@mkdir -p $(CHECKS_DIR)
	@if $(call flat_env,func,ss) TOP_SDC=tests/cases/clock_report_fault.sdc $(STA_CHECK) tests/clock_report.tcl \
	  > $(CHECKS_DIR)/clock_report_fault.log 2>&1; then \
	  echo "clock report passed with planted faults"; exit 1; fi
	@for fault in $$(sed -n 's/^# fault: //p' tests/cases/clock_report_fault.sdc); do \
	  tail -n 1 $(CHECKS_DIR)/clock_report_fault.log | grep -q "^FAIL.*$$fault [0-9]" || \
	  { echo "clock report missed $$fault"; exit 1; }; done
	@grep -q '^latest sink u_lane2/' $(CHECKS_DIR)/clock_report_fault.log || \
	  { echo "clock report did not find the slowed lane 2 latest"; exit 1; }
	@grep -q '^tap spread .* to u_lane3 at ' $(CHECKS_DIR)/clock_report_fault.log || \
	  { echo "clock report did not find the slowed tap of lane 3"; exit 1; }
	@awk '$$1 ~ /^u_lane[0-3]$$/ && NF == 6 && $$5 > spread {spread = $$5; lane = $$1} END {exit lane != "u_lane2"}' \
	  $(CHECKS_DIR)/clock_report_fault.log || \
	  { echo "clock report did not give lane 2 the largest spread"; exit 1; }
	@awk 'NF == 5 && $$3 ~ /^(earliest|latest)$$/ {rows++; if ($$3 == "latest" && $$4 > last) {last = $$4; level = $$1}} \
	  END {exit rows != 10 || level != "u_lane2"}' $(CHECKS_DIR)/clock_report_fault.log || \
	  { echo "clock report did not list the flops of every level with the latest in lane 2"; exit 1; }
	@echo "clock report failed on tests/cases/clock_report_fault.sdc"

test-partition-checks:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) partition-checks PARTITION_EDITS=tests/cases/partition_faults.tcl \
	  CHECKS_DIR=$(CHECKS_DIR)/faults > /dev/null; then \
	  echo "partition checks passed with planted faults"; exit 1; fi
	@sed -n 's/^# fault: //p' tests/cases/partition_faults.tcl | while read -r fault; do \
	  tail -n 1 $(CHECKS_DIR)/faults/partition_checks.log | grep -qF "$$fault " || \
	  { echo "partition checks missed $$fault"; exit 1; }; done
	@echo "partition checks failed on every fault in tests/cases/partition_faults.tcl"
