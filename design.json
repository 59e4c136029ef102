{
  "top": "ssba",
  "files": [
    "rtl/ssba_tables_pkg.sv",
    "rtl/ssba_clock_gate.sv",
    "rtl/ssba_reset.sv",
    "rtl/ssba_sram.sv",
    "rtl/ssba_store.sv",
    "rtl/ssba_ingest.sv",
    "rtl/ssba_refgen.sv",
    "rtl/ssba_phasor.sv",
    "rtl/ssba_lane.sv",
    "rtl/ssba_search.sv",
    "rtl/ssba_cordic.sv",
    "rtl/ssba_seq.sv",
    "rtl/ssba_report.sv",
    "rtl/ssba.sv"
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
      "tb/fakeram_256x64_model.sv",
      "tb/ssba_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=config",
      "+test=malformed",
      "+test=full",
      "+test=offsets",
      "+test=lowlevel",
      "+test=reset_ingest",
      "+test=reset_pass",
      "+test=reset_record",
      "+test=workload_bp +seed=2",
      "+test=search"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ssba_model.py",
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
