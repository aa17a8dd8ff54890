{
  "top": "csched",
  "files": [
    "rtl/csched_sync.sv",
    "rtl/csched_reset_sync.sv",
    "rtl/csched_clock_gate.sv",
    "rtl/csched_clock_or.sv",
    "rtl/csched_clock_mux.sv",
    "rtl/csched_clocking.sv",
    "rtl/csched_apb_bridge.sv",
    "rtl/csched_csr.sv",
    "rtl/csched_max_tree.sv",
    "rtl/csched_port_group.sv",
    "rtl/csched_cost_unit.sv",
    "rtl/csched_tree_select.sv",
    "rtl/csched_pick.sv",
    "rtl/csched_desc_intake.sv",
    "rtl/csched_collective_state.sv",
    "rtl/csched_grant_loop.sv",
    "rtl/csched_grant_skid.sv",
    "rtl/csched_arbiter.sv",
    "rtl/csched_regfile_64x64.sv",
    "rtl/csched_ack_merge.sv",
    "rtl/csched_context_table.sv",
    "rtl/csched_scheduler.sv",
    "rtl/csched_find_first.sv",
    "rtl/csched_row_decoder.sv",
    "rtl/csched_tag_bank.sv",
    "rtl/csched_ram_256x34.sv",
    "rtl/csched_retire_pipe.sv",
    "rtl/csched_tracker.sv",
    "rtl/csched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_full",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reduced",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csched_tb",
    "files": [
      "tb/csched_tb_pkg.sv",
      "tb/csched_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/telemetry.hex",
      "tests/cases/tree_choice.hex",
      "tests/cases/shares.hex",
      "tests/cases/completions.hex"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=telemetry",
      "+test=shares",
      "+test=completions",
      "+test=retire",
      "+test=holds",
      "+test=errors",
      "+test=rate",
      "+test=fairness",
      "+test=resets",
      "+test=reset_sweep",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csched_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/csched_full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
