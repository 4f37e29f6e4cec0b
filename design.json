{
  "top": "ldpc_top",
  "files": [
    "rtl/ldpc_sync.sv",
    "rtl/ldpc_reset_sync.sv",
    "rtl/ldpc_resets.sv",
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_ram_256x64.sv",
    "rtl/ldpc_rf_64x64.sv",
    "rtl/ldpc_matrix.sv",
    "rtl/ldpc_engine_address.sv",
    "rtl/ldpc_engine_rotator.sv",
    "rtl/ldpc_engine_popcount.sv",
    "rtl/ldpc_engine_sequencer.sv",
    "rtl/ldpc_engine_column.sv",
    "rtl/ldpc_engine_histogram.sv",
    "rtl/ldpc_engine_banks.sv",
    "rtl/ldpc_engine_load.sv",
    "rtl/ldpc_engine_unload.sv",
    "rtl/ldpc_engine.sv",
    "rtl/ldpc_dispatcher.sv",
    "rtl/ldpc_collector.sv",
    "rtl/ldpc_core_crossing.sv",
    "rtl/ldpc_reg_crossing.sv",
    "rtl/ldpc_registers.sv",
    "rtl/ldpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "ldpc_tb",
    "files": [
      "tb/ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=passes",
      "+test=reuse",
      "+test=phases",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=framing +seed=1",
      "+test=config",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=reg_reset +seed=1",
      "+test=reg_reset +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "ldpc_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldpc_top/top.mk",
    "sdc": [
      "sdc/ldpc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
