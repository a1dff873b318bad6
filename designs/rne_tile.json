{
  "top": "rne_tile",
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
    "rtl/tile/rne_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n_in",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rne_tb",
    "files": [
      "rtl/common/rne_sync.sv",
      "rtl/common/rne_reset_sync.sv",
      "rtl/common/rne_revision.sv",
      "tests/bench/rne_tie_cells.sv",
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
      "rtl/top/rne_top.sv",
      "tb/rne_ref_pkg.sv",
      "tb/rne_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "instance": "dut.g_row[0].g_column[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=hold +seed=5",
      "+test=traffic +seed=1 +reg_period_ns=3.97 +reg_phase_ns=2.113"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gru.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/rne_tile.tcl",
    "sdc": [
      "constraints/rne_tile_func.sdc"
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
