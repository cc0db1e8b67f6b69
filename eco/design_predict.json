{
  "top": "tfm",
  "files": [
    "build/predict/src/rtl/tfm_sync.sv",
    "build/predict/src/rtl/tfm_reset_sync.sv",
    "build/predict/src/rtl/tfm_clock_gate.sv",
    "build/predict/src/rtl/tfm_sram_256x64.sv",
    "build/predict/src/rtl/tfm_sram_256x128.sv",
    "build/predict/src/rtl/tfm_sram_64x28.sv",
    "build/predict/src/rtl/tfm_rf_64x64.sv",
    "build/predict/src/rtl/tfm_ingest.sv",
    "build/predict/src/rtl/tfm_stats.sv",
    "build/predict/src/rtl/tfm_history.sv",
    "build/predict/src/rtl/tfm_engine_label.sv",
    "build/predict/src/rtl/tfm_engine.sv",
    "build/predict/src/rtl/tfm_classify.sv",
    "build/predict/src/rtl/tfm_regs.sv",
    "build/predict/src/rtl/tfm.sv"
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
      "build/predict/src/tb/tfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/predict/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/predict/src/tests/cases",
      "+test=registers +cases=build/predict/src/tests/cases",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7 +cases=build/predict/src/tests/cases",
      "+test=backpressure +bin_gap=20 +bin_noise +cases=build/predict/src/tests/cases",
      "+test=framing +bin_noise +cases=build/predict/src/tests/cases",
      "+test=overflow +cases=build/predict/src/tests/cases",
      "+test=enable +cases=build/predict/src/tests/cases",
      "+test=commit_race +cases=build/predict/src/tests/cases",
      "+test=readout +cases=build/predict/src/tests/cases",
      "+test=stripes +cases=build/predict/src/tests/cases",
      "+test=last_cell +cases=build/predict/src/tests/cases",
      "+test=predict_phases +timeout_cycles=5000000 +cases=build/predict/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/predict/src/model/tfm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/Makefile.predict",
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
