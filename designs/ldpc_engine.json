{
  "top": "ldpc_engine",
  "files": [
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
    "rtl/ldpc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldpc_tb",
    "files": [
      "rtl/ldpc_sync.sv",
      "rtl/ldpc_reset_sync.sv",
      "rtl/ldpc_resets.sv",
      "rtl/ldpc_dispatcher.sv",
      "rtl/ldpc_collector.sv",
      "rtl/ldpc_core_crossing.sv",
      "rtl/ldpc_reg_crossing.sv",
      "rtl/ldpc_registers.sv",
      "rtl/ldpc_top.sv",
      "tb/ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=passes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine.mk",
    "sdc": [
      "sdc/ldpc_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
