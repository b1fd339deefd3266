{
  "top": "kvf_top",
  "files": ["rtl/kvf_pkg.sv", "rtl/lib/*.sv", "rtl/bank/*.sv", "rtl/top/*.sv", "rtl/kvf_top.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "fabric_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kvf_tb",
    "files": ["tb/kvf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/kvf_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "kvf_bank"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/kvf_top.func.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
