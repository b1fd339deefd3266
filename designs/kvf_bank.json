{
  "top": "kvf_bank",
  "files": ["rtl/kvf_pkg.sv", "rtl/lib/*.sv", "rtl/bank/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "kvf_tb",
    "files": ["rtl/top/*.sv", "rtl/kvf_top.sv", "tb/kvf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/kvf_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/kvf_bank.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
