# Skiathos-CMP

Skiathos-CMP is a four-lane LZ77 compression engine for an NVMe SSD controller, built in ASAP7 for a core clock of 1.066 GHz (938 ps). It takes 4 KiB blocks on a 128-bit AXI4-Stream input, classifies each block with a pre-estimator (byte histogram with an n log n sum, and a hash-hit count), and returns either the raw block or an LZ4 block on a 128-bit AXI4-Stream output, every beat tagged with its block. The design has three levels: cmp_top (parser, estimator, dispatcher, merge, 2 SRAMs) with four cmp_lane partitions (hash, head table, 32-entry walk table, two compare units, selector, LZ4 encoder, 11 SRAMs each) and one cmp_chain partition (eight chain banks of 256 x 128 with budget arbitration).

![cmp_chain partition after the tree fix, ECO stage, fill and detailed routing: the layout of its run in runs/signoff.csv](runs/cmp_chain_route.png)

## Targets and results

Figures name their commit or run record. The chain partition's layout figures come from the flow of 42e0d16 (tree) and 2bfd4bc (ECO stage), runs record "Gated branches after the SRAMs". The lane's come from the tree and route of 9d18e4e and the ECO stage of 2bfd4bc (runs record "Lane route"), so the lane has not yet been built with the tree fix of 42e0d16. The mutant figures come from the bench of c6c66ee. This table was last written in the commit after 1f1b655. Nothing is signed off yet: no level has passed a whole sign-off run.

| target | specification | measured | run |
|---|---|---|---|
| workload throughput (bench) | at least 6.0 bytes a cycle | 6.317 bytes a cycle (W = 8; runs/signoff.csv) | `signoff run signoff/cmp_top.toml --only lock,design,bench` |
| workload throughput (cycle model) | at least 6.3 bytes a cycle | 6.98 bytes a cycle at W = 8 | `python3 model/cmp_cycle.py`, runs/cycle_model.rst |
| lane cells | at most 60,000 | 55,477 (synthesis, W = 8) | runs/signoff.csv |
| die outline | 2:1 | derived 542.38 x 271.62 um (1.997:1) from the lane's 184.68 x 115.29 um | doc/plan.rst, Floorplan |
| lane setup at SS / hold at FF (routed, extracted) | no negative slack | -76.8 ps on 211 endpoints / -6.5 ps on 5: open | `signoff run signoff/cmp_lane.toml` |
| lane slew | at most 0.32 ns | 79 pins over at SS (worst 0.52 ns): open | same |
| lane clock tree | port skew 46.9 ps, clock slew 60 ps | 37.8 ps, 45.4 ps (latency 522 ps) | same |
| lane DRC, LVS, antenna, IR | clean, clean, clean, 1.5% | 0 violations (46 of 228 windows), clean, not applicable (the kit has no antenna rules), 0.90% | same |
| lane RTL against final netlist | proved or matched | 4 outputs, 980 registers, 192 SRAM inputs reported as differing: open, not traced | same |
| chain partition setup at SS / hold at FF | no negative slack | -18.7 ps on 5 endpoints (was -36.5 ps on 17 at 0a86793) / +5.5 ps: open | `signoff run signoff/cmp_chain.toml` |
| chain partition slew | at most 0.32 ns | 87 pins over at SS (worst 0.96 ns; was 157): open | same |
| chain partition clock tree | port skew 46.9 ps, clock slew 60 ps | 19.9 ps, 38.8 ps (were 76.3 and 71.8 ps) | same |
| chain partition DRC, LVS, IR | clean, clean, 1.5% | 0 violations, clean, 0.90% | same |
| top placement on routed views | within 5% of 938 ps (-46.9 ps) | -198.8 ps on 55 endpoints, 53 of them scan ports; -72.2 ps without them (reset inputs of two lanes): open | `make BLOCK=cmp_top place`, runs record "Top placement" |
| mutants (top) | 26 of 30, 14 of 20 in control | 24 of 30, 16 of 20: open | `signoff run signoff/cmp_top.toml --only mutants` |
| mutants (chain partition) | 26 of 30, 14 of 20 in control | 24 of 30 (open), 14 of 20 | `signoff run signoff/cmp_chain.toml --only mutants` |
| mutants (lane, at its own level) | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff run signoff/cmp_lane.toml --only mutants` |
| coverage | 90% lines and branches | top 99.7 / 99.3%, lane 99.6 / 98.7%, chain 100 / 100% | `signoff run ... --only coverage` |
| gate-level simulation | every run passes | chain partition and lane: final netlists pass; top not run | `signoff run ... --only gatesim` |
| scan shift | every chain flushes | pass at all three levels on placed netlists | `scripts/scan_shift.py` |
| flat timing | as in signoff/*.limits.toml | not run | |

## Status

Closed: specification, review table, reference and cycle models, full RTL at W = 8 (chosen by the plan's rule, runs record "Compare width") with the lane under its 60,000-cell bound (runs record "Lane area"), testbench with coverage in CI, the scan shift check, and a flow from synthesis through clock tree, global and detailed routing (each a saved stage), an ECO stage on extracted wires, fill, GDS and routed views. The lane has had its first whole sign-off run. It passes every check but slack, slew and the RTL comparison, among them DRC, LVS, IR, power, clock tree, routing, grid, macros, placement, equivalence, gate-level simulation and crossings. The chain partition, rebuilt on the corrected tree, passes every check but slack, slew and its mutants. Both runs are recorded in runs/signoff.csv.

Open, each in signoff/pending: setup and slew at both partitions, which an ECO stage that reroutes everything could not hold (runs record "Lane route"). The ECO stage now routes only the changed nets, on wires extracted in a separate session, and this has not yet been through a whole run. Also open are the lane's RTL comparison, the lane's rebuild on the corrected tree, the top's placement (within 5% of the period is needed, -198.8 ps was reached, runs record "Top placement"), its clock tree and route, mutants at the top (24 of 30) and at the chain partition (24 of 30), flat timing, and every sign-off check of the top. A known weakness of the bench: the collide run's third pass (case collide_chain) catches the lost chain write of control mutant 95 only with its generated data set, which was chosen among about 30 tried, and only two of them caught it.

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
| `bash .ci/run` | the test command: model check, lock, design and bench at every level, coverage at every level, mutants at the top, the four-state check, placement of cmp_lane, early sign-off of every level, the floorplan and scan check, the scan shift on the placed lane, the SLVT share; 53 minutes in the last landed run on 15 cores, mostly the lane's placement and the mutants |
| `make BLOCK=cmp_lane synth floorplan place check` | one level through placement, each stage saved as build/BLOCK/N_stage.odb and rerun only when its inputs' content changes |
| `make BLOCK=cmp_lane gds abstract` | the same level through the tree, global route, detailed route, ECO stage, fill, GDS and its timing views (one corner a session) |
| `signoff run signoff/cmp_lane.toml --out build/signoff/cmp_lane` | the whole sign-off of one level (about 25 minutes for the lane) |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |
| `python3 model/cmp_cycle.py` | cycle model figures |
| `scripts/fourstate.sh` | four-state simulation of cmp_top after reset |
