{
  "top": "kvf_top",
  "files": [
    "build/p2m/rtl/kvf_pkg.sv",
    "build/p2m/rtl/lib/*.sv",
    "build/p2m/rtl/bank/*.sv",
    "build/p2m/rtl/top/*.sv",
    "build/p2m/rtl/kvf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kvf_tb",
    "files": [
      "model/kvf_ref_pkg.sv",
      "tb/kvf_tb_pkg.sv",
      "tb/kvf_tb_fetch.sv",
      "tb/kvf_tb_ahb.sv",
      "tb/kvf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1 +rev=p2m",
      "+test=random_bank +seed=1 +rev=p2m",
      "+test=one_queue +seed=1 +rev=p2m",
      "+test=misses +seed=1 +rev=p2m",
      "+test=faults +seed=1 +rev=p2m",
      "+test=dereg +seed=1 +rev=p2m",
      "+test=registers +seed=1 +verilator+rand+reset+1 +rev=p2m",
      "+test=shared +seed=1 +rev=p2m",
      "+test=resets +seed=1 +rev=p2m",
      "+test=reset_xfer +seed=1 +rev=p2m",
      "+test=random +seed=1 +rev=p2m",
      "+test=p2m +seed=1 +rev=p2m"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kvf_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "kvf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kvf_top/setup.tcl",
    "sdc": [
      "constraints/kvf_top.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
