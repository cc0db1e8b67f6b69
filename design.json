{
  "top": "tfm",
  "files": [
    "rtl/tfm_sync.sv",
    "rtl/tfm_reset_sync.sv",
    "rtl/tfm_clock_gate.sv",
    "rtl/tfm_sram_256x64.sv",
    "rtl/tfm_sram_256x128.sv",
    "rtl/tfm_sram_64x28.sv",
    "rtl/tfm_rf_64x64.sv",
    "rtl/tfm_ingest.sv",
    "rtl/tfm_stats.sv",
    "rtl/tfm_history.sv",
    "rtl/tfm_engine_label.sv",
    "rtl/tfm_engine.sv",
    "rtl/tfm_classify.sv",
    "rtl/tfm_regs.sv",
    "rtl/tfm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "tfm_tb",
    "files": [
      "tb/tfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=backpressure +bin_gap=20 +bin_noise",
      "+test=framing +bin_noise",
      "+test=overflow",
      "+test=enable",
      "+test=commit_race",
      "+test=readout",
      "+test=stripes",
      "+test=last_cell"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tfm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile.flow",
    "sdc": [
      "constraints/tfm_func.sdc"
    ]
  },
  "goal": {
    "figure": "refresh_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
