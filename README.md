# Skiathos-CMP

Skiathos-CMP is a four-lane LZ77 compression engine for an NVMe SSD controller, built in ASAP7 for a core clock of 1.066 GHz (938 ps). It takes 4 KiB blocks on a 128-bit AXI4-Stream input, classifies each block with a pre-estimator (byte histogram with an n log n sum, and a hash-hit count), and returns either the raw block or an LZ4 block on a 128-bit AXI4-Stream output, every beat tagged with its block. The design has three levels: cmp_top (parser, estimator, dispatcher, merge, 2 SRAMs) with four cmp_lane partitions (hash, head table, 32-entry walk table, two compare units, selector, LZ4 encoder, 11 SRAMs each) and one cmp_chain partition (eight chain banks of 256 x 128 with budget arbitration).

![cmp_top after its detailed route and before its ECO stage, with the four lanes and the chain partition as their abstracts and the stream nets crossing the lower lanes on M7 (build of f9cfc2e, runs/cmp_top_route.png from 5_2_route)](runs/cmp_top_route.png)

## Targets and results

The figures below are from the builds and runs of this checkout's flow, each named by its commit; the table was written after 66888e2, and the top's ECO stage has changed since (see Status). The lane and the chain partition are signed off on the RTL of f9cfc2e (six merge credits, six-beat merge queues and the reset synchronizer that holds every level in reset after a pulse of any length): each whole run with --record gave SIGNOFF PASS with 29 checks. The first ECO revision of the chain partition gave SIGNOFF PASS with 30 checks. The top was built on their views with the flow of c3b23f3: its ECO stage routed the 3 nets that the detailed route had left in violation at u_lane0's east edge again, with blockages beside the partitions' edges, and ended with no violation, setup +16.1 ps and hold +9.9 ps. Its whole run gave SIGNOFF FAIL with 26 checks passed, DRC on all 308 windows, LVS, levels and goals among them. Clocks fails on port skew, 55.7 ps on one of 387 port registers (at most 46.9 ps); slack and routing failed only on their pending rows, which no longer had a miss under them and have been removed. Flat timing reads setup -6.4 ps at SS from m_axis_tready. **The design is not signed off.**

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
| top, whole run | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; clocks fails (port skew), slack and routing only on their stale pending rows: open | `signoff run signoff/cmp_top.toml --record -j 14` at 66888e2 (build of f9cfc2e, flow of c3b23f3) |
| top setup / hold | no negative slack | setup +5.0 ps at SS (m_axis_tready to u_merge/error_read_ptr), hold +10.7, +13.4 and +10.9 ps at SS, TT and FF: pass | same |
| top port skew, clock slew | at most 46.9 ps, 60 ps | port skew 55.7 ps at SS on 1 of 387 port registers (u_estimator/e2_next_count[6]): open; the other items of clocks pass | same |
| top routing layers, DRC | M1 to M7, clean | routing passes (M7, no open or short); DRC passes on all 308 windows | same |
| top IR, LVS, equiv, RTL comparison, gatesim, crossings, electrical, grid | pass | pass; IR 0.50% on VDD and 0.94% on VSS | same |
| top power | reported | 509 mW at the bench's activity | same |
| mutants (top / chain / lane) | 26 of 30 | top: pass (1,458 s at 3 jobs, f9cfc2e); lane and chain: pass in their whole runs | as named |
| coverage | 90% lines and branches | passes at every level | the runs above and CI |
| scan shift | every chain flushes | SCAN SHIFT PASS through all 48 chains of the top with both partitions' netlists (246 s), and on the first ECO revision's chain partition (chain 3 of 320 with the new flops) | `scripts/scan_shift.py` on the final netlists of the whole runs above |
| flat timing | no negative slack | func SS: setup -6.4 ps (m_axis_tready to u_merge/error_read_ptr), hold +9.7 ps: FLAT FAIL, open; func FF: setup +170.8 ps, hold +10.3 ps: FLAT PASS; shift SS and FF hold +10.7 and +10.4 ps: FLAT PASS | `scripts/flat_timing.tcl` on the whole runs above |
| second ECO revision | SIGNOFF PASS | not built on this top | `make eco-cmp_top` |

