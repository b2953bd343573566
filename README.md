# Skiathos-CMP

Skiathos-CMP is a four-lane LZ77 compression engine for an NVMe SSD controller, built in ASAP7 for a core clock of 1.066 GHz (938 ps). It takes 4 KiB blocks on a 128-bit AXI4-Stream input, classifies each block with a pre-estimator (byte histogram with an n log n sum, and a hash-hit count), and returns either the raw block or an LZ4 block on a 128-bit AXI4-Stream output, every beat tagged with its block. The design has three levels: cmp_top (parser, estimator, dispatcher, merge, 2 SRAMs) with four cmp_lane partitions (hash, head table, 32-entry walk table, two compare units, selector, LZ4 encoder, 11 SRAMs each) and one cmp_chain partition (eight chain banks of 256 x 128 with budget arbitration).

![cmp_top after detailed routing and fill at b2f6bab, with the four lanes and the chain partition as their abstracts: the layout of its whole sign-off run](runs/cmp_top_route.png)

## Targets and results

Every level was built again from synthesis in one session (`make BLOCK=... gds abstract THREADS=8`) with the flow files as committed at b2f6bab, and had its whole sign-off run with --record on that build (runs/signoff.csv). The lane is signed off (SIGNOFF PASS, figure for figure as at 4e38bb9). The chain partition misses setup by 0.01 ps on one endpoint and has one routing violation. The top passes setup, hold, IR, DRC, LVS and the RTL comparison for the first time, and fails on the slew of its stream nets, port skew and clock slew. Its run ended SIGNOFF FAIL because it still read the pending rows for slack and IR, which its own results made obsolete and which are now removed; against the current rows it leaves clocks, electrical and levels open. **The design is not signed off.** This table was written in the commit after b2f6bab.

| target | specification | measured | run |
|---|---|---|---|
| workload throughput (bench) | at least 6.0 bytes a cycle | 6.317 bytes a cycle (W = 8) | `signoff run signoff/cmp_lane.toml` at b2f6bab |
| workload throughput (cycle model) | at least 6.3 bytes a cycle | 6.98 bytes a cycle at W = 8 | runs/cycle_model.rst |
| die outline | 2:1 | 541.73 x 271.62 um (1.99:1, 0.147 mm2) | build/cmp_top/2_floorplan.log |
| lane, whole run | SIGNOFF PASS | **PASS**: 29 checks, setup +6.4 ps, hold +9.5 ps, IR 0.75%, 109.75 mW, 21,242 um2 against 21,243 | `signoff run signoff/cmp_lane.toml --record` at b2f6bab |
| chain partition, whole run | SIGNOFF PASS | FAIL: setup -0.01 ps on 1 of 5,880 endpoints, one M2 spacing violation; the other 27 checks pass (hold +10.2 ps, IR passes, 55.14 mW, 19,338 um2 against at most 19,379, mutants 30 of 30 with its own bench) | `signoff run signoff/cmp_chain.toml --record` at b2f6bab |
| top setup at SS / hold | no negative slack | met at every corner in both modes: setup +2.1 ps, hold +0.02 ps at worst | `signoff run signoff/cmp_top.toml --record` at b2f6bab |
| top slew, load | at most 0.32 ns, 92.16 fF | 227 pins over at SS (worst 0.9372 ns, the stream nets round the lower lanes): open | same |
| top port skew, clock slew | at most 46.9 ps, 60 ps | 118.8 ps at SS on 2 of 362 port registers, 70.4 ps at TT on 3 pins: open | same |
| top IR drop | at most 1.8% | 0.50% VDD, 0.96% VSS | same |
| top RTL comparison, equiv, gatesim, crossings, LVS, routing | pass | pass | same |
| top DRC | clean | passes on the 308 windows that the deck ran on; markers in rules that stock blocks also break are not judged | same |
| top power | reported | 514.24 mW at the bench's activity | same |
| mutants (top / chain / lane) | 26 of 30 | pass at every level (chain with its own bench) | the whole runs above |
| coverage | 90% lines and branches | passes at every level | the runs above and CI |
| scan shift | every chain flushes | all 48 chains pass on the final netlists of b2f6bab (SCAN SHIFT PASS, 240 s) | `scripts/scan_shift.py` |
| flat timing | no negative slack | func SS setup -30.6 ps (u_lane3/in_data_q), hold +7.6 ps; func FF setup +135.4 ps, hold -8.3 ps (scan_out[45]) | `scripts/flat_timing.tcl` on the b2f6bab sign-off runs |
| first ECO revision | SIGNOFF PASS | setup -183.7 ps as its script reads it on the b2f6bab base (150 cells, none moved, limits pass); not signed off | `make eco-cmp_chain` |

