# SCAN SHIFT
# Both levels shift in Icarus, by default on their final netlists.
# SCAN_STAGE=4_place runs them on the placed databases instead. A planted
# fault (SCAN_EDITS) is applied to the database before its netlist is
# written.
.PHONY: scan-shift-lane test-scan-shift-lane scan-shift-top test-scan-shift-top

# The kit's cell models are RVT only. LVT and SLVT cells are read as their
# RVT twins, which have the same function.
KIT_MODELS := $(addprefix $(KIT)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
RVT_TWINS := sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /'
SCAN_FLOPS = $$(grep -c '^ SDFH' $(1))

SCAN_STAGE ?= 6_final
SCAN_TOP_STAGE ?= $(SCAN_STAGE)
SCAN_EDITS ?=
SCAN_NAME ?= scan_shift_lane
SCAN_TOP_NAME ?= scan_shift_top
SCAN_WRITE = DATABASE=$(1) NETLIST=$(2) $(if $(SCAN_EDITS),NETLIST_EDITS=$(SCAN_EDITS)) \
	$(OPENROAD) -log $(basename $(2)).log tests/scan_netlist.tcl

# The lane's final stage writes its own netlist, which is the one simulated.
# Other stages and planted faults are written from the database here.
LANE_SCAN_WRITTEN = $(SCAN_EDITS)$(filter-out 6_final,$(SCAN_STAGE))
LANE_SCAN_SOURCE = $(if $(LANE_SCAN_WRITTEN),$(SIMS)/$(SCAN_NAME).odb.v,$(LANE)/6_final.v)

scan-shift-lane: $(LANE)/$(SCAN_STAGE).odb
	@mkdir -p $(SIMS)
	@rm -f $(SIMS)/$(SCAN_NAME).*
	$(if $(LANE_SCAN_WRITTEN),$(call SCAN_WRITE,$<,$(SIMS)/$(SCAN_NAME).odb.v))
	$(RVT_TWINS) $(LANE_SCAN_SOURCE) > $(SIMS)/$(SCAN_NAME).v
	$(IVERILOG) -o $(SIMS)/$(SCAN_NAME).vvp -s scan_shift_tb tests/scan_shift_tb.sv $(SIMS)/$(SCAN_NAME).v \
	  $(KIT_MODELS) sim/fakeram7_128x64.sv \
	  2> $(SIMS)/$(SCAN_NAME).build.log || { cat $(SIMS)/$(SCAN_NAME).build.log; exit 1; }
	vvp -n $(SIMS)/$(SCAN_NAME).vvp +scan_flops=$(call SCAN_FLOPS,$(SIMS)/$(SCAN_NAME).v) \
	  > $(SIMS)/$(SCAN_NAME).log || { cat $(SIMS)/$(SCAN_NAME).log; exit 1; }
	@grep -v 'finish called' $(SIMS)/$(SCAN_NAME).log
	@grep -q "^BENCH PASS" $(SIMS)/$(SCAN_NAME).log

test-scan-shift-lane: $(LANE)/$(SCAN_STAGE).odb
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift-lane SCAN_NAME=scan_shift_lane_skip \
	  SCAN_EDITS=tests/cases/scan_chain_skip.tcl; then \
	  echo "scan-shift-lane passed a netlist whose chain 1 skips a flop"; exit 1; fi
	@grep -q "^FAIL chains hold" $(SIMS)/scan_shift_lane_skip.log || \
	  { echo "scan-shift-lane did not report the flop missing from the chains"; exit 1; }
	@echo "scan-shift-lane failed on tests/cases/scan_chain_skip.tcl"

# The top is simulated with tests/cmp_lane_scan_stub.sv in place of the
# lanes, so chains 0 to 15 pass through the top's own buffers to short
# chains of known length.
scan-shift-top: $(TOP)/$(SCAN_TOP_STAGE).odb
	@mkdir -p $(SIMS)
	@rm -f $(SIMS)/$(SCAN_TOP_NAME).*
	$(call SCAN_WRITE,$<,$(SIMS)/$(SCAN_TOP_NAME).odb.v)
	$(RVT_TWINS) $(SIMS)/$(SCAN_TOP_NAME).odb.v > $(SIMS)/$(SCAN_TOP_NAME).v
	$(IVERILOG) -o $(SIMS)/$(SCAN_TOP_NAME).vvp -s scan_shift_top_tb tests/scan_shift_top_tb.sv \
	  tests/cmp_lane_scan_stub.sv $(SIMS)/$(SCAN_TOP_NAME).v $(KIT_MODELS) sim/fakeregfile_128x64.sv \
	  2> $(SIMS)/$(SCAN_TOP_NAME).build.log || { cat $(SIMS)/$(SCAN_TOP_NAME).build.log; exit 1; }
	vvp -n $(SIMS)/$(SCAN_TOP_NAME).vvp +scan_flops=$(call SCAN_FLOPS,$(SIMS)/$(SCAN_TOP_NAME).v) \
	  > $(SIMS)/$(SCAN_TOP_NAME).log || { cat $(SIMS)/$(SCAN_TOP_NAME).log; exit 1; }
	@grep -v 'finish called' $(SIMS)/$(SCAN_TOP_NAME).log
	@grep -q "^BENCH PASS" $(SIMS)/$(SCAN_TOP_NAME).log

test-scan-shift-top: $(TOP)/$(SCAN_TOP_STAGE).odb
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift-top SCAN_TOP_NAME=scan_shift_top_skip \
	  SCAN_EDITS=tests/cases/scan_top_skip.tcl; then \
	  echo "scan-shift-top passed a netlist whose chain 16 skips a flop"; exit 1; fi
	@grep -q "^FAIL chain 16 holds" $(SIMS)/scan_shift_top_skip.log || \
	  { echo "scan-shift-top did not report the flop missing from chain 16"; exit 1; }
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift-top SCAN_TOP_NAME=scan_shift_top_swap \
	  SCAN_EDITS=tests/cases/scan_top_lane_swap.tcl; then \
	  echo "scan-shift-top passed a netlist with two lane scan outputs swapped"; exit 1; fi
	@grep -q "^FAIL chain 8: pattern not seen" $(SIMS)/scan_shift_top_swap.log || \
	  { echo "scan-shift-top did not report chain 8 as broken"; exit 1; }
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift-top SCAN_TOP_NAME=scan_shift_top_order \
	  SCAN_EDITS=tests/cases/scan_top_lane_order.tcl; then \
	  echo "scan-shift-top passed a netlist whose chain 4 runs through lane 2"; exit 1; fi
	@grep -q "^FAIL chain 4: 9 flops" $(SIMS)/scan_shift_top_order.log || \
	  { echo "scan-shift-top did not report the length of chain 4"; exit 1; }
	@echo "scan-shift-top failed on tests/cases/scan_top_skip.tcl, scan_top_lane_swap.tcl and scan_top_lane_order.tcl"