## Status

Closed: specification, review table, models, full RTL at W = 8 (frozen at 2d9c114; the lane's reset fan-out, the merge credits and the reset synchronizer were changed after the freeze with their reasons in doc/plan.rst "RTL freeze", runs/reset_pulse.rst and the commit messages), testbench with coverage in CI, a flow from synthesis to GDS at the lane and the chain partition, the incremental route after an ECO at every level, the sign-off of both partitions and of the first ECO revision. CI passed in about 15 minutes on a clean clone of 288a730.

Open, each in signoff/pending:
- The top's port skew missed by 8.8 ps on u_estimator/e2_next_count[6], the last register of scan chain 40, which drives scan_out[40]. The top's ECO stage now also judges the scan ports' registers, moves a port register more than 35 ps late to a nearer leaf of its gate, and failing that gives it a leaf buffer of its own beside a driver higher in its tree (runs/top_port_registers.rst). On a probe round on the routed top of 66888e2 that register came to +33.8 ps with the flow's own extraction. No whole run has read it yet.
- Flat timing missed setup by 6.4 ps at SS from m_axis_tready, where the top's own run read +5.0 ps, since the flat run counts the port budgets from the mean of every level's registers. The top's ECO stage now gives each port budget a second time from the register nearest that mean, estimated from the partitions' views and register counts, moves registers with less than 25 ps of input setup to a later leaf, repairs setup to 25 ps and keeps that much through its hold repair. On the probe round, u_merge/error_read_ptr moved from 18 ps before the mean to 9 ps after it. No flat run has read it yet.
- The top's rebuild from its placement on the partitions' final views has not reached its final database. Its tree stage needed a mend first (it had put a leaf on a delay net that it had just destroyed, 607b90b). Its first ECO round ended with no routing violation, setup +12.7 ps and hold -13.2 ps in the flow's own timing with both port references; its second round's route leaves clknet_5_16, which runs south along u_lane2's west edge, with M6 line-ends within spacing of the lane's M6 and stops the stage (runs/top_port_registers.rst). Neither keep-outs on M6 or M7 beside the edges nor a last route with the violations' areas blocked cleared it. A clean `make` therefore stops in the top's ECO stage at this commit. The top's figures in the table are those of the whole run of 66888e2, whose database was built before these changes.
- The second ECO revision is not rebuilt on this top, and the hand-off views are not written.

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
| `bash .ci/run` | the test command: model check, lock, design and bench at every level, coverage at every level, mutants at the top, the four-state check, placement of cmp_lane, early sign-off of every level, the floorplan and scan check, the scan shift on the placed lane, the SLVT share; the jobs run side by side (mutants beside all the rest), each with its log in build/ci; it passed on a clean clone of 288a730 in about 15 minutes, mutants 905 s |
| `make BLOCK=cmp_lane synth floorplan place check` | one level through placement, each stage saved as build/BLOCK/N_stage.odb and rerun only when its inputs' content changes |
| `make BLOCK=cmp_lane gds abstract` | the same level through the tree, global route, detailed route, ECO stage, the lane's port-skew stage, fill, GDS and its timing views (one corner a session) |
| `make signoff` | every level to GDS and its whole sign-off, then flat timing, the scan shift on the final netlists, the four-state check, the SLVT share and the floorplan checks |
| `signoff run signoff/cmp_lane.toml --out build/signoff/cmp_lane` | the whole sign-off of one level (about 25 minutes for the lane) |
| `make eco-cmp_chain`, `make eco-cmp_top` | an ECO revision: its patched sources, its netlist, the patch on the base's routed database with the incremental route, its limits check (scripts/eco_limits.py) and its views, in build/eco/BLOCK |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |
| `python3 model/cmp_cycle.py` | cycle model figures |
| `scripts/fourstate.sh` | four-state simulation of cmp_top after reset |
