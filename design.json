{
  "top": "rank_match",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/ring_node.sv",
    "rtl/control_crossing.sv",
    "rtl/history_ram.sv",
    "rtl/bank_ram.sv",
    "rtl/column_intake.sv",
    "rtl/histogram_bank.sv",
    "rtl/coarse_counters.sv",
    "rtl/rank_logic.sv",
    "rtl/level_search.sv",
    "rtl/output_stage.sv",
    "rtl/rank_match.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.52, "target_ns": 7.52},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rank_match_tb",
    "files": ["tb/rank_match_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=backpressure +seed=1 +then=random_round_up", "+test=extremes +then=round_ranks",
                 "+test=rows +then=round_rows,round_mid_row", "+test=ring +then=round_status",
                 "+test=resets +then=workload_round_up", "+test=sweep_core +then=round_sweep",
                 "+test=sweep_ring +then=test_mode_release", "+test=review +then=release_in_transfer", "+test=vectors +then=vectors_round_up", "+test=random +seed=2",
                 "+test=random +seed=3 +then=random_round_up"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rank_match_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/rank_match.func.sdc"]},
  "goal": {"figure": "column_cycles_over_cadence", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
