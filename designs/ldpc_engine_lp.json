{
  "top": "ldpc_engine",
  "files": [
    "build/ldpc_top_lp/source/rtl/ldpc_clock_gate.sv",
    "build/ldpc_top_lp/source/rtl/ldpc_ram_256x64.sv",
    "build/ldpc_top_lp/source/rtl/ldpc_rf_64x64.sv",
    "build/ldpc_top_lp/source/rtl/ldpc_matrix.sv",
    "build/ldpc_top_lp/source/rtl/ldpc_engine_address.sv",
    "build/ldpc_top_lp/source/rtl/ldpc_engine_rotator.sv",
    "build/ldpc_top_lp/source/rtl/ldpc_engine_popcount.sv",
    "build/ldpc_top_lp/source/rtl/ldpc_engine_sequencer.sv",
    "build/ldpc_top_lp/source/rtl/ldpc_engine_column.sv",
    "build/ldpc_top_lp/source/rtl/ldpc_engine_histogram.sv",
    "build/ldpc_top_lp/source/rtl/ldpc_engine_banks.sv",
    "build/ldpc_top_lp/source/rtl/ldpc_engine_load.sv",
    "build/ldpc_top_lp/source/rtl/ldpc_engine_unload.sv",
    "build/ldpc_top_lp/source/rtl/ldpc_engine.sv"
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
      "build/ldpc_top_lp/source/rtl/ldpc_sync.sv",
      "build/ldpc_top_lp/source/rtl/ldpc_reset_sync.sv",
      "build/ldpc_top_lp/source/rtl/ldpc_resets.sv",
      "build/ldpc_top_lp/source/rtl/ldpc_dispatcher.sv",
      "build/ldpc_top_lp/source/rtl/ldpc_collector.sv",
      "build/ldpc_top_lp/source/rtl/ldpc_core_crossing.sv",
      "build/ldpc_top_lp/source/rtl/ldpc_reg_crossing.sv",
      "build/ldpc_top_lp/source/rtl/ldpc_registers.sv",
      "build/ldpc_top_lp/source/rtl/ldpc_top.sv",
      "build/ldpc_top_lp/source/tb/ldpc_tb.sv"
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
