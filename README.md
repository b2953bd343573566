# Skiathos-CMP

Skiathos-CMP is a four-lane LZ77 compression engine for an NVMe SSD controller, built in ASAP7 for a core clock of 1.066 GHz (938 ps). It takes 4 KiB blocks on a 128-bit AXI4-Stream input, classifies each block with a pre-estimator (byte histogram with an n log n sum, and a hash-hit count), and returns either the raw block or an LZ4 block on a 128-bit AXI4-Stream output, every beat tagged with its block. The design has three levels: cmp_top (parser, estimator, dispatcher, merge, 2 SRAMs) with four cmp_lane partitions (hash, head table, 32-entry walk table, two compare units, selector, LZ4 encoder, 11 SRAMs each) and one cmp_chain partition (eight chain banks of 256 x 128 with budget arbitration).

![cmp_chain partition at 84390dc after detailed routing, the two-round ECO stage and fill: the layout of its run in runs/signoff.csv](runs/cmp_chain_route.png)

## Targets and results

Figures name their commit or run record. Both partitions were rebuilt at 84390dc (tree of 42e0d16, route stage with a 25 ps setup margin, ECO stage in two rounds) and had whole sign-off runs, recorded in runs/signoff.csv. The top was placed at 2d9c114 and had its tree at 03f79e2 (runs record "Top placement"); it has no detailed route yet. This table was last written in the commit after 03f79e2. Nothing is signed off: no level has passed a whole sign-off run.

| target | specification | measured | run |
|---|---|---|---|
| workload throughput (bench) | at least 6.0 bytes a cycle | 6.317 bytes a cycle (W = 8) | `signoff run signoff/cmp_top.toml --only lock,design,bench` |
| workload throughput (cycle model) | at least 6.3 bytes a cycle | 6.98 bytes a cycle at W = 8 | runs/cycle_model.rst |
| die outline | 2:1 | 542.59 x 271.62 um (2.00:1) at top placement | runs record "Top placement" |
| lane setup at SS / hold (routed, extracted) | no negative slack | -8.8 ps on 1 of 17,251 endpoints (rst_n input) / +9.3 ps: open | `signoff run signoff/cmp_lane.toml` at 84390dc |
| lane slew | at most 0.32 ns | 19 pins over at SS, worst 0.3274 ns: open | same |
| lane RTL against final netlist | proved or matched | 3 outputs (chain_budget), 975 registers, 192 SRAM inputs differ: open, not traced | same |
| lane DRC, LVS, IR, clocks, gatesim, equiv, mutants | pass | pass (25 checks pass; power 109.3 mW) | same |
| chain partition setup at SS / hold | no negative slack | -9.1 ps on 1 of 5,880 endpoints / +3.6 ps: open | `signoff run signoff/cmp_chain.toml` at 84390dc |
| chain partition slew, DRC, LVS, IR, clocks | pass | pass (26 checks pass) | same |
| top placement | within 5% of 938 ps (-46.9 ps) | -32.2 ps, only the flow's free scan enable (+14.1 ps without it) | runs record "Top placement" |
| top clock tree | partitions' registers balanced with the top's | within 7.8 ps at a mean of 1,010 ps (SS); setup -82.8 ps at the tree (lanes' scan inputs in func mode), hold +7.2 ps | runs record "Top placement", Top clock tree |
| top route | routed, clean | global route 0 overflow; repair stops with GRT-0183: open | runs record "Top placement", Top global route |
| mutants (top / chain / lane) | 26 of 30 | 24 / 24 (open) / lane passes | `signoff run ... --only mutants` |
| coverage | 90% lines and branches | passes at every level | `signoff run ... --only coverage` |
| scan shift | every chain flushes | pass on placed netlists; not run on final top netlists | `scripts/scan_shift.py` |
| flat timing | as in signoff/*.limits.toml | not run: the top is not routed | |

## Status

Closed: specification, review table, models, full RTL at W = 8, testbench with coverage in CI, the scan shift check, and a flow from synthesis to GDS with an ECO stage in two rounds on extracted wires. The two partitions' whole runs pass every check but setup (under 10 ps on one endpoint each), the lane's slew (19 pins, worst 0.3274 ns), the lane's RTL comparison and the chain partition's mutants. The top places within 5% and has a tree of its own that balances its registers with the partitions'.

Open, each in signoff/pending: the partitions' last setup misses and the lane's slew; the lane's RTL comparison; the top's route, whose repair stops in the global router (GRT-0183); the lanes' scan inputs in func mode at the top, where the lane's 300 ps scan budget and the top's 469 ps port budget do not add up; every sign-off check of the top, flat timing and scan shift on final netlists; mutants at the top and the chain partition (24 of 30). A known weakness of the bench: the collide run's third pass catches the lost chain write of control mutant 95 only with its generated data set.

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
