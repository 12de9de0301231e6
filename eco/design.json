{
  "top": "lamoille_pdaf",
  "files": [
    "build/eco/src/rtl/pdaf_pkg.sv",
    "build/eco/src/rtl/lamoille_pdaf.sv",
    "build/eco/src/rtl/pdaf_bin_ram.sv",
    "build/eco/src/rtl/pdaf_broadcast.sv",
    "build/eco/src/rtl/pdaf_clock_gate.sv",
    "build/eco/src/rtl/pdaf_config.sv",
    "build/eco/src/rtl/pdaf_correlator.sv",
    "build/eco/src/rtl/pdaf_divider.sv",
    "build/eco/src/rtl/pdaf_estimator.sv",
    "build/eco/src/rtl/pdaf_extractor.sv",
    "build/eco/src/rtl/pdaf_gain_ram.sv",
    "build/eco/src/rtl/pdaf_lane.sv",
    "build/eco/src/rtl/pdaf_normalizer.sv",
    "build/eco/src/rtl/pdaf_readout.sv",
    "build/eco/src/rtl/pdaf_record_output.sv",
    "build/eco/src/rtl/pdaf_reset.sv",
    "build/eco/src/rtl/pdaf_scaler.sv",
    "build/eco/src/rtl/pdaf_statistics.sv",
    "build/eco/src/rtl/pdaf_stream_input.sv",
    "build/eco/src/rtl/pdaf_window.sv"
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
      "build/eco/src/tb/pdaf_reference.sv",
      "build/eco/src/tb/lamoille_pdaf_tb.sv"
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
  "model": "build/eco/src/tb/pdaf_reference.sv",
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
