{
  "top": "cmp_top",
  "files": ["build/eco/src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.938, "target_ns": 0.938},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "cmp_tb",
    "files": ["build/eco/src/tb/cmp_tb.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=config", "+test=malformed", "+test=hazards", "+test=gaps", "+test=reset", "+test=reset_load", "+test=first", "+test=stalls", "+test=reset_busy", "+test=collide", "+test=pulses"]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/cmp_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x128", "cmp_lane", "cmp_chain"],
  "platform": "asap7",
  "flow": {"config": "flow/cmp_top/setup.tcl", "sdc": ["constraints/cmp_top.func.sdc"]},
  "goal": {"figure": "bench_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
