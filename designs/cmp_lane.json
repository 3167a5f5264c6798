{
  "top": "cmp_lane",
  "files": [
    "rtl/cmp_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_sp_128x64.sv",
    "rtl/lane_input.sv",
    "rtl/requant.sv",
    "rtl/transpose.sv",
    "rtl/plane_store.sv",
    "rtl/rice_stats.sv",
    "rtl/plane_coder.sv",
    "rtl/bit_packer.sv",
    "rtl/lane_output.sv",
    "rtl/lane_config.sv",
    "rtl/cmp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_early_n", "active": "low", "sync": true},
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "waxwing_cmp_tb",
    "files": [
      "rtl/sram_tp_128x64.sv",
      "rtl/reset_sync.sv",
      "rtl/frame_sync.sv",
      "rtl/lane_fifo.sv",
      "rtl/block_merger.sv",
      "rtl/waxwing_cmp.sv",
      "tb/waxwing_cmp_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_lane0",
    "seconds": null,
    "plusargs": ["+test=workload", "+test=dense", "+test=backpressure", "+test=zeros", "+test=largest", "+test=escape", "+test=ring", "+test=reset_main", "+test=reset_ring", "+test=reset_both", "+test=stats", "+test=sides"]
  },
  "spec": "doc/specification.rst",
  "model": "model/waxwing_model.py",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/cmp_lane_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
