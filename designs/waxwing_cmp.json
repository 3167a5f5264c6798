{
  "top": "waxwing_cmp",
  "files": [
    "rtl/cmp_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_sp_128x64.sv",
    "rtl/sram_tp_128x64.sv",
    "rtl/lane_input.sv",
    "rtl/requant.sv",
    "rtl/transpose.sv",
    "rtl/plane_store.sv",
    "rtl/rice_stats.sv",
    "rtl/plane_coder.sv",
    "rtl/bit_packer.sv",
    "rtl/lane_output.sv",
    "rtl/lane_config.sv",
    "rtl/cmp_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/frame_sync.sv",
    "rtl/lane_fifo.sv",
    "rtl/block_merger.sv",
    "rtl/waxwing_cmp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "waxwing_cmp_tb",
    "files": ["tb/waxwing_cmp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "plusargs": ["+test=workload", "+test=dense", "+test=backpressure", "+test=zeros", "+test=largest", "+test=escape", "+test=ring", "+test=reset_main", "+test=reset_ring", "+test=reset_both", "+test=stats", "+test=sides"]
  },
  "spec": "doc/specification.rst",
  "model": "model/waxwing_model.py",
  "macros": ["fakeram7_128x64", "fakeregfile_128x64", "cmp_lane"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/waxwing_cmp_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
