FLOW_HOME ?= /opt/orfs/flow
# The flow scripts read the platform from the environment.
export FLOW_HOME
# Python with KLayout's module, for the GDS writer and the pictures.
PYTHON_EXE ?= /opt/eda/bin/python3
KIT := $(FLOW_HOME)/platforms/asap7
BUILD := build/flow
# Thread counts are pinned, because the placer, the resizer and the router
# give other results at another count, and a command line cannot change
# them. The count is part of each routing stage's stamp. The lane's
# detailed route and ECO run alone on the machine's 15 cores and take 14.
# The top's routing stages run beside the lane's sign-off (4) and take 10.
# Every other stage takes 4.
override THREADS := 4
override ROUTE_THREADS := 14
override TOP_ROUTE_THREADS := 10
override SIGNOFF_TOP_THREADS := 8

OPENROAD := openroad -exit -no_splash -threads $(THREADS)
YOSYS := yosys -q
STAMP := flow/stamp
# Each stage's wall time goes to one list in the build folder.
TIMED = flow/timed $(BUILD)/stage_times.txt $@

LANE := $(BUILD)/cmp_lane
TOP := $(BUILD)/waxwing_cmp
LIB := $(BUILD)/lib

LANE_RTL ?= $(shell jq -r '.files[]' designs/cmp_lane.json)
TOP_RTL ?= $(shell jq -r '.files[]' designs/waxwing_cmp.json)

