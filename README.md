# Skiathos-CMP

Skiathos-CMP is a four-lane LZ77 compression engine for an NVMe SSD controller, built in ASAP7 for a core clock of 1.066 GHz (938 ps). It takes 4 KiB blocks on a 128-bit AXI4-Stream input, classifies each block with a pre-estimator (byte histogram with an n log n sum, and a hash-hit count), and returns either the raw block or an LZ4 block on a 128-bit AXI4-Stream output, every beat tagged with its block. The design has three levels: cmp_top (parser, estimator, dispatcher, merge, 2 SRAMs) with four cmp_lane partitions (hash, head table, 32-entry walk table, two compare units, selector, LZ4 encoder, 11 SRAMs each) and one cmp_chain partition (eight chain banks of 256 x 128 with budget arbitration).

![cmp_top after detailed routing and fill, with the four lanes and the chain partition as their abstracts; the stream nets now cross the lower lanes on M7 (build with the flow files of af26673)](runs/cmp_top_route.png)

## Targets and results

The lane and the chain partition are signed off: each whole sign-off run with --record gave SIGNOFF PASS with 29 checks on builds made with the flow files of fc1a778. The top was built on their views with the flow files of af26673, and its whole run (at 733f394, which changes only the first ECO's files) passes every check but two: setup misses by 4.7 ps on 3 of 9,870 endpoints from the input m_axis_tready, and 53 nets lie on M8 above the top's M7 limit, because the detailed router took its top layer from the database's layer range. The flow now sets that range back to M7 ahead of each detailed route (cd386cf); in its rebuild the detailed route ended with 3 violations at one lane's east pins and the build was stopped before its ECO stage, so that change is not signed off. **The design is not signed off.** This table was written after cd386cf.

| target | specification | measured | run |
|---|---|---|---|
| workload throughput (bench) | at least 6.0 bytes a cycle | 6.317 bytes a cycle (W = 8) | `signoff run signoff/cmp_lane.toml` at fc1a778 |
| workload throughput (cycle model) | at least 6.3 bytes a cycle | 6.95 bytes a cycle at W = 8 | `python3 model/cmp_cycle.py` at f9cfc2e, runs/cycle_model.rst |
| die outline | 2:1 | 541.73 x 271.62 um (1.99:1, 0.147 mm2) | build/cmp_top/2_floorplan.log |
| lane, whole run | SIGNOFF PASS | **PASS**: 29 checks, setup +6.4 ps, hold +9.5 ps, IR 0.75%, 109.75 mW, 21,242 um2 against 21,243 | `signoff run signoff/cmp_lane.toml --record` at fc1a778 |
| chain partition, whole run | SIGNOFF PASS | **PASS**: 29 checks, setup +6.7 ps, hold +10.4 ps, 55.14 mW, 19,338 um2 against at most 19,379, mutants 30 of 30 with its own bench | `signoff run signoff/cmp_chain.toml --record` at e365128 (flow of fc1a778) |
| top setup at SS / hold | no negative slack | setup -4.7 ps on 3 endpoints from m_axis_tready: open; hold met at every corner | `signoff run signoff/cmp_top.toml --record` at 733f394 (flow of af26673) |
| top slew, load | at most 0.32 ns, 92.16 fF | pass at every corner (227 pins over at b2f6bab) | same |
| top port skew, clock slew | at most 46.9 ps, 60 ps | pass at every corner | same |
| top routing layers | M1 to M7 | 53 nets on M8: open (the change at cd386cf leaves 3 detailed-route violations) | same |
| top IR, RTL comparison, equiv, gatesim, crossings, LVS | pass | pass | same |
| top DRC | clean | passes on all 308 windows | same |
| top power | reported | 514.48 mW at the bench's activity | same |
| mutants (top / chain / lane) | 26 of 30 | pass at every level (chain with its own bench) | the whole runs above |
| coverage | 90% lines and branches | passes at every level | the runs above and CI |
| scan shift | every chain flushes | all 48 chains pass on the final netlists of b2f6bab (SCAN SHIFT PASS, 240 s); not run again on the new netlists | `scripts/scan_shift.py` |
| flat timing | no negative slack | func SS setup +5.1 ps, hold -2.7 ps; func FF setup +135.7 ps, hold -10.3 ps (lane outputs into the merge FIFOs): open | `scripts/flat_timing.tcl` on the whole runs above |
| first ECO revision | SIGNOFF PASS | setup -25.3 ps on 34 endpoints, clock slew 93.5 ps on one leaf; hold, limits (134 cells, none moved), equiv, bench and the rest pass | `make eco-cmp_chain` on the chain partition of fc1a778, runs/eco1_starved.rst |

## Status

Closed: specification, review table, models, full RTL at W = 8 (frozen at 2d9c114; the lane's reset fan-out was changed after the freeze with its reason in doc/plan.rst "RTL freeze"), testbench with coverage in CI, a flow from synthesis to GDS at every level that reproduces its results from a clean build, the incremental route after an ECO at every level, the sign-off of both partitions, and the top's hold, slew, port skew, clock slew, IR drop and RTL comparison. CI takes 954 s (16 minutes) on the landing of e0b84e7.

Open, each in signoff/pending:
- The top misses setup by 4.7 ps on 3 endpoints from m_axis_tready, and its last whole run has 53 nets on M8. With the flow change that keeps the detailed route on M7 (cd386cf), the detailed route ends with 3 violations at u_lane0's east pins.
- Flat timing misses hold by 10.3 ps at FF and 2.7 ps at SS from the lanes' outputs into the merge FIFOs; the flat clock arrivals now agree with the views (top's registers at a mean of 906.8 ps at SS, the partitions' at 872.2 to 892.9 ps).
- The first ECO revision misses setup by 25.3 ps; the second is not rebuilt. The hand-off views are not written.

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
| `bash .ci/run` | the test command: model check, lock, design and bench at every level, coverage at every level, mutants at the top, the four-state check, placement of cmp_lane, early sign-off of every level, the floorplan and scan check, the scan shift on the placed lane, the SLVT share; the jobs run side by side (mutants beside all the rest), each with its log in build/ci; 954 s on the landing of e0b84e7 (33 minutes at bcd30a0 while two partition builds shared the machine) |
| `make BLOCK=cmp_lane synth floorplan place check` | one level through placement, each stage saved as build/BLOCK/N_stage.odb and rerun only when its inputs' content changes |
| `make BLOCK=cmp_lane gds abstract` | the same level through the tree, global route, detailed route, ECO stage (partitions only), fill, GDS and its timing views (one corner a session) |
| `make signoff` | every level to GDS and its whole sign-off, then flat timing, the scan shift on the final netlists, the four-state check, the SLVT share and the floorplan checks |
| `signoff run signoff/cmp_lane.toml --out build/signoff/cmp_lane` | the whole sign-off of one level (about 25 minutes for the lane) |
| `make eco-cmp_chain`, `make eco-cmp_top` | an ECO revision: its patched sources, its netlist, the patch on the base's routed database with the incremental route, its limits check (scripts/eco_limits.py) and its views, in build/eco/BLOCK |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |
| `python3 model/cmp_cycle.py` | cycle model figures |
| `scripts/fourstate.sh` | four-state simulation of cmp_top after reset |
