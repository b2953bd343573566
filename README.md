# Skiathos-CMP

Skiathos-CMP is a four-lane LZ77 compression engine for an NVMe SSD controller, built in ASAP7 for a core clock of 1.066 GHz (938 ps). It takes 4 KiB blocks on a 128-bit AXI4-Stream input, classifies each block with a pre-estimator (byte histogram with an n log n sum, and a hash-hit count), and returns either the raw block or an LZ4 block on a 128-bit AXI4-Stream output, every beat tagged with its block. The design has three levels: cmp_top (parser, estimator, dispatcher, merge, 2 SRAMs) with four cmp_lane partitions (hash, head table, 32-entry walk table, two compare units, selector, LZ4 encoder, 11 SRAMs each) and one cmp_chain partition (eight chain banks of 256 x 128 with budget arbitration).

![cmp_top as signed off: the final layout of the build with the flow of 9bbdd84, with the four lanes and the chain partition as their abstracts (runs/cmp_top_final.png from 6_final)](runs/cmp_top_final.png)

## Targets and results

The figures below are from the builds and runs of this checkout's flow, each named by its commit; the table was written after 29ffbdf. The lane and the chain partition are signed off on the RTL of f9cfc2e (six merge credits, six-beat merge queues and the reset synchronizer that holds every level in reset after a pulse of any length): each whole run with --record gave SIGNOFF PASS with 29 checks. The first ECO revision of the chain partition gave SIGNOFF PASS with 30 checks. The top was built again on the partitions' final views with the flow of 9bbdd84, whose ECO stage repairs the port paths against both the top's and the flat port reference, keeps untouched clock wires beside the partitions and limits the load of the clock leaves (runs/top_port_registers.rst); its whole run at 5d4c37d gave SIGNOFF PASS with 29 checks. Flat timing passes in both modes at SS and FF, the scan shift passes through all 48 chains and the four-state check passes. **The base revision is signed off at every level.** The second ECO revision, built by its patch script on the rebuilt top's routed database (67 cells added, none moved), gave SIGNOFF PASS with 30 checks at 29ffbdf, so both revisions are signed off.

At 82826a3 a check was added that runs the design benches on the RTL from all ones and from random starts as well as from zeros (scripts/rtl_starts.py, runs/rtl_starts.rst), with a planted walk fault that only such a start shows, listed under [[fault]] in signoff/cmp_top.toml. The RTL, constraints and flow are unchanged, so the builds and their sign-off figures above stand; the top's faults check passes on its own (`--only faults`, 1 of 1), and no whole run has been made with the new configuration.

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
| top, whole run | SIGNOFF PASS | **PASS**: 29 checks | `signoff run signoff/cmp_top.toml --record -j 14` at 5d4c37d (build with the flow of 9bbdd84) |
| top setup / hold | no negative slack | setup +31.5 ps at SS (m_axis_tready to u_merge/g_queue[1].u_fifo/read_sel[2]); hold +9.6, +10.6 and +10.6 ps at SS, TT and FF in func, +8.9 ps at FF in shift (s_axis_tdata[118]): pass | same |
| top port skew, clock slew | at most 46.9 ps, 60 ps | port skew 40.3 ps at SS, 0 of 387 port registers over; clock slew 57.6 ps at TT: pass | same |
| top routing layers, DRC | M1 to M7, clean | routing passes (M7, 0 router violations, 465,181 um of wire); DRC passes (258 rules, 0 violations) | same |
| top IR, LVS, equiv, RTL comparison, gatesim, crossings, electrical, grid | pass | pass; IR 0.50% on VDD and 0.94% on VSS | same |
| top power | reported | 509 mW at the bench's activity | same |
| mutants (top / chain / lane) | 26 of 30 | top: 26 of 30 caught (86.7%) in its whole run at 5d4c37d; lane and chain: pass in their whole runs | as named |
| coverage | 90% lines and branches | passes at every level | the runs above and CI |
| scan shift | every chain flushes | SCAN SHIFT PASS through all 48 chains of the top with both partitions' netlists (211 s), and on the first ECO revision's chain partition (chain 3 of 320 with the new flops) | `scripts/scan_shift.py` on the final netlists of the whole runs above |
| flat timing | no negative slack | FLAT PASS in all four: func SS setup +6.7 ps, hold +9.3 ps; func FF setup +170.8 ps, hold +5.9 ps; shift SS hold +7.5 ps; shift FF hold +10.3 ps | `scripts/flat_timing.tcl` on the whole runs of the top (5d4c37d) and the chain partition (f9cfc2e), and on the lane's netlist and SPEF from a `--only timing` run of its signed-off build (setup +8.6 ps, hold +10.4 ps, as its whole run), since the SPEF files of the lane's whole run were missing from the build cache |
| four-state after reset | no unknown control output after reset | FOURSTATE PASS | `scripts/fourstate.sh` (RTL) at 5d4c37d |
| any initial state before reset | every reset leaves the design in one state (Interface, Reset) | STARTS PASS: the top's 12 bench runs and the chain partition's 4, each from zeros, all ones and three random starts, with the same reports as from zeros; the planted walk fault that only a non-zero start shows fails it (47 of 60 runs) | `scripts/rtl_starts.py` at 82826a3 (RTL of 70fd8a8), runs/rtl_starts.rst |
| second ECO revision | SIGNOFF PASS | **PASS**: 30 checks, setup +30.7 ps, hold +8.5 ps, port skew 40.7 ps, clock slew 57.6 ps, 67 cells added (8 flops, 6 scan-link delay cells), none moved; scan shift PASS (chain 41 of 681 flops with the new ones, `--slack 22`) | `make eco-cmp_top THREADS=8`, then `signoff run signoff/cmp_top-eco.toml --record -j 14` at 29ffbdf |