## Status

Closed: specification, review table, models, full RTL at W = 8 (frozen at 2d9c114; the lane's reset fan-out was changed after the freeze with its reason in doc/plan.rst "RTL freeze"), testbench with coverage in CI, a flow from synthesis to GDS at every level that reproduces its results from a clean build, the incremental route after an ECO at every level, the lane partition's sign-off (SIGNOFF PASS at b2f6bab), the chain partition's die-area goal and static drop, and the top's setup, hold, IR drop and RTL comparison.

Open, each in signoff/pending:
- The chain partition misses setup by 0.01 ps on one endpoint, and its last incremental route left one M2 spacing violation. The ECO stage now routes again the nets that the router reports, which has not yet run in a build.
- The top's stream nets to the upper lanes run round the lower lanes on M1 to M5 instead of over them on M7 (227 slew misses, flat setup -30.6 ps); port skew on two registers that the tree stage's alignment does not reach; clock slew on three estimator registers.
- The first ECO revision misses setup by 118 to 184 ps through its ahead logic; the second is not rebuilt. The hand-off views are not written.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | hand-written SystemVerilog, one module per file; SRAMs, clock gates and the reset synchronizer behind wrappers |
| macros/ | behavioural models of the kit's SRAM macros with their LEF pins |
| tb/ | the self-checking top-level testbench |
| model/ | reference model, mixed corpus, bench case generator, cycle model |
| tests/cases/ | generated bench cases (input beats and expected tokens) |
| tests/fourstate/, tests/faults/ | four-state testbench, planted faults |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | Tcl flow library (flow/lib) and per-level setup and floorplan scripts |
| signoff/ | sign-off configurations, the specification's limits, pending items |
| designs/ | design descriptions for the sign-off |
| doc/ | specification, interface, review table |
| runs/ | run table, run records, layout pictures |
| scripts/ | the project's own checks and small generators |

## Tools and commands

The project needs yosys (with read_slang), openroad, OpenSTA, Verilator 5, Icarus Verilog 13, Python 3 and the machine's `signoff` command, which is the project's sign-off. The ASAP7 kit is used where it is installed (/opt/orfs/flow/platforms/asap7).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model check, lock, design and bench at every level, coverage at every level, mutants at the top, the four-state check, placement of cmp_lane, early sign-off of every level, the floorplan and scan check, the scan shift on the placed lane, the SLVT share; the jobs run side by side (mutants beside all the rest), each with its log in build/ci; 33 minutes from a clean clone at bcd30a0 while two partition builds shared the machine (mutants 21 minutes, the lane's synthesis and placement 27) |
| `make BLOCK=cmp_lane synth floorplan place check` | one level through placement, each stage saved as build/BLOCK/N_stage.odb and rerun only when its inputs' content changes |
| `make BLOCK=cmp_lane gds abstract` | the same level through the tree, global route, detailed route, ECO stage (partitions only), fill, GDS and its timing views (one corner a session) |
| `make signoff` | every level to GDS and its whole sign-off, then flat timing, the scan shift on the final netlists, the four-state check, the SLVT share and the floorplan checks |
| `signoff run signoff/cmp_lane.toml --out build/signoff/cmp_lane` | the whole sign-off of one level (about 25 minutes for the lane) |
| `make eco-cmp_chain`, `make eco-cmp_top` | an ECO revision: its patched sources, its netlist, the patch on the base's routed database with the incremental route, its limits check (scripts/eco_limits.py) and its views, in build/eco/BLOCK |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |
| `python3 model/cmp_cycle.py` | cycle model figures |
| `scripts/fourstate.sh` | four-state simulation of cmp_top after reset |
