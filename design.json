{
  "top": "eg_finder",
  "files": [
    "rtl/eg_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_clocked.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/tower_bank.sv",
    "rtl/tower_loader.sv",
    "rtl/track_store.sv",
    "rtl/slot_control.sv",
    "rtl/bank_arbiter.sv",
    "rtl/read_crossbar.sv",
    "rtl/gather_engine.sv",
    "rtl/cluster_test.sv",
    "rtl/dup_table.sv",
    "rtl/cand_store.sv",
    "rtl/cand_sorter.sv",
    "rtl/apb_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/status_sync.sv",
    "rtl/eg_finder.sv"
  ],
  "inc": [],
  "defines": ["EG_CROSSING_CYCLES=27"],
  "clocks": [
    {"port": "clk", "period_ns": 0.9259, "target_ns": 0.9259},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "eg_finder_tb",
    "files": ["tb/eg_model_pkg.sv", "tb/eg_finder_tb.sv"],
    "inc": [],
    "defines": ["EG_CROSSING_CYCLES=27"],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=idle_skew",
      "+test=failing",
      "+test=edges",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_output",
      "+test=framing",
      "+test=status"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/eg_model_pkg.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_slot_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