## Status

Closed: specification, review table, models, full RTL at W = 8 (frozen at 2d9c114; the lane's reset fan-out, the merge credits and the reset synchronizer were changed after the freeze with their reasons in doc/plan.rst "RTL freeze", runs/reset_pulse.rst and the commit messages), testbench with coverage in CI, a flow from synthesis to GDS at every level, the incremental route after an ECO at every level, the sign-off of every level of the base revision (lane, chain partition, top), flat timing across the hierarchy in both modes at SS and FF, the scan shift through all 48 chains, the four-state check, the benches from all-ones and random starts, and the sign-off of both ECO revisions (the chain partition's first and the top's second, with the scan shift through the second's chains). signoff/pending is empty. CI passed in about 14 minutes on a clean clone of 82826a3 (mutants 846 s).

Open:
- The hand-off views (``make handoff``) are not written for this build.
- No whole run of the top has been made since signoff/cmp_top.toml gained its [[fault]] at 82826a3; that fault's check passed with ``--only faults``.
- In the build cache the SPEF files of the lane's whole run (7f970f5) were missing, so flat timing read the lane's netlist and SPEF from a ``--only timing`` run of the same signed-off lane build (its netlist identical to the whole run's, setup +8.6 ps and hold +10.4 ps as the whole run). A clean ``make signoff`` runs flat timing on the whole runs' own files.

No ECO or metal-change script was made obsolete by these changes; the ECO patches of both revisions apply to the mended sources.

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
| `bash .ci/run` | the test command: model check, lock, design and bench at every level, coverage at every level, mutants at the top, the four-state check, the benches of the top and the chain partition from all-ones and random starts, placement of cmp_lane, early sign-off of every level, the floorplan and scan check, the scan shift on the placed lane, the SLVT share; the jobs run side by side (mutants beside all the rest), each with its log in build/ci; it passed on a clean clone of 82826a3 in about 14 minutes, mutants 846 s |
| `make BLOCK=cmp_lane synth floorplan place check` | one level through placement, each stage saved as build/BLOCK/N_stage.odb and rerun only when its inputs' content changes |
| `make BLOCK=cmp_lane gds abstract` | the same level through the tree, global route, detailed route, ECO stage, the lane's port-skew stage, fill, GDS and its timing views (one corner a session) |
| `make signoff` | every level to GDS and its whole sign-off, then flat timing, the scan shift on the final netlists, the four-state check, the SLVT share and the floorplan checks |
| `signoff run signoff/cmp_lane.toml --out build/signoff/cmp_lane` | the whole sign-off of one level (about 25 minutes for the lane) |
| `make eco-cmp_chain`, `make eco-cmp_top` | an ECO revision: its patched sources, its netlist, the patch on the base's routed database with the incremental route, its limits check (scripts/eco_limits.py) and its views, in build/eco/BLOCK |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |
| `python3 model/cmp_cycle.py` | cycle model figures |
| `scripts/fourstate.sh` | four-state simulation of cmp_top after reset |
| `python3 scripts/rtl_starts.py designs/cmp_top.json` | a level's design bench on the RTL from zeros, all ones and three random starts; every run must pass with the same report as from zeros |
