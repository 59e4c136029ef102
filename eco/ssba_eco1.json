{
  "top": "ssba",
  "files": [
    "build/ssba_eco1/src/rtl/ssba_tables_pkg.sv",
    "build/ssba_eco1/src/rtl/ssba_clock_gate.sv",
    "build/ssba_eco1/src/rtl/ssba_reset.sv",
    "build/ssba_eco1/src/rtl/ssba_sram.sv",
    "build/ssba_eco1/src/rtl/ssba_store.sv",
    "build/ssba_eco1/src/rtl/ssba_ingest.sv",
    "build/ssba_eco1/src/rtl/ssba_refgen.sv",
    "build/ssba_eco1/src/rtl/ssba_phasor.sv",
    "build/ssba_eco1/src/rtl/ssba_lane.sv",
    "build/ssba_eco1/src/rtl/ssba_search.sv",
    "build/ssba_eco1/src/rtl/ssba_cordic.sv",
    "build/ssba_eco1/src/rtl/ssba_seq.sv",
    "build/ssba_eco1/src/rtl/ssba_report.sv",
    "build/ssba_eco1/src/rtl/ssba.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ssba_tb",
    "files": [
      "build/ssba_eco1/src/tb/fakeram_256x64_model.sv",
      "build/ssba_eco1/src/tb/ssba_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/ssba_eco1/src/tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/ssba_eco1/src/tests/cases",
      "+test=backpressure +seed=1 +cases=build/ssba_eco1/src/tests/cases",
      "+test=config +cases=build/ssba_eco1/src/tests/cases",
      "+test=malformed +cases=build/ssba_eco1/src/tests/cases",
      "+test=full +cases=build/ssba_eco1/src/tests/cases",
      "+test=offsets +cases=build/ssba_eco1/src/tests/cases",
      "+test=lowlevel +cases=build/ssba_eco1/src/tests/cases",
      "+test=reset_ingest +cases=build/ssba_eco1/src/tests/cases",
      "+test=reset_pass +cases=build/ssba_eco1/src/tests/cases",
      "+test=reset_record +cases=build/ssba_eco1/src/tests/cases",
      "+test=workload_bp +seed=2 +cases=build/ssba_eco1/src/tests/cases",
      "+test=search +cases=build/ssba_eco1/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/ssba_eco1/src/model/ssba_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ssba.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ssb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
