{
  "top": "lamoille_pdaf",
  "files": [
    "rtl/pdaf_pkg.sv",
    "rtl/lamoille_pdaf.sv",
    "rtl/pdaf_bin_ram.sv",
    "rtl/pdaf_broadcast.sv",
    "rtl/pdaf_clock_gate.sv",
    "rtl/pdaf_config.sv",
    "rtl/pdaf_correlator.sv",
    "rtl/pdaf_divider.sv",
    "rtl/pdaf_estimator.sv",
    "rtl/pdaf_extractor.sv",
    "rtl/pdaf_gain_ram.sv",
    "rtl/pdaf_lane.sv",
    "rtl/pdaf_normalizer.sv",
    "rtl/pdaf_readout.sv",
    "rtl/pdaf_record_output.sv",
    "rtl/pdaf_reset.sv",
    "rtl/pdaf_scaler.sv",
    "rtl/pdaf_statistics.sv",
    "rtl/pdaf_stream_input.sv",
    "rtl/pdaf_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lamoille_pdaf_tb",
    "files": [
      "macros/pdaf_bin_ram_probe.sv",
      "tb/pdaf_reference.sv",
      "tb/lamoille_pdaf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_bin",
      "+test=gaps",
      "+test=stalls",
      "+test=config",
      "+test=overlap",
      "+test=shifts",
      "+test=empty_flat",
      "+test=reset_frame",
      "+test=reset_readout",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pdaf_reference.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lamoille_pdaf.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}