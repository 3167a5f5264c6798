# LANE FINAL STAGE AND VIEWS
.PHONY: final-lane gds-lane views-lane-final gds-top test-gds

final-lane: $(LANE)/6_final.odb
gds-lane: $(LANE)/6_final.gds
views-lane-final: $(LANE)/views/cmp_lane_ff.lib
gds-top: $(TOP)/6_final.gds

$(LANE)/6_final.stamp: $(LANE)/8_eco.odb FORCE
	@$(STAMP) $@ $(LANE)/8_eco.odb $(LANE)/8_eco.spef flow/cmp_lane/final.tcl $(LANE_SETUP) \
	  constraints/cmp_lane_func.sdc
$(LANE)/6_final.odb: $(LANE)/8_eco.odb $(LANE)/6_final.stamp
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
