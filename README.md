# Skiathos-CMP

Skiathos-CMP is a four-lane LZ77 compression engine for an NVMe SSD controller, built in ASAP7 for a core clock of 1.066 GHz (938 ps). It takes 4 KiB blocks on a 128-bit AXI4-Stream input, classifies each block with a pre-estimator (byte histogram with an n log n sum, and a hash-hit count), and returns either the raw block or an LZ4 block on a 128-bit AXI4-Stream output, every beat tagged with its block. The design has three levels: cmp_top (parser, estimator, dispatcher, merge, 2 SRAMs) with four cmp_lane partitions (hash, head table, 32-entry walk table, two compare units, selector, LZ4 encoder, 11 SRAMs each) and one cmp_chain partition (eight chain banks of 256 x 128 with budget arbitration).

![cmp_top after its detailed route and before its ECO stage, with the four lanes and the chain partition as their abstracts and the stream nets crossing the lower lanes on M7 (build of f9cfc2e, runs/cmp_top_route.png from 5_2_route)](runs/cmp_top_route.png)

## Targets and results

The figures below are from the builds and runs of this checkout's flow, each named by its commit; the table was written after c3b23f3. The lane and the chain partition are signed off on the RTL of f9cfc2e (six merge credits, six-beat merge queues and the reset synchronizer that holds every level in reset after a pulse of any length): each whole run with --record gave SIGNOFF PASS with 29 checks. The first ECO revision of the chain partition gave SIGNOFF PASS with 30 checks. The top was built on their views through its detailed route, which ended with 3 violations at u_lane0's east edge. Its ECO stage, which routes those nets again with blockages beside the partitions' edges, had not finished when this table was written, so the top has no whole sign-off run on this RTL, and flat timing, the scan shift through the top's chains and the hand-off were not run on it. **The design is not signed off.**

| target | specification | measured | run |
|---|---|---|---|
| workload throughput (bench) | at least 6.0 bytes a cycle | 6.43 bytes a cycle (W = 8) | `signoff run signoff/cmp_lane.toml --record` at 7f970f5 |
| lone bypass block | 16 bytes a cycle | 256 beats in 256 cycles | bench run pulses at f9cfc2e |
| reset pulse of any length | every level reset, no stale beat | the bench's runs first and pulses pass in both revisions | `signoff run ... --only bench` at f9cfc2e |
| workload throughput (cycle model) | at least 6.3 bytes a cycle | 6.95 bytes a cycle at W = 8 | `python3 model/cmp_cycle.py` at f9cfc2e, runs/cycle_model.rst |
| die outline | 2:1 | 541.51 x 271.62 um (1.99:1, 0.147 mm2) | build/cmp_top/2_floorplan.log, build of f9cfc2e |
| lane, whole run | SIGNOFF PASS | **PASS**: 29 checks, setup +8.6 ps, hold +10.4 ps, port skew 44.1 ps, IR 0.77%, 107.67 mW, 50,436 cells | `signoff run signoff/cmp_lane.toml --record` at 7f970f5 |
| chain partition, whole run | SIGNOFF PASS | **PASS**: 29 checks, setup +6.7 ps, hold +10.4 ps, 55.14 mW, 19,338 um2 | `signoff run signoff/cmp_chain.toml --record` at f9cfc2e |
| first ECO revision | SIGNOFF PASS | **PASS**: 30 checks, setup +1.9 ps, hold +10.4 ps, clock slew 50.9 ps, 146 cells added, none moved | `signoff run signoff/cmp_chain-eco.toml --record` at c3b23f3, runs/eco1_order.rst |
| top, whole run | SIGNOFF PASS | no whole run on the RTL of f9cfc2e: open | build of f9cfc2e with the flow of c3b23f3 |
| top global route | no overflow | no overflow, 529,401 um of wire, setup -5.6 ps and hold -28.3 ps before the ECO stage | build/cmp_top/5_route.log of that build |
| top routing layers, DRC | M1 to M7, clean | the detailed route keeps to M7 and ends with 3 violations at u_lane0's east edge (x = 207.864 um): open | build/cmp_top/5_route_drc.rpt of that build, runs/reset_pulse.rst |
| mutants (top / chain / lane) | 26 of 30 | top: pass (1,458 s at 3 jobs, f9cfc2e); lane and chain: pass in their whole runs | as named |
| coverage | 90% lines and branches | passes at every level | the runs above and CI |
| scan shift | every chain flushes | SCAN SHIFT PASS on the final netlists of the lane (8 chains of 1,008 and 1,009), the chain partition (8 of 298) and the first ECO revision (chain 3 of 320 with the new flops); not run at the top | `scripts/scan_shift.py` on the whole runs above, at 2111160 |
| flat timing | no negative slack | the script now fails on a negative slack: FLAT FAIL at func FF, hold -9.2 ps, on the top's routed database before its ECO stage with the partitions' final runs; not run on a finished top: open | `scripts/flat_timing.tcl` |
| second ECO revision | SIGNOFF PASS | not built on this top | `make eco-cmp_top` |

