# Skiathos-CMP

Skiathos-CMP is a four-lane LZ77 compression engine for an NVMe SSD controller, built in ASAP7 for a core clock of 1.066 GHz (938 ps). It takes 4 KiB blocks on a 128-bit AXI4-Stream input, classifies each block with a pre-estimator (byte histogram with an n log n sum, and a hash-hit count), and returns either the raw block or an LZ4 block on a 128-bit AXI4-Stream output, every beat tagged with its block. The design has three levels: cmp_top (parser, estimator, dispatcher, merge, 2 SRAMs) with four cmp_lane partitions (hash, head table, 32-entry walk table, two compare units, selector, LZ4 encoder, 11 SRAMs each) and one cmp_chain partition (eight chain banks of 256 x 128 with budget arbitration).

![cmp_top after detailed routing and fill at 392d78a, with the four lanes and the chain partition as their abstracts: the layout of its whole sign-off run](runs/cmp_top_route.png)

## Targets and results

Figures name their commit or run record. Both partitions were rebuilt at 84390dc (tree of 42e0d16, route stage with a 25 ps setup margin, ECO stage in two rounds) and had whole sign-off runs, recorded in runs/signoff.csv. The top was floorplanned, placed, given its tree, routed and streamed at e8d1b01 on those partitions' views, and its whole sign-off run was made at 392d78a (runs record "Top placement"). The top has no ECO stage. This table was last written in the commit after 392d78a. Nothing is signed off: no level has passed a whole sign-off run.

| target | specification | measured | run |
|---|---|---|---|
| workload throughput (bench) | at least 6.0 bytes a cycle | 6.317 bytes a cycle (W = 8) | `signoff run signoff/cmp_top.toml` at 392d78a |
| workload throughput (cycle model) | at least 6.3 bytes a cycle | 6.98 bytes a cycle at W = 8 | runs/cycle_model.rst |
| die outline | 2:1 | 542.59 x 271.62 um (2.00:1) on the final top database | runs record "Top placement" |
| lane setup at SS / hold (routed, extracted) | no negative slack | -8.8 ps on 1 of 17,251 endpoints (rst_n input) / +9.3 ps: open | `signoff run signoff/cmp_lane.toml` at 84390dc |
| lane slew | at most 0.32 ns | 19 pins over at SS, worst 0.3274 ns: open | same |
| lane RTL against final netlist | proved or matched | 3 outputs, 975 registers, 192 SRAM inputs differ: open, traced to memory widening in synthesis | same, and signoff/pending |
| lane DRC, LVS, IR, clocks, gatesim, equiv, mutants | pass | pass (25 checks pass; power 109.3 mW) | same |
| chain partition setup at SS / hold | no negative slack | -9.1 ps on 1 of 5,880 endpoints / +3.6 ps: open | `signoff run signoff/cmp_chain.toml` at 84390dc |
| chain partition slew, DRC, LVS, IR, clocks | pass | pass (26 checks pass) | same |
| top placement | within 5% of 938 ps (-46.9 ps) | +10.7 ps | runs record "Top placement" |
| top clock tree | partitions' registers balanced with the top's | within 10.6 ps at a mean of 1,007 ps (SS), 2,540 hold buffers | same |
| top route | routed, clean | detailed route with no violation; routing check passes | `signoff run signoff/cmp_top.toml` at 392d78a |
| top setup at SS / hold | no negative slack | -79.1 ps on 108 endpoints / -120.0 ps at FF on 734 endpoints: open (no ECO stage at the top) | same |
| top slew, load | at most 0.32 ns, 92.16 fF | 174 pins over at SS (worst 0.5436 ns), one output at 100.3 fF: open | same |
| top port skew | at most 46.9 ps | 107 ps at SS (parser's input registers): open | same |
| top IR drop | at most 1.5% | 4.47% VDD, 9.08% VSS: open | same |
| top RTL against final netlist | proved or matched | 165 of 4,036 registers differ: open, not traced | same |
| top LVS | clean | pass | same |
| top DRC | clean | fails: over 139,000 violations in the windows read when this table was written, mostly via rules (V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2, V2.M3.AUX.2), inside the partitions and in the top's routing; not traced | same |
| top equiv, gatesim, crossings, structure, placement, grid, macros, power, corners | pass | pass | same |
| mutants (top / chain / lane) | 26 of 30 | 24 / 24 (open) / lane passes | same, and the partitions' runs |
| coverage | 90% lines and branches | passes at every level | `signoff run ... --only coverage` |
| scan shift | every chain flushes | all 48 chains pass on the final netlists of the three levels | `scripts/scan_shift.py` on the runs' final netlists at 392d78a |
| flat timing | no negative slack | func SS: setup -90.5 ps, hold -190.6 ps; func FF: +113.4 / -195.9 ps; shift SS: +5,547 / -158.8 ps; shift FF: +5,687 / -153.8 ps; 1,695 drivers without parasitics, not traced | `scripts/flat_timing.tcl` on the runs above |

## Status

Closed: specification, review table, models, full RTL at W = 8, testbench with coverage in CI, the scan shift check on final netlists, and a flow from synthesis to GDS at every level. The two partitions' whole runs pass every check but setup (under 10 ps on one endpoint each), the lane's slew (19 pins, worst 0.3274 ns), the lane's RTL comparison and the chain partition's mutants. The top is detail-routed without a router violation, filled and streamed, and its first whole sign-off run was started at 392d78a with --record; its drc check had not ended when these files were written, so the figures above come from the checks that had ended, and runs/signoff.csv has no top row yet.

Open, each in signoff/pending: the top's DRC (via rules, inside the partitions and in the top's routing, not traced); the top's timing (setup, hold, slew, port skew), for which the top needs an ECO stage that places its repeaters in the channels, since the partitions' ECO stage failed there; the top's IR drop, whose grid has not been sized for the partitions' current; the RTL comparison at the lane (memory widening in synthesis; the fix, arrays mapped to flops ahead of synthesis, passed on the synthesized lane netlist but needs every level rebuilt) and at the top (not traced); the partitions' last setup misses and the lane's slew; mutants at the top and the chain partition (24 of 30); flat timing. RTL freeze has not been declared. A known weakness of the bench: the collide run's third pass catches the lost chain write of control mutant 95 only with its generated data set.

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
| `make BLOCK=cmp_lane gds abstract` | the same level through the tree, global route, detailed route, ECO stage (partitions only), fill, GDS and its timing views (one corner a session) |
| `make signoff` | every level to GDS and its whole sign-off, then flat timing, the scan shift on the final netlists, the four-state check, the SLVT share and the floorplan checks |
| `signoff run signoff/cmp_lane.toml --out build/signoff/cmp_lane` | the whole sign-off of one level (about 25 minutes for the lane) |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |
| `python3 model/cmp_cycle.py` | cycle model figures |
| `scripts/fourstate.sh` | four-state simulation of cmp_top after reset |
