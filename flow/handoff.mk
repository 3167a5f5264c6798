# LANE FINAL STAGE AND VIEWS
.PHONY: final-lane gds-lane views-lane-final gds-top test-gds

final-lane: $(LANE)/6_final.odb
gds-lane: $(LANE)/6_final.gds
views-lane-final: $(LANE)/views/cmp_lane_ff.lib
gds-top: $(TOP)/6_final.gds

$(LANE)/6_final.stamp: $(LANE)/9_swap.odb FORCE
	@$(STAMP) $@ $(LANE)/9_swap.odb $(LANE)/9_swap.spef flow/cmp_lane/final.tcl $(LANE_SETUP) \
	  constraints/cmp_lane_func.sdc
$(LANE)/6_final.odb: $(LANE)/9_swap.odb $(LANE)/6_final.stamp
	$(LANE_RUN) -log $(LANE)/6_final.log flow/cmp_lane/final.tcl

# One session per corner. The ss session also writes the abstract and
# copies the netlist and SPEF, and ff comes last.
$(LANE)/views_final.stamp: $(LANE)/6_final.odb FORCE
	@$(STAMP) $@ $(LANE)/6_final.odb $(LANE)/6_final.spef $(LANE)/6_final.v flow/cmp_lane/views.tcl \
	  $(LANE_SETUP) constraints/cmp_lane_func.sdc
$(LANE)/views/cmp_lane_ff.lib: $(LANE)/6_final.odb $(LANE)/views_final.stamp
	for corner in ss tt ff; do \
	  CORNER=$$corner $(LANE_RUN) -log $(LANE)/views_$$corner.log flow/cmp_lane/views.tcl || exit 1; \
	done

