# Skiathos-CMP

Skiathos-CMP is a four-lane LZ77 compression engine for an NVMe SSD controller, built in ASAP7 for a core clock of 1.066 GHz (938 ps). It takes 4 KiB blocks on a 128-bit AXI4-Stream input, classifies each block with a pre-estimator (byte histogram with an n log n sum, and a hash-hit count), and returns either the raw block or an LZ4 block on a 128-bit AXI4-Stream output, every beat tagged with its block. The design has three levels: cmp_top (parser, estimator, dispatcher, merge, 2 SRAMs) with four cmp_lane partitions (hash, head table, 32-entry walk table, two compare units, selector, LZ4 encoder, 11 SRAMs each) and one cmp_chain partition (eight chain banks of 256 x 128 with budget arbitration).

![cmp_lane after placement](runs/cmp_lane_place.png)

## Targets and results

Figures are from commit 84ce1f9 (lane RTL of 9a4fbec), run from a clean clone with `bash .ci/run` unless a row says otherwise. Nothing is signed off yet: no level has been routed, and only the checks named below have been run.

| target | specification | measured | run |
|---|---|---|---|
| workload throughput (bench) | at least 6.0 bytes a cycle | 6.078 bytes a cycle | `signoff run signoff/cmp_top.toml --only lock,design,bench` |
| workload throughput (cycle model, W = 16) | at least 6.3 bytes a cycle before the lane structure is fixed | 6.68 bytes a cycle | `python3 model/cmp_cycle.py`, runs/cycle_model.rst |
| core_clk setup at SS, 0.63 V, 100 C, after placement | 938 ps, WNS no worse than -47 ps | lane +9.0 ps, chain +11.2 ps, top not meaningful yet (partition views written before their clock trees) | `make BLOCK=... place`, runs/placement.rst |
| lane cells | about 20,000 (specification's bound 60,000) | 80,295 (flow synthesis) | runs/first_synthesis.rst |
| chain cells | about 18,000 (bound 54,000) | 19,715 | runs/first_synthesis.rst |
| top cells | about 13,000 (bound 39,000) | 21,899 (own logic) | runs/first_synthesis.rst |
| starting utilization | lane 46%, chain 44% | lane 46.1%, chain 43.6% | `make BLOCK=... check` |
| die outline | 2:1 rectangle | about 813 x 209 um (3.9:1), open | runs/first_synthesis.rst |
| SLVT share | at most 32% of cells | 0.9% (lane after placement), 0% in the synthesized netlists | `python3 scripts/slvt_share.py` |
| mutants | 85% of 30, 70% of 20 in control | 24 of 30 (80%), 16 of 20 in control: open | `signoff run signoff/cmp_top.toml --only mutants` |
| four-state after reset | no unknown control output | pass | `scripts/fourstate.sh` |
| hold, IR drop, DRC, LVS, routing | as in signoff/*.limits.toml | not run | |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst), the reference model and cycle model, the full RTL of every level, the self-checking testbench (all 12 runs pass at all three levels, and the workload meets the throughput goal), and placement of cmp_lane and cmp_chain at 938 ps. The chain figures are from commit 3068b13 with the present port budgets; the chain RTL has changed since only by an assertion.

Open, each listed in signoff/pending with its figure:
- cmp_lane is about four times its planned size (80,295 cells against 20,000, and over the specification's bound of 60,000), so the lane outline is 319 x 84 um and the top's outline breaks 2:1.
- Mutants: 24 of 30 caught over all modules, 26 needed.
- The top is not meaningfully placed: the partitions' timing views must be written after their clock trees.
- Clock trees, routing, GDS, hold, IR drop, DRC, LVS, flat timing, scan shift simulation and coverage have not been run at any level, so no level is signed off.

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
| `bash .ci/run` | the test command: model check, lock, design and bench at every level, mutants at the top, the four-state check, placement of cmp_lane, early sign-off of every level, the floorplan and scan check, the SLVT share; about 49 minutes on 15 cores, over the 20 minutes aimed at, mostly the lane's placement and the mutants |
| `make BLOCK=cmp_lane synth floorplan place check` | one level through placement, each stage saved as build/BLOCK/N_stage.odb and rerun only when its inputs' content changes |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |
| `python3 model/cmp_cycle.py` | cycle model figures |
| `scripts/fourstate.sh` | four-state simulation of cmp_top after reset |
