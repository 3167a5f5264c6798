# TOP CLOCK TREE, ROUTING AND FINAL DATABASE
# The clock stage reads the lane's insertion from its timing views, so the
# views are inputs of every stage from the tree on.
.PHONY: clock-top grt-top route-top balance-top eco-top final-top

TOP_LANE_VIEWS := $(TOP_VIEWS)/cmp_lane.lef $(foreach corner,ss ff,$(TOP_VIEWS)/cmp_lane_$(corner).lib)
TOP_TREE_INPUTS := $(TOP_SETUP) constraints/waxwing_cmp_func.sdc $(TOP_LANE_VIEWS)

clock-top: $(TOP)/5_cts.odb
grt-top: $(TOP)/6_grt.odb
route-top: $(TOP)/7_route.odb
balance-top: $(TOP)/7_balance.odb
eco-top: $(TOP)/8_eco.odb
final-top: $(TOP)/6_final.odb

$(TOP)/5_cts.stamp: $(TOP)/4_place.odb FORCE
	@$(STAMP) $@ $(TOP)/4_place.odb flow/waxwing_cmp/clock.tcl $(TOP_TREE_INPUTS) \
	  constraints/waxwing_cmp_shift.sdc
$(TOP)/5_cts.odb: $(TOP)/4_place.odb $(TOP)/5_cts.stamp
	$(TOP_RUN) -log $(TOP)/5_cts.log flow/waxwing_cmp/clock.tcl

$(TOP)/6_grt.stamp: $(TOP)/5_cts.odb FORCE
	@$(STAMP) $@ $(TOP)/5_cts.odb flow/waxwing_cmp/grt.tcl $(TOP_TREE_INPUTS)
$(TOP)/6_grt.odb: $(TOP)/5_cts.odb $(TOP)/6_grt.stamp
	$(TOP_RUN) -log $(TOP)/6_grt.log flow/waxwing_cmp/grt.tcl

$(TOP)/7_route.stamp: $(TOP)/6_grt.odb FORCE
	@STAMP_SETTINGS='threads $(TOP_ROUTE_THREADS)' $(STAMP) $@ $(TOP)/6_grt.odb flow/waxwing_cmp/route.tcl $(TOP_TREE_INPUTS)
$(TOP)/7_route.odb: $(TOP)/6_grt.odb $(TOP)/7_route.stamp
	$(TIMED) env BLOCK_DIR=$(TOP) LANE_VIEWS=$(TOP_VIEWS) openroad -exit -no_splash -threads $(TOP_ROUTE_THREADS) -log $(TOP)/7_route.log flow/waxwing_cmp/route.tcl

# The routed taps are padded to the latest one, and hold and setup are
# repaired, each on the routed database with its extracted parasitics.
$(TOP)/7_balance.stamp: $(TOP)/7_route.odb FORCE
	@STAMP_SETTINGS='threads $(TOP_ROUTE_THREADS)' $(STAMP) $@ $(TOP)/7_route.odb $(TOP)/7_route.spef flow/waxwing_cmp/balance.tcl $(TOP_TREE_INPUTS)
$(TOP)/7_balance.odb: $(TOP)/7_route.odb $(TOP)/7_balance.stamp
	$(TIMED) env BLOCK_DIR=$(TOP) LANE_VIEWS=$(TOP_VIEWS) openroad -exit -no_splash -threads $(TOP_ROUTE_THREADS) -log $(TOP)/7_balance.log flow/waxwing_cmp/balance.tcl

$(TOP)/8_eco.stamp: $(TOP)/7_balance.odb FORCE
	@STAMP_SETTINGS='threads $(TOP_ROUTE_THREADS)' $(STAMP) $@ $(TOP)/7_balance.odb $(TOP)/7_balance.spef flow/waxwing_cmp/eco.tcl $(TOP_TREE_INPUTS) \
	  constraints/waxwing_cmp_shift.sdc
$(TOP)/8_eco.odb: $(TOP)/7_balance.odb $(TOP)/8_eco.stamp
	$(TIMED) env BLOCK_DIR=$(TOP) LANE_VIEWS=$(TOP_VIEWS) openroad -exit -no_splash -threads $(TOP_ROUTE_THREADS) -log $(TOP)/8_eco.log flow/waxwing_cmp/eco.tcl

# The GDS rule (gds-top) reads the DEF that this stage writes.
$(TOP)/6_final.stamp: $(TOP)/8_eco.odb FORCE
	@$(STAMP) $@ $(TOP)/8_eco.odb flow/waxwing_cmp/final.tcl $(TOP_TREE_INPUTS)
$(TOP)/6_final.odb: $(TOP)/8_eco.odb $(TOP)/6_final.stamp
	$(TOP_RUN) -log $(TOP)/6_final.log flow/waxwing_cmp/final.tcl
