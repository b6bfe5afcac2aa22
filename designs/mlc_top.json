{
  "top": "mlc_top",
  "files": [
    "rtl/mlc_sync.sv",
    "rtl/mlc_reset_sync.sv",
    "rtl/mlc_clock_gate.sv",
    "rtl/mlc_sram.sv",
    "rtl/mlc_lane_adder.sv",
    "rtl/mlc_mac.sv",
    "rtl/mlc_cordic_vector.sv",
    "rtl/mlc_cordic_rotate.sv",
    "rtl/mlc_lane.sv",
    "rtl/mlc_bank_lane.sv",
    "rtl/mlc_write_dist.sv",
    "rtl/mlc_sequencer.sv",
    "rtl/mlc_crossbar.sv",
    "rtl/mlc_merge.sv",
    "rtl/mlc_ahb_regs.sv",
    "rtl/mlc_config_load.sv",
    "rtl/mlc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlc_tb",
    "files": [
      "tests/tb/mlc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=core_reset +seed=3",
      "+test=ahb_reset +seed=4",
      "+test=tag_errors +seed=5",
      "+test=commit_under_backpressure +seed=6",
      "+test=core_reset_during_basis_writes +seed=7",
      "+test=ahb_errors +seed=8",
      "+test=second_commit +seed=9",
      "+test=test_mode +seed=10",
      "+test=projection_limits +seed=11",
      "+test=test_mode_reset +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mlc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "mlc_bank_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mlc_top/config.mk",
    "sdc": [
      "flow/mlc_top/mlc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
