{
  "top": "bwca",
  "files": [
    "rtl/bwca_pkg.sv",
    "rtl/bwca.sv",
    "rtl/bwca_afifo.sv",
    "rtl/bwca_clock_gate.sv",
    "rtl/bwca_gain.sv",
    "rtl/bwca_gain_booth.sv",
    "rtl/bwca_gain_div.sv",
    "rtl/bwca_ingest.sv",
    "rtl/bwca_ingest_check.sv",
    "rtl/bwca_ingest_config.sv",
    "rtl/bwca_ingest_decomp.sv",
    "rtl/bwca_ingest_layer.sv",
    "rtl/bwca_lane.sv",
    "rtl/bwca_lane_booth.sv",
    "rtl/bwca_lane_capture.sv",
    "rtl/bwca_lane_cmul.sv",
    "rtl/bwca_lane_csa.sv",
    "rtl/bwca_record.sv",
    "rtl/bwca_reset.sv",
    "rtl/bwca_rf_32x46.sv",
    "rtl/bwca_rst_sync.sv",
    "rtl/bwca_seq.sv",
    "rtl/bwca_serializer.sv",
    "rtl/bwca_sram_256x128.sv",
    "rtl/bwca_sram_256x64.sv",
    "rtl/bwca_sync.sv",
    "rtl/bwca_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_stream",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_stream_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bwca_tb",
    "files": [
      "tb/bwca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=from_idle",
      "+test=config",
      "+test=backpressure",
      "+test=conform",
      "+test=malformed",
      "+test=reset_stream",
      "+test=reset_core",
      "+test=reset_both +verilator+rand+reset+1",
      "+test=reset_sweep",
      "+test=low_lambda"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bwca_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/macros/fakeram_256x128.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "tb/macros/fakeram_256x64.v"
    },
    {
      "name": "fakeregfile_32x46",
      "model": "tb/macros/fakeregfile_32x46.v"
    },
    {
      "name": "bwca_lane",
      "lef": "build/bwca_lane/views/bwca_lane.lef",
      "lib": "build/bwca_lane/views/bwca_lane_slow.lib"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bwca/config.mk",
    "sdc": [
      "flow/sdc/bwca_func.sdc"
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
