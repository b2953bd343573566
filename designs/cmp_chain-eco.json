{
  "top": "cmp_chain",
  "files": ["build/eco/src/rtl/cmp_chain*.sv", "build/eco/src/rtl/cmp_ram_1rw_256x128.sv", "build/eco/src/rtl/cmp_clock_gate.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.938, "target_ns": 0.938}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cmp_chain_tb",
    "files": ["build/eco/src/tests/cmp_chain_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+seed=1", "+seed=2", "+seed=3", "+test=starve"]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/cmp_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/cmp_chain/setup.tcl", "sdc": ["constraints/cmp_chain.func.sdc"]},
  "goal": {"figure": "die_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