FLOW_LIB := $(wildcard flow/lib/*.tcl)

.PHONY: picture-lane picture-top help synth-lane floorplan-lane pdn-lane global-lane place-lane clock-lane views-place-lane \
	synth-top floorplan-top check-floorplan test-check-floorplan test-flow-checks \
	early-lane early-top \
	ci clean FORCE

help:
	@echo "make synth-lane            lane synthesis ($(LANE)/synth.v)"
	@echo "make floorplan-lane        die, SRAMs, pins, taps and scan swap"
	@echo "make pdn-lane              lane power grid"
	@echo "make global-lane           global placement and scan stitching"
	@echo "make place-lane            detailed placement and the timing report"
	@echo "make clock-lane            lane clock tree (trial)"
	@echo "make views-place-lane      lane abstract and timing views from placement (estimates, for the early top check)"
	@echo "make grt-lane              lane global route, stops on overflow (trial)"
	@echo "make route-lane            lane detailed route, fill and extracted timing"
	@echo "make synth-top             top synthesis, the lane as a black box"
	@echo "make floorplan-top         strip floorplan on the lane abstract (estimate)"
	@echo "make check-floorplan       floorplan and scan targets on the placed lane"
	@echo "make test-check-floorplan  the same check must fail on tests/cases/floorplan_faults.tcl"
	@echo "make test-flow-checks      the flow's own stops must fail on planted faults"
	@echo "make early-lane early-top  signoff --early on the placed lane and the top netlist"
	@echo "make eco-lane              repair and reroute on the routed lane"
	@echo "make swap-lane             threshold swaps in place for the setup misses that the ECO leaves"
	@echo "make final-lane            lane final database, DEF, netlist, SPEF and SDC"
	@echo "make views-lane-final      lane abstract, netlist, SPEF and Liberty per corner from the routed lane"
	@echo "make gds-lane gds-top      GDS of each level"
	@echo "make test-gds              the GDS writer must fail on tests/cases/gds_hole.def"
	@echo "make handoff               hand-off views of both levels in $(BUILD)/handoff, checked"
	@echo "make test-handoff          the hand-off check must fail on the planted views in tests/cases/"
	@echo "make ci                    everything CI runs from an empty build/"
	@echo "make clean                 removes $(BUILD)"

# LIBERTY
# Yosys and ABC read the kit's compressed Liberty only once it is unpacked.
SYNTH_GROUPS := AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120
SYNTH_LIBS := $(foreach vt,RVT LVT,$(patsubst %,$(LIB)/asap7sc7p5t_%.lib,$(subst %,$(vt),$(SYNTH_GROUPS)))) \
	$(KIT)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(KIT)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
FLOP_LIB := $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

$(LIB)/%.lib: $(KIT)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# SYNTHESIS
SYNTH_ENV = CLOCK_PERIOD_PS=941 \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	FLOP_LIB="$(FLOP_LIB)" \
	DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*" \
	ABC_DRIVER="BUFx4_ASAP7_75t_R" \
	ABC_LOAD_FF=5 \
	TIE_HIGH="TIEHIx1_ASAP7_75t_R H" \
	TIE_LOW="TIELOx1_ASAP7_75t_R L"

synth-lane: $(LANE)/synth.v

$(LANE)/synth.stamp: FORCE
	@STAMP_SETTINGS='$(SYNTH_ENV)' $(STAMP) $@ $(LANE_RTL) flow/synth.tcl

$(LANE)/synth.v: $(LANE)/synth.stamp $(SYNTH_LIBS)
	$(TIMED) env $(SYNTH_ENV) BLOCK=cmp_lane BLOCK_DIR=$(LANE) RTL_FILES="$(LANE_RTL)" \
	SYNTH_BLACKBOXES="" MACRO_LIBS="$(KIT)/lib/NLDM/fakeram7_128x64.lib" \
	$(YOSYS) -l $(LANE)/synth.log -c flow/synth.tcl

# LANE FLOW
LANE_SETUP := flow/cmp_lane/setup.tcl $(FLOW_LIB)
LANE_RUN = $(TIMED) env BLOCK_DIR=$(LANE) $(OPENROAD)

floorplan-lane: $(LANE)/1_floorplan.odb
pdn-lane: $(LANE)/2_pdn.odb
global-lane: $(LANE)/3_global.odb
place-lane: $(LANE)/4_place.odb

$(LANE)/1_floorplan.stamp: $(LANE)/synth.v FORCE
	@$(STAMP) $@ $(LANE)/synth.v flow/cmp_lane/floorplan.tcl $(LANE_SETUP) constraints/cmp_lane_func.sdc
$(LANE)/1_floorplan.odb: $(LANE)/synth.v $(LANE)/1_floorplan.stamp
	$(LANE_RUN) -log $(LANE)/1_floorplan.log flow/cmp_lane/floorplan.tcl

$(LANE)/2_pdn.stamp: $(LANE)/1_floorplan.odb FORCE
	@$(STAMP) $@ $(LANE)/1_floorplan.odb flow/cmp_lane/pdn.tcl $(LANE_SETUP)
$(LANE)/2_pdn.odb: $(LANE)/1_floorplan.odb $(LANE)/2_pdn.stamp
	$(LANE_RUN) -log $(LANE)/2_pdn.log flow/cmp_lane/pdn.tcl

$(LANE)/3_global.stamp: $(LANE)/2_pdn.odb FORCE
	@$(STAMP) $@ $(LANE)/2_pdn.odb flow/cmp_lane/global.tcl $(LANE_SETUP) constraints/cmp_lane_func.sdc
$(LANE)/3_global.odb: $(LANE)/2_pdn.odb $(LANE)/3_global.stamp
	$(LANE_RUN) -log $(LANE)/3_global.log flow/cmp_lane/global.tcl

$(LANE)/4_place.stamp: $(LANE)/3_global.odb FORCE
	@$(STAMP) $@ $(LANE)/3_global.odb flow/cmp_lane/place.tcl $(LANE_SETUP) constraints/cmp_lane_func.sdc
$(LANE)/4_place.odb: $(LANE)/3_global.odb $(LANE)/4_place.stamp
	$(LANE_RUN) -log $(LANE)/4_place.log flow/cmp_lane/place.tcl

clock-lane: $(LANE)/5_cts.odb

$(LANE)/5_cts.stamp: $(LANE)/4_place.odb FORCE
	@$(STAMP) $@ $(LANE)/4_place.odb flow/cmp_lane/clock.tcl flow/scan_order.tcl flow/cmp_lane/corners.tcl $(LANE_SETUP) \
	  constraints/cmp_lane_func.sdc constraints/cmp_lane_shift.sdc
$(LANE)/5_cts.odb: $(LANE)/4_place.odb $(LANE)/5_cts.stamp
	$(LANE_RUN) -log $(LANE)/5_cts.log flow/cmp_lane/clock.tcl

views-place-lane: $(LANE)/views_place/cmp_lane.lef

$(LANE)/views_place.stamp: $(LANE)/4_place.odb FORCE
	@$(STAMP) $@ $(LANE)/4_place.odb flow/cmp_lane/views_place.tcl $(LANE_SETUP) constraints/cmp_lane_func.sdc
$(LANE)/views_place/cmp_lane.lef: $(LANE)/4_place.odb $(LANE)/views_place.stamp
	for corner in ss tt ff; do \
	  CORNER=$$corner $(LANE_RUN) -log $(LANE)/views_place_$$corner.log flow/cmp_lane/views_place.tcl || exit 1; \
	done

# The top's floorplan and later stages read the views of the routed lane.
$(LANE)/views/cmp_lane.lef: $(LANE)/views/cmp_lane_ff.lib

# LANE ROUTING
.PHONY: grt-lane route-lane eco-lane swap-lane

grt-lane: $(LANE)/6_grt.odb
route-lane: $(LANE)/7_route.odb

$(LANE)/6_grt.stamp: $(LANE)/5_cts.odb FORCE
	@$(STAMP) $@ $(LANE)/5_cts.odb flow/cmp_lane/grt.tcl flow/scan_order.tcl flow/cmp_lane/corners.tcl $(LANE_SETUP) constraints/cmp_lane_func.sdc
$(LANE)/6_grt.odb: $(LANE)/5_cts.odb $(LANE)/6_grt.stamp
	$(LANE_RUN) -log $(LANE)/6_grt.log flow/cmp_lane/grt.tcl

$(LANE)/7_route.stamp: $(LANE)/6_grt.odb FORCE
	@STAMP_SETTINGS='threads $(ROUTE_THREADS)' $(STAMP) $@ $(LANE)/6_grt.odb flow/cmp_lane/route.tcl flow/cmp_lane/corners.tcl $(LANE_SETUP) constraints/cmp_lane_func.sdc
$(LANE)/7_route.odb: $(LANE)/6_grt.odb $(LANE)/7_route.stamp
	$(TIMED) env BLOCK_DIR=$(LANE) openroad -exit -no_splash -threads $(ROUTE_THREADS) -log $(LANE)/7_route.log flow/cmp_lane/route.tcl

# Hold buffers of a lane stage by the pin they end on and by clock group,
# for the run records (make hold-report-lane STAGE=6_grt).
.PHONY: hold-report-lane
hold-report-lane:
	BLOCK_DIR=$(LANE) STAGE=$(STAGE) $(OPENROAD) -log $(LANE)/$(STAGE).hold.log flow/cmp_lane/hold_report.tcl

# The ECO stage repairs what extraction shows on the routed lane and
# routes the touched nets again.
eco-lane: $(LANE)/8_eco.odb

$(LANE)/8_eco.stamp: $(LANE)/7_route.odb FORCE
	@STAMP_SETTINGS='threads $(ROUTE_THREADS)' $(STAMP) $@ $(LANE)/7_route.odb $(LANE)/7_route.spef flow/cmp_lane/eco.tcl flow/eco_route.tcl flow/scan_order.tcl flow/cmp_lane/corners.tcl \
	  $(LANE_SETUP) constraints/cmp_lane_func.sdc
$(LANE)/8_eco.odb: $(LANE)/7_route.odb $(LANE)/8_eco.stamp
	$(TIMED) env BLOCK_DIR=$(LANE) openroad -exit -no_splash -threads $(ROUTE_THREADS) -log $(LANE)/8_eco.log flow/cmp_lane/eco.tcl

# The swap stage takes the setup misses that the ECO's new routes leave
# by threshold swaps in place, which change no wire.
swap-lane: $(LANE)/9_swap.odb

$(LANE)/9_swap.stamp: $(LANE)/8_eco.odb FORCE
	@$(STAMP) $@ $(LANE)/8_eco.odb $(LANE)/8_eco.spef $(LANE)/8_eco.drc.rpt flow/cmp_lane/swap.tcl flow/threshold_swap.tcl flow/scan_order.tcl \
	  flow/cmp_lane/corners.tcl $(LANE_SETUP) constraints/cmp_lane_func.sdc
$(LANE)/9_swap.odb: $(LANE)/8_eco.odb $(LANE)/9_swap.stamp
	$(LANE_RUN) -log $(LANE)/9_swap.log flow/cmp_lane/swap.tcl

# TOP FLOW
synth-top: $(TOP)/synth.v

$(TOP)/synth.stamp: FORCE
	@STAMP_SETTINGS='$(SYNTH_ENV)' $(STAMP) $@ $(TOP_RTL) flow/synth.tcl

$(TOP)/synth.v: $(TOP)/synth.stamp $(SYNTH_LIBS)
	$(TIMED) env $(SYNTH_ENV) BLOCK=waxwing_cmp BLOCK_DIR=$(TOP) RTL_FILES="$(TOP_RTL)" \
	SYNTH_BLACKBOXES="cmp_lane" MACRO_LIBS="$(KIT)/lib/NLDM/fakeregfile_128x64.lib $(KIT)/lib/NLDM/fakeram7_128x64.lib" \
	$(YOSYS) -l $(TOP)/synth.log -c flow/synth.tcl

TOP_SETUP := flow/waxwing_cmp/setup.tcl flow/eco_route.tcl $(FLOW_LIB)
# The top reads the views of the routed lane.
TOP_VIEWS := $(LANE)/views
TOP_RUN = $(TIMED) env BLOCK_DIR=$(TOP) LANE_VIEWS=$(TOP_VIEWS) $(OPENROAD)

floorplan-top: $(TOP)/1_floorplan.odb

$(TOP)/1_floorplan.stamp: $(TOP)/synth.v $(TOP_VIEWS)/cmp_lane.lef FORCE
	@$(STAMP) $@ $(TOP)/synth.v $(TOP_VIEWS)/cmp_lane.lef \
	  flow/waxwing_cmp/floorplan.tcl $(TOP_SETUP) constraints/waxwing_cmp_func.sdc
$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(TOP_VIEWS)/cmp_lane.lef $(TOP)/1_floorplan.stamp
	$(TOP_RUN) -log $(TOP)/1_floorplan.log flow/waxwing_cmp/floorplan.tcl

# CHECKS
check-floorplan: $(LANE)/4_place.odb
	BLOCK_DIR=$(LANE) $(OPENROAD) -log $(LANE)/check_floorplan.log tests/check_floorplan.tcl

test-check-floorplan: $(LANE)/4_place.odb
	@if BLOCK_DIR=$(LANE) FLOORPLAN_EDITS=tests/cases/floorplan_faults.tcl \
	  $(OPENROAD) -log $(LANE)/check_floorplan_faults.log tests/check_floorplan.tcl; then \
	  echo "check_floorplan passed a floorplan with planted faults"; exit 1; fi
	@for fault in $$(sed -n 's/^# fault: //p' tests/cases/floorplan_faults.tcl); do \
	  grep -q "FAIL $$fault" $(LANE)/check_floorplan_faults.log || \
	  { echo "check_floorplan missed $$fault"; exit 1; }; done
	@echo "check_floorplan failed on every planted fault"

test-flow-checks: $(LANE)/4_place.odb
	BLOCK_DIR=$(LANE) $(OPENROAD) -log $(LANE)/check_flow_faults.log tests/check_flow_faults.tcl

early-lane: $(LANE)/4_place.odb
	signoff run signoff/cmp_lane.toml -j $(THREADS) --early $(LANE)/4_place.odb --out $(BUILD)/signoff/cmp_lane.early

early-top: $(TOP)/synth.v $(LANE)/views_place/cmp_lane.lef
	signoff run signoff/waxwing_cmp.toml -j $(THREADS) -D lane_views=$(LANE)/views_place \
	  --early $(TOP)/synth.v --out $(BUILD)/signoff/waxwing_cmp.early

ci: place-lane synth-top check-floorplan test-check-floorplan test-flow-checks early-lane early-top test-gds test-flat-spef \
	test-handoff

clean:
	rm -rf $(BUILD)

FORCE:

include flow/handoff.mk

# TESTS
# The README's test command. Function checks run beside the flow.
.PHONY: test model-test function-lane function-top

model-test:
	python3 -m pytest -q tests/test_model.py

function-lane:
	signoff run signoff/cmp_lane.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/cmp_lane.function

function-top:
	signoff run signoff/waxwing_cmp.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/waxwing_cmp.function

test: model-test function-lane function-top ci xcheck test-xcheck
	@echo "test: 6 passed, 0 failed (model tests, lane and top function checks, flow checks, four-state check and its planted fault)"

# PICTURES
picture-lane: $(LANE)/4_place.odb
	echo 'read_db $(LANE)/4_place.odb; write_def $(LANE)/4_place.def' > $(LANE)/picture.tcl
	$(OPENROAD) $(LANE)/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(LANE)/4_place.def runs/lane_placement.png 480 \
	  $(KIT)/lef/fakeram7_128x64.lef

picture-top: $(TOP)/6_final.odb
	PICTURE_LAYERS="M6 M7 OUTLINE" $(PYTHON_EXE) flow/picture.py $(TOP)/6_final.def runs/top_final.png 700 \
	  $(KIT)/lef/fakeregfile_128x64.lef $(LANE)/views/cmp_lane.lef

# OWN CHECKS
# Both simulations run in Icarus. Each bench prints BENCH PASS only when
# every check held.
.PHONY: xcheck test-xcheck

SIMS := $(BUILD)/sims
IVERILOG := iverilog -g2012

XCHECK_RTL ?= rtl/cmp_pkg.sv $(filter-out rtl/cmp_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard sim/*.sv)
XCHECK_NAME ?= xcheck

xcheck:
	@mkdir -p $(SIMS)
	$(IVERILOG) -o $(SIMS)/$(XCHECK_NAME).vvp -s xcheck_tb $(XCHECK_RTL) tests/xcheck_tb.sv \
	  2> $(SIMS)/$(XCHECK_NAME).build.log || { cat $(SIMS)/$(XCHECK_NAME).build.log; exit 1; }
	vvp -n $(SIMS)/$(XCHECK_NAME).vvp > $(SIMS)/$(XCHECK_NAME).log || { cat $(SIMS)/$(XCHECK_NAME).log; exit 1; }
	@grep -v 'finish called' $(SIMS)/$(XCHECK_NAME).log
	@grep -qx "BENCH PASS" $(SIMS)/$(XCHECK_NAME).log

test-xcheck:
	@rm -f $(SIMS)/xcheck_fault.log
	@if $(MAKE) --no-print-directory xcheck XCHECK_NAME=xcheck_fault \
	  XCHECK_RTL="$(subst rtl/reset_sync.sv,tests/cases/xcheck_fault.sv,$(XCHECK_RTL))"; then \
	  echo "xcheck passed a design whose top logic is never reset"; exit 1; fi
	@grep -q "^FAIL m_axis_tlast is x" $(SIMS)/xcheck_fault.log || \
	  { echo "xcheck did not report the unreset m_axis_tlast"; exit 1; }
	@echo "xcheck failed on tests/cases/xcheck_fault.sv"

include flow/waxwing_cmp/stages.mk
include tests/scan.mk
include tests/checks.mk

# TOP POWER GRID AND PLACEMENT
# These stages run on the lane's views from placement, so their figures
# are estimates until the lane is routed.
.PHONY: pdn-top global-top place-top drop-top

pdn-top: $(TOP)/2_pdn.odb
global-top: $(TOP)/3_global.odb
place-top: $(TOP)/4_place.odb

$(TOP)/2_pdn.stamp: $(TOP)/1_floorplan.odb FORCE
	@$(STAMP) $@ $(TOP)/1_floorplan.odb flow/waxwing_cmp/pdn.tcl $(TOP_SETUP)
$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb $(TOP)/2_pdn.stamp
	$(TOP_RUN) -log $(TOP)/2_pdn.log flow/waxwing_cmp/pdn.tcl

$(TOP)/3_global.stamp: $(TOP)/2_pdn.odb FORCE
	@$(STAMP) $@ $(TOP)/2_pdn.odb flow/waxwing_cmp/global.tcl $(TOP_SETUP) constraints/waxwing_cmp_func.sdc
$(TOP)/3_global.odb: $(TOP)/2_pdn.odb $(TOP)/3_global.stamp
	$(TOP_RUN) -log $(TOP)/3_global.log flow/waxwing_cmp/global.tcl

$(TOP)/4_place.stamp: $(TOP)/3_global.odb FORCE
	@$(STAMP) $@ $(TOP)/3_global.odb flow/waxwing_cmp/place.tcl $(TOP_SETUP) constraints/waxwing_cmp_func.sdc
$(TOP)/4_place.odb: $(TOP)/3_global.odb $(TOP)/4_place.stamp
	$(TOP_RUN) -log $(TOP)/4_place.log flow/waxwing_cmp/place.tcl

drop-top: $(TOP)/4_place.odb
	$(TOP_RUN) -log $(TOP)/4_place.drop.log flow/waxwing_cmp/drop.tcl

# SIGN-OFF
# From an empty build folder: both levels to GDS, the sign-off command on
# each, and the project's own checks. A failing step does not stop the
# ones after it, except that nothing runs after a level's build has
# failed, since the later steps would each start that build again at the
# same time. The lane's sign-off run goes side by side with the top's
# build, and the top's with the own checks. The top's run reads the lane's
# report for its levels check, so it starts once the lane's has ended.
# --record renews runs/signoff.csv.
.PHONY: signoff signoff-lane signoff-top

CHECK_STEPS := flat-timing clock-report lane-pin-slack partition-checks scan-shift-lane scan-shift-top xcheck handoff

signoff-lane: $(LANE)/6_final.gds $(LANE)/views/cmp_lane_ff.lib
	$(TIMED) signoff run signoff/cmp_lane.toml -j $(THREADS) --record --out build/signoff/cmp_lane \
	  > $(BUILD)/signoff-lane.log 2>&1; status=$$?; tail -1 $(BUILD)/signoff-lane.log; exit $$status

signoff-top: $(TOP)/6_final.gds $(LANE)/views/cmp_lane_ff.lib
	$(TIMED) signoff run signoff/waxwing_cmp.toml -j $(SIGNOFF_TOP_THREADS) --record --out build/signoff/waxwing_cmp \
	  > $(BUILD)/signoff-top.log 2>&1; status=$$?; tail -1 $(BUILD)/signoff-top.log; exit $$status

signoff:
	@failed=""; start=$$(date +%s); \
	$(MAKE) --no-print-directory gds-lane views-lane-final || \
	  { echo "make signoff: failed: lane-build, later steps not run"; exit 1; }; \
	$(MAKE) --no-print-directory signoff-lane & lane=$$!; \
	$(MAKE) --no-print-directory gds-top || failed="$$failed top-build"; \
	wait $$lane || failed="$$failed signoff-lane"; \
	if [ -n "$$failed" ] && echo "$$failed" | grep -q top-build; then \
	  echo "make signoff: failed:$$failed, later steps not run"; exit 1; fi; \
	$(MAKE) --no-print-directory signoff-top & top=$$!; \
	for step in $(CHECK_STEPS); do \
	  flow/timed $(BUILD)/stage_times.txt $$step $(MAKE) --no-print-directory -j 4 $$step || failed="$$failed $$step"; \
	done; \
	wait $$top || failed="$$failed signoff-top"; \
	echo "lane: $$(tail -1 $(BUILD)/signoff-lane.log 2>/dev/null)"; \
	echo "top: $$(tail -1 $(BUILD)/signoff-top.log 2>/dev/null)"; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes, stage times in $(BUILD)/stage_times.txt"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
