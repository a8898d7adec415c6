{
  "top": "valance_sched",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_256x32.sv",
    "rtl/ram_1024x8.sv",
    "rtl/term_map.sv",
    "rtl/ingress.sv",
    "rtl/queue_mgr.sv",
    "rtl/selector.sv",
    "rtl/frame_builder.sv",
    "rtl/frame_out.sv",
    "rtl/cfg_regs.sv",
    "rtl/ring_node.sv",
    "rtl/valance_sched.sv"
  ],
  "inc": [],
  "defines": {"VALANCE_SCHED_TOP": "valance_sched", "VALANCE_SCHED_CLASSES": "3"},
  "clocks": [
    {"port": "clk", "period_ns": 12.8, "target_ns": 12.8},
    {"port": "ring_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "valance_sched_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/order_pkg.sv",
      "tb/scoreboard_pkg.sv",
      "tb/tm_driver.sv",
      "tb/acm_driver.sv",
      "tb/framer_model.sv",
      "tb/ring_master.sv",
      "tb/valance_sched_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=resets", "+test=hazards", "+test=review", "+test=store_full",
                 "+test=stalls", "+test=closes", "+test=ring", "+test=drops",
                 "+test=model", "+test=ring_ratios"]
  },
  "spec": "doc/interface.rst",
  "model": "model/valance_sched_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/valance_sched.func.sdc"]},
  "goal": {"figure": "bench_throughput_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
