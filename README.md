# Skiathos-CMP

Skiathos-CMP is a four-lane LZ77 compression engine for an NVMe SSD controller, built in ASAP7 for a core clock of 1.066 GHz (938 ps). It takes 4 KiB blocks on a 128-bit AXI4-Stream input, classifies each block with a pre-estimator (byte histogram with an n log n sum, and a hash-hit count), and returns either the raw block or an LZ4 block on a 128-bit AXI4-Stream output, every beat tagged with its block. The design has three levels: cmp_top (parser, estimator, dispatcher, merge, 2 SRAMs) with four cmp_lane partitions (hash, head table, 32-entry walk table, two compare units, selector, LZ4 encoder, 11 SRAMs each) and one cmp_chain partition (eight chain banks of 256 x 128 with budget arbitration).

![cmp_top after detailed routing and fill at f328664, with the four lanes and the chain partition as their abstracts: the layout of its whole sign-off run](runs/cmp_top_route.png)

## Targets and results

Figures name their run. The partitions were rebuilt from synthesis at 44a5d20 (lane: clock pins on the chain edge, layer RC fitted to its own extraction, the incremental route after an ECO of runs record "Incremental route after an ECO") and had whole sign-off runs with --record: the lane at 4e38bb9, after its ECO stage was run again with a hold buffer at each endpoint that the hold repair leaves, and the chain partition at bcd30a0 (runs/signoff.csv). The lane is signed off (SIGNOFF PASS). The top's figures are still those of its whole run at f328664, since it has not been rebuilt on the new views. **The design is not signed off.** This table was written in the commit after 4e38bb9.

| target | specification | measured | run |
|---|---|---|---|
| workload throughput (bench) | at least 6.0 bytes a cycle | 6.317 bytes a cycle (W = 8) | `signoff run signoff/cmp_lane.toml` at 4e38bb9 |
| workload throughput (cycle model) | at least 6.3 bytes a cycle | 6.98 bytes a cycle at W = 8 | runs/cycle_model.rst |
| die outline | 2:1 | 541.73 x 271.62 um (1.99:1, 0.147 mm2) | build/cmp_top/2_floorplan.log at f328664 |
| chain partition, whole run | SIGNOFF PASS | FAIL on its die-area goal alone: 19,379.04 um2 against at most 19,379; the other 28 checks pass (setup +7.2 ps, hold +5.3 ps, IR 0.93%, 55.05 mW, mutants 30 of 30 with its own bench) | `signoff run signoff/cmp_chain.toml` at bcd30a0 |
| lane, whole run | SIGNOFF PASS | **PASS**: 29 checks, setup +6.4 ps, hold +9.5 ps, IR 0.75%, port skew 28.3 ps, 109.75 mW, 21,242 um2 against 21,243 | `signoff run signoff/cmp_lane.toml --record` at 4e38bb9 |
| top setup at SS / hold | no negative slack | -144.3 ps on 155 endpoints / -84.0 ps at FF on 1,484 endpoints: open (no ECO stage then) | `signoff run signoff/cmp_top.toml` at f328664 |
| top slew, load | at most 0.32 ns, 92.16 fF | 148 pins over at SS (worst 0.6212 ns), 12 outputs over (worst 104.1 fF): open | same |
| top port skew, clock slew | at most 46.9 ps, 60 ps | 155 ps at SS, 65.6 ps at TT on 14 pins: open | same |
| top IR drop | at most 1.8% | 3.70% VDD, 3.87% VSS, at u_lane1's supply pins: open | same |
| top RTL comparison, equiv, gatesim, crossings, LVS, routing | pass | pass | same |
| top DRC | clean | passes on the 308 of 1,540 windows that the deck ran on; 162,804 markers in 17 rules that stock blocks also break are not judged | same |
| mutants (top / chain / lane) | 26 of 30 | 26 / 30 (own bench) / 26 | top: `signoff run --only mutants` in CI; partitions: their whole runs above |
| coverage | 90% lines and branches | passes at every level (lane 99.6% / 98.3%, chain 100%) | the runs above and CI |
| scan shift | every chain flushes | all 48 chains pass on the final netlists of f328664 | `scripts/scan_shift.py` |
| flat timing | no negative slack | func SS -414.5 / -149.5 ps on the runs before the rebuild; not run on the new partitions | `scripts/flat_timing.tcl` |

## Status

Closed: specification, review table, models, full RTL at W = 8 (frozen at 2d9c114; the lane's reset fan-out was changed after the freeze with its reason in doc/plan.rst "RTL freeze"), testbench with coverage in CI, the scan shift check on final netlists, a flow from synthesis to GDS at every level, the incremental route after an ECO at every level (DRT-1231 found at its cause and removed: runs record "Incremental route after an ECO"), the lane partition's sign-off (SIGNOFF PASS at 4e38bb9), and the chain partition's mutants at the release bar with its own bench.

Open, each in signoff/pending:
- The chain partition's die-area goal of 19,379 um2 lies 0.04 um2 below its frozen outline; one site less in width would meet it at its next rebuild.
- The top has not been rebuilt on the new partition views. Its flow now has the partitions' branch down the channel to the lanes' new clock pins, partition insertion read from the views' own figures, boundary registers at the registers' mean, M7 straps over each partition column and an ECO stage that reached -10.5 / -4.7 ps on the 696bcc4 top (runs records "Top clock, flat against hierarchical" and "Incremental route after an ECO").
- The first ECO revision is routed (123 cells, none moved) and misses setup by 143.8 ps where its ports load the crossbar's critical nets; the second is not rebuilt. Flat timing, port budgets and the hand-off views are open.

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