# GDS
# The kit ships no layout for either SRAM, so their cells stay empty in
# the GDS as in the stock flow, and only they may. The kit's DEF reader
# setting of 0.25 nm against the DEF's 1 nm gives a warning on every run.
KIT_LYT := $(KIT)/KLayout/asap7.lyt
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
KIT_GDS := $(foreach flavor,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS := $(PYTHON_EXE) flow/gds.py --tech $(KIT_LYT) --gds $(KIT_GDS)

LANE_GDS_ARGS = --def $(LANE)/6_final.def --top cmp_lane \
	--lef $(KIT_LEFS) $(KIT)/lef/fakeram7_128x64.lef \
	--allow-empty fakeram7_128x64

$(LANE)/gds.stamp: $(LANE)/6_final.odb FORCE
	@STAMP_SETTINGS='$(LANE_GDS_ARGS)' $(STAMP) $@ $(LANE)/6_final.def flow/gds.py
$(LANE)/6_final.gds: $(LANE)/6_final.odb $(LANE)/gds.stamp
	$(GDS) $(LANE_GDS_ARGS) --out $@ > $(LANE)/6_final.gds.log 2>&1 || { cat $(LANE)/6_final.gds.log; exit 1; }
	@cat $(LANE)/6_final.gds.log

# The top's DEF places the lane by its abstract, whose cell is then
# filled from the lane's own GDS.
TOP_GDS_ARGS = --def $(TOP)/6_final.def --top waxwing_cmp \
	--lef $(KIT_LEFS) $(KIT)/lef/fakeram7_128x64.lef $(KIT)/lef/fakeregfile_128x64.lef $(LANE)/views/cmp_lane.lef \
	--block $(LANE)/6_final.gds \
	--allow-empty fakeram7_128x64 fakeregfile_128x64

$(TOP)/gds.stamp: $(TOP)/6_final.odb $(LANE)/6_final.gds FORCE
	@STAMP_SETTINGS='$(TOP_GDS_ARGS)' $(STAMP) $@ $(TOP)/6_final.def $(LANE)/6_final.gds \
	  $(LANE)/views/cmp_lane.lef flow/gds.py
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(LANE)/6_final.gds $(TOP)/gds.stamp
	$(GDS) $(TOP_GDS_ARGS) --out $@ > $(TOP)/6_final.gds.log 2>&1 || { cat $(TOP)/6_final.gds.log; exit 1; }
	@cat $(TOP)/6_final.gds.log

# GDS CHECK
# The case places a cell that only a LEF knows. The stream must stop and
# name it, and must pass once the cell is allowed empty.
GDS_TEST := $(BUILD)/gds_test
GDS_CASE = --def tests/cases/gds_hole.def --top gds_hole_case \
	--lef $(KIT_LEFS) tests/cases/gds_hole.lef

test-gds:
	@mkdir -p $(GDS_TEST)
	@rm -f $(GDS_TEST)/gds_hole.gds $(GDS_TEST)/gds_hole_allowed.gds
	@if $(GDS) $(GDS_CASE) --out $(GDS_TEST)/gds_hole.gds > $(GDS_TEST)/gds_hole.log 2>&1; then \
	  cat $(GDS_TEST)/gds_hole.log; echo "gds.py streamed a DEF with a cell that has no layout"; exit 1; fi
	@grep -q "ERROR gds_hole has no layout" $(GDS_TEST)/gds_hole.log || \
	  { cat $(GDS_TEST)/gds_hole.log; echo "gds.py did not name gds_hole"; exit 1; }
	@test ! -e $(GDS_TEST)/gds_hole.gds || { echo "gds.py left a GDS behind"; exit 1; }
	@$(GDS) $(GDS_CASE) --allow-empty gds_hole --out $(GDS_TEST)/gds_hole_allowed.gds \
	  > $(GDS_TEST)/gds_hole_allowed.log 2>&1 || \
	  { cat $(GDS_TEST)/gds_hole_allowed.log; echo "gds.py failed on the allowed case"; exit 1; }
	@echo "gds.py failed on tests/cases/gds_hole.def and passed it with gds_hole allowed empty"

# HAND-OFF
# The set that chip integration receives, copied from the final databases
# into one folder. The folder is emptied first, so that no view of an
# earlier run is handed over, and a source that is missing is left for the
# check to name.
.PHONY: handoff test-handoff

HANDOFF := $(BUILD)/handoff
HANDOFF_CHECK = python3 flow/handoff.py --power VDD --ground VSS

# The kit has one set of RC rules, so the slow and fast SPEF of each level
# are copies of the same extraction.
HANDOFF_FILES := \
	$(TOP)/6_final.gds:waxwing_cmp.gds \
	$(LANE)/6_final.gds:cmp_lane.gds \
	$(LANE)/views/cmp_lane.lef:cmp_lane.lef \
	$(foreach corner,ss tt ff,$(LANE)/views/cmp_lane_$(corner).lib:cmp_lane_$(corner).lib) \
	$(TOP)/6_final.v:waxwing_cmp.v \
	$(LANE)/6_final.v:cmp_lane.v \
	$(foreach corner,ss ff,$(TOP)/6_final.spef:waxwing_cmp_$(corner).spef $(LANE)/6_final.spef:cmp_lane_$(corner).spef) \
	$(foreach level,waxwing_cmp cmp_lane,$(foreach mode,func shift,constraints/$(level)_$(mode).sdc:$(level)_$(mode).sdc))
HANDOFF_VIEWS := $(foreach pair,$(HANDOFF_FILES),$(HANDOFF)/$(lastword $(subst :, ,$(pair))))

# The lane routes on M1 to M5, which its abstract must block.
handoff: $(TOP)/6_final.gds $(LANE)/6_final.gds $(LANE)/views/cmp_lane_ff.lib
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@for pair in $(HANDOFF_FILES); do \
	  from=$${pair%%:*}; \
	  if [ -e $$from ]; then cp $$from $(HANDOFF)/$${pair##*:} || exit 1; fi; \
	done
	@$(HANDOFF_CHECK) --module cmp_lane --netlist $(HANDOFF)/cmp_lane.v --obstructions M1 M2 M3 M4 M5 \
	  --views $(HANDOFF_VIEWS) > $(BUILD)/handoff.log 2>&1; status=$$?; cat $(BUILD)/handoff.log; exit $$status

# HAND-OFF CHECK
# The good case must pass, and every planted fault must fail on its own
# line, which names it.
HANDOFF_TEST := $(BUILD)/handoff_test
HANDOFF_CASE = $(HANDOFF_CHECK) --netlist tests/cases/handoff_lane.v --obstructions M1 M2
HANDOFF_FAULTS := tests/cases/handoff_missing_pin.lef tests/cases/handoff_no_supply.lef \
	tests/cases/handoff_no_obstruction.lef tests/cases/handoff_wrong_direction.lib tests/cases/handoff_empty.sdc \
	$(HANDOFF_TEST)/absent.gds

# $(1) is the view, $(2) the fault that its line must name.
handoff_fault = grep -F "FAIL $(1): " $(HANDOFF_TEST)/faults.log | grep -qF "$(2)" || \
	{ cat $(HANDOFF_TEST)/faults.log; echo "the hand-off check did not report $(2) in $(1)"; exit 1; }

test-handoff:
	@mkdir -p $(HANDOFF_TEST)
	@rm -f $(HANDOFF_TEST)/absent.gds
	@$(HANDOFF_CASE) --module handoff_lane \
	  --views tests/cases/handoff_lane.v tests/cases/handoff_lane.lef tests/cases/handoff_lane.lib \
	  > $(HANDOFF_TEST)/good.log 2>&1 || \
	  { cat $(HANDOFF_TEST)/good.log; echo "the hand-off check failed on tests/cases/handoff_lane.*"; exit 1; }
	@if $(HANDOFF_CASE) --module handoff_lane --views tests/cases/handoff_lane.lef $(HANDOFF_FAULTS) \
	  > $(HANDOFF_TEST)/faults.log 2>&1; then \
	  cat $(HANDOFF_TEST)/faults.log; echo "the hand-off check passed planted faults"; exit 1; fi
	@grep -q "^PASS tests/cases/handoff_lane.lef: " $(HANDOFF_TEST)/faults.log || \
	  { cat $(HANDOFF_TEST)/faults.log; echo "the good LEF failed beside the faults"; exit 1; }
	@tail -n 1 $(HANDOFF_TEST)/faults.log | grep -q "^FAIL 6 of 7 views: " || \
	  { cat $(HANDOFF_TEST)/faults.log; echo "the last line does not count 6 failed views"; exit 1; }
	@$(call handoff_fault,tests/cases/handoff_missing_pin.lef,missing pins data_out[2])
	@$(call handoff_fault,tests/cases/handoff_no_supply.lef,no supply pin VDD)
	@$(call handoff_fault,tests/cases/handoff_no_supply.lef,VSS is not USE GROUND)
	@$(call handoff_fault,tests/cases/handoff_no_supply.lef,pins without a shape: valid)
	@$(call handoff_fault,tests/cases/handoff_no_supply.lef,no obstruction on M2)
	@$(call handoff_fault,tests/cases/handoff_no_obstruction.lef,no obstructions)
	@$(call handoff_fault,tests/cases/handoff_wrong_direction.lib,ready is input)
	@$(call handoff_fault,tests/cases/handoff_wrong_direction.lib,data_in[1] is output)
	@$(call handoff_fault,tests/cases/handoff_wrong_direction.lib,pins not in handoff_lane.v: data_out[4])
	@$(call handoff_fault,tests/cases/handoff_empty.sdc,empty)
	@$(call handoff_fault,$(HANDOFF_TEST)/absent.gds,missing)
	@if $(HANDOFF_CASE) --module absent_module --views tests/cases/handoff_lane.lef \
	  > $(HANDOFF_TEST)/module.log 2>&1; then \
	  cat $(HANDOFF_TEST)/module.log; echo "the hand-off check passed without the block's ports"; exit 1; fi
	@grep -qF "no module absent_module" $(HANDOFF_TEST)/module.log || \
	  { cat $(HANDOFF_TEST)/module.log; echo "the hand-off check did not report the absent module"; exit 1; }
	@echo "the hand-off check passed tests/cases/handoff_lane.* and named every fault of the planted views"
