{
  "top": "sch_bstore",
  "files": [
    "rtl/sch_pkg.sv",
    "rtl/sch_clock_gate.sv",
    "rtl/sch_sram_256x256.sv",
    "rtl/sch_xbar.sv",
    "rtl/sch_bstore_bank.sv",
    "rtl/sch_window.sv",
    "rtl/sch_task_merge.sv",
    "rtl/sch_bstore.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.952, "target_ns": 0.952}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sch_tb",
    "instance": "dut.u_store",
    "files": [
      "rtl/sch_sync.sv",
      "rtl/sch_reset_sync.sv",
      "rtl/sch_sram_128x64.sv",
      "rtl/sch_sram_256x128.sv",
      "rtl/sch_port.sv",
      "rtl/sch_dispatch.sv",
      "rtl/sch_map_bank.sv",
      "rtl/sch_mbmap.sv",
      "rtl/sch_ring_node.sv",
      "rtl/sch_task_slice.sv",
      "rtl/sch.sv",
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
  "macros": ["fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/constraints/sch_bstore_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/spec.rst", "doc/interface.rst"]}
}
