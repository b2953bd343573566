{
  "top": "cmp_lane",
  "files": ["rtl/cmp_lane*.sv", "rtl/cmp_ram_1r1w_128x64.sv", "rtl/cmp_ram_1r1w_64x64.sv", "rtl/cmp_clock_gate.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.938, "target_ns": 0.938}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cmp_tb",
    "files": ["rtl/cmp_top*.sv", "rtl/cmp_chain*.sv", "rtl/cmp_ram_1rw_256x128.sv", "rtl/cmp_reset_sync.sv", "rtl/cmp_clock_mux.sv", "tb/cmp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload", "+test=config", "+test=malformed", "+test=hazards", "+test=gaps", "+test=reset", "+test=reset_load", "+test=first", "+test=stalls", "+test=reset_busy", "+test=collide", "+test=pulses"]
  },
  "spec": "doc/interface.rst",
  "model": "model/cmp_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/cmp_lane/setup.tcl", "sdc": ["constraints/cmp_lane.func.sdc"]},
  "goal": {"figure": "bench_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