## Status

Closed: specification, review table, models, full RTL at W = 8 (frozen at 2d9c114; the lane's reset fan-out, the merge credits and the reset synchronizer were changed after the freeze with their reasons in doc/plan.rst "RTL freeze", runs/reset_pulse.rst and the commit messages), testbench with coverage in CI, a flow from synthesis to GDS at every level, the incremental route after an ECO at every level, the sign-off of both partitions and of the first ECO revision. CI passed in 17 minutes on a clean clone of 7f970f5.

Open, each in signoff/pending:
- The top of this RTL has no whole run. Its detailed route left 3 violations at u_lane0's east edge, where two stream nets of merge queue 1 and a clock leaf ran on the first tracks outside the lane, and the ECO stage that routes them again with blockages beside the partitions' edges had not finished.
- Flat timing was not run on a finished top. On the routed top before its ECO stage it reads func FF hold -9.2 ps (a scan path inside a merge queue, which the ECO stage repairs). The last whole runs before this RTL (top of af26673) read hold -10.3 ps at FF from the lanes' outputs into the merge queues, and the top's hold repairs now time those paths with 4% more early derate.
- The second ECO revision is not rebuilt on this top, and the hand-off views are not written.

The top of this build was placed, clock-tree built and routed on the lane's views from before the lane's port-skew stage (7f970f5), and its ECO stage and sign-off read the lane's final views. A clean `make` builds the top again from its floorplan on the final views, so its figures can differ from these. No ECO or metal-change script was made obsolete by this build; the ECO patches of both revisions apply to the mended sources.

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
| `bash .ci/run` | the test command: model check, lock, design and bench at every level, coverage at every level, mutants at the top, the four-state check, placement of cmp_lane, early sign-off of every level, the floorplan and scan check, the scan shift on the placed lane, the SLVT share; the jobs run side by side (mutants beside all the rest), each with its log in build/ci; it passed on a clean clone of 7f970f5 in about 17 minutes, mutants 983 s |
| `make BLOCK=cmp_lane synth floorplan place check` | one level through placement, each stage saved as build/BLOCK/N_stage.odb and rerun only when its inputs' content changes |
| `make BLOCK=cmp_lane gds abstract` | the same level through the tree, global route, detailed route, ECO stage, the lane's port-skew stage, fill, GDS and its timing views (one corner a session) |
| `make signoff` | every level to GDS and its whole sign-off, then flat timing, the scan shift on the final netlists, the four-state check, the SLVT share and the floorplan checks |
| `signoff run signoff/cmp_lane.toml --out build/signoff/cmp_lane` | the whole sign-off of one level (about 25 minutes for the lane) |
| `make eco-cmp_chain`, `make eco-cmp_top` | an ECO revision: its patched sources, its netlist, the patch on the base's routed database with the incremental route, its limits check (scripts/eco_limits.py) and its views, in build/eco/BLOCK |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |
| `python3 model/cmp_cycle.py` | cycle model figures |
| `scripts/fourstate.sh` | four-state simulation of cmp_top after reset |
