{
  "top": "rne_top",
  "files": [
    "rtl/tile/rne_pkg.sv",
    "rtl/common/rne_clock_gate.sv",
    "rtl/tile/rne_round_even.sv",
    "rtl/tile/rne_saturate.sv",
    "rtl/tile/rne_sigmoid.sv",
    "rtl/tile/rne_tanh.sv",
    "rtl/tile/rne_reset_stage.sv",
    "rtl/tile/rne_feed_stage.sv",
    "rtl/tile/rne_weight_regs.sv",
    "rtl/tile/rne_sequencer.sv",
    "rtl/tile/rne_sample_buffer.sv",
    "rtl/tile/rne_input_term.sv",
    "rtl/tile/rne_loop.sv",
    "rtl/tile/rne_dense.sv",
    "rtl/tile/rne_llr_combine.sv",
    "rtl/tile/rne_result_buffer.sv",
    "rtl/tile/rne_result_sender.sv",
    "rtl/tile/rne_return_stage.sv",
    "rtl/tile/rne_tile.sv",
    "rtl/common/rne_sync.sv",
    "rtl/common/rne_reset_sync.sv",
    "rtl/common/rne_revision.sv",
    "rtl/top/rne_staging_ram.sv",
    "rtl/top/rne_reorder_ram.sv",
    "rtl/top/rne_weight_ram.sv",
    "rtl/top/rne_register_bridge.sv",
    "rtl/top/rne_control_registers.sv",
    "rtl/top/rne_sample_staging.sv",
    "rtl/top/rne_weight_loader.sv",
    "rtl/top/rne_round_scheduler.sv",
    "rtl/top/rne_chain_end.sv",
    "rtl/top/rne_reorder_check.sv",
    "rtl/top/rne_result_reorder.sv",
    "rtl/top/rne_memory_test.sv",
    "rtl/top/rne_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rne_tb",
    "files": [
      "tb/rne_ref_pkg.sv",
      "tb/rne_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1 +reg_period_ns=3.97 +reg_phase_ns=2.113",
      "+test=weights +seed=3 +reg_period_ns=4.03 +reg_phase_ns=0.731",
      "+test=hold +seed=5",
      "+test=memory +seed=7 +reg_period_ns=4.03 +reg_phase_ns=1.906 +watchdog_us=60",
      "+test=memory_resets +seed=8 +reg_period_ns=3.97 +reg_phase_ns=0.377 +watchdog_us=30"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/stream.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28",
    "rne_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/rne_top.tcl",
    "sdc": [
      "constraints/rne_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
