{
  "top": "sch",
  "files": [
    "rtl/sch_pkg.sv",
    "rtl/sch_sync.sv",
    "rtl/sch_reset_sync.sv",
    "rtl/sch_clock_gate.sv",
    "rtl/sch_sram_128x64.sv",
    "rtl/sch_sram_256x128.sv",
    "rtl/sch_sram_256x256.sv",
    "rtl/sch_port.sv",
    "rtl/sch_dispatch.sv",
    "rtl/sch_map_bank.sv",
    "rtl/sch_mbmap.sv",
    "rtl/sch_xbar.sv",
    "rtl/sch_bstore_bank.sv",
    "rtl/sch_window.sv",
    "rtl/sch_task_merge.sv",
    "rtl/sch_bstore.sv",
    "rtl/sch_ring_node.sv",
    "rtl/sch_task_slice.sv",
    "rtl/sch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sch_tb",
    "files": [
      "tb/macros/fakeram7_128x64.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram7_256x256.sv",
      "tb/sch_ref_pkg.sv",
      "tb/sch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=slices64", "+test=queries", "+test=test_mode_power_up,resets", "+test=review", "+test=review2", "+test=interface", "+test=late_repeats", "+test=set_tracking", "+test=map_words,map_updates", "+test=closed_sets,strength_pictures,vector_range,level6_vectors,bank_drops,full_bank_writes,full_bank_races",
            "+test=plane_share,plane_order"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sch_ref_pkg.sv",
  "macros": ["fakeram7_128x64", "fakeram_256x128", "fakeram7_256x256", "sch_bstore"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/constraints/sch_func.sdc"]},
  "goal": {"figure": "edge_drain_bank_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/spec.rst", "doc/interface.rst"]}
}
