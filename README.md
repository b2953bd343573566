# Skiathos-CMP

Skiathos-CMP is a four-lane LZ77 compression engine for an NVMe SSD controller, built in ASAP7 for a core clock of 1.066 GHz (938 ps). It takes 4 KiB blocks on a 128-bit AXI4-Stream input, classifies each block with a pre-estimator (byte histogram with an n log n sum, and a hash-hit count), and returns either the raw block or an LZ4 block on a 128-bit AXI4-Stream output, every beat tagged with its block. The design has three levels: cmp_top (parser, estimator, dispatcher, merge, 2 SRAMs) with four cmp_lane partitions (hash, head table, 32-entry walk table, two compare units, selector, LZ4 encoder, 11 SRAMs each) and one cmp_chain partition (eight chain banks of 256 x 128 with budget arbitration).

![cmp_top after detailed routing and fill at f328664, with the four lanes and the chain partition as their abstracts: the layout of its whole sign-off run](runs/cmp_top_route.png)

## Targets and results

Figures name their run. Every level was rebuilt from synthesis at 6060d1f to f328664 with the small register arrays mapped to flip-flops ahead of synthesis (runs record "Rebuild for the RTL comparison"), and each level had a whole sign-off run with --record (runs/signoff.csv). The chain partition is signed off (SIGNOFF PASS). The lane's and the top's whole runs end SIGNOFF OPEN: the lane misses setup by 17.2 ps on 8 endpoints, and the top has timing, IR-drop and mutant misses, listed below and in signoff/pending. This table was written in the commit after f328664.

| target | specification | measured | run |
|---|---|---|---|
| workload throughput (bench) | at least 6.0 bytes a cycle | 6.317 bytes a cycle (W = 8) | `signoff run signoff/cmp_top.toml` at f328664 |
| workload throughput (cycle model) | at least 6.3 bytes a cycle | 6.98 bytes a cycle at W = 8 | runs/cycle_model.rst |
| die outline | 2:1 | 541.73 x 271.62 um (1.99:1, 0.147 mm2) | build/cmp_top/2_floorplan.log at f328664 |
| chain partition, whole run | SIGNOFF PASS | PASS: 28 checks, setup +7.1 ps, hold +4.9 ps, IR 0.89%, 53.2 mW | `signoff run signoff/cmp_chain.toml` at 6060d1f |
| lane setup at SS / hold | no negative slack | -17.2 ps on 8 of 17,249 endpoints (rst_n input to u_walk/cmp_pend) / +10.4 ps: open | `signoff run signoff/cmp_lane.toml` at ae96a38 |
| lane RTL comparison, slew, DRC, LVS, IR, clocks, gatesim, equiv, mutants | pass | pass (27 checks pass; IR 0.65%, 109.4 mW) | same |
| top setup at SS / hold | no negative slack | -144.3 ps on 155 endpoints / -84.0 ps at FF on 1,484 endpoints: open (no ECO stage at the top) | `signoff run signoff/cmp_top.toml` at f328664 |
| top slew, load | at most 0.32 ns, 92.16 fF | 148 pins over at SS (worst 0.6212 ns), 12 outputs over (worst 104.1 fF): open | same |
| top port skew, clock slew | at most 46.9 ps, 60 ps | 155 ps at SS, 65.6 ps at TT on 14 pins: open | same |
| top IR drop | at most 1.5% | 3.70% VDD, 3.87% VSS, at u_lane1's supply pins: open | same |
| top RTL comparison, equiv, gatesim, crossings, LVS, routing | pass | pass | same |
| top DRC | clean | passes on the 308 of 1,540 windows that the deck ran on (the via-rule class of the last run, over 139,000 markers, is gone); 162,804 markers in 17 rules that stock blocks also break are not judged | same |
| mutants (top / chain / lane) | 26 of 30 | 25 (open) / 30 with the chain's own bench (24 with the top's bench alone) / passes | same, and the partitions' runs |
| coverage | 90% lines and branches | passes at every level | the whole runs above |
| scan shift | every chain flushes | all 48 chains pass on the final netlists of the three levels | `scripts/scan_shift.py` on the runs' final netlists |
| flat timing | no negative slack | func SS: setup -244.5 ps, hold -216.0 ps; func FF: +71.7 / -173.3 ps; shift SS: +7,385 / -186.9 ps; shift FF: +7,568 / -150.5 ps; 1,723 drivers without parasitics, not traced | `scripts/flat_timing.tcl` on the runs above |

## Status

Figures in the table above are from the whole runs named there, except where this section gives newer ones.

Closed: specification, review table, models, full RTL at W = 8 (frozen at 2d9c114; the lane's reset fan-out was changed after the freeze with its reason in doc/plan.rst "RTL freeze"), testbench with coverage in CI, the scan shift check on final netlists, a flow from synthesis to GDS at every level, and the chain partition's sign-off (SIGNOFF PASS at 6060d1f). Top mutants are 26 of 30 on the current RTL (`signoff run --only mutants`), so that pending row is gone.

Open, each in signoff/pending:
- The lane, rebuilt at 696bcc4 with the reset fan-out and its frozen outline (184.25 x 115.29 um, goal met), is SIGNOFF FAIL: setup -115.4 ps on 45 endpoints and 29 slew pins in u_walk, both after its ECO stage stopped on DRT-1231 and routed every net again.
- The top was not rebuilt on the new views: its ECO stage stopped on DRT-1231 (u_estimator/presence_map[82]_reg/SE) in the rebuild at 696bcc4, so the top's figures are still those of f328664. The top flow now has M7 straps over each partition column (IR 0.50/0.55% on the f328664 database in a trial), port registers brought to the registers' mean (-10.2 to +11.2 ps in a trial tree stage), repeaters on the register tree's root wire and buffers beside the upper lanes' stream pins; none of these has a whole run yet.
- Flat timing, now with every boundary net annotated: func SS -414.5 / -149.5 ps on the earlier runs.
- The ECO revisions are placed but not routed; the chain partition's mutants reach 24 of 30 with the design's own bench, short of the release bar.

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
| `bash .ci/run` | the test command: model check, lock, design and bench at every level, coverage at every level, mutants at the top, the four-state check, placement of cmp_lane, early sign-off of every level, the floorplan and scan check, the scan shift on the placed lane, the SLVT share; the jobs run side by side (mutants beside all the rest), each with its log in build/ci |
| `make BLOCK=cmp_lane synth floorplan place check` | one level through placement, each stage saved as build/BLOCK/N_stage.odb and rerun only when its inputs' content changes |
| `make BLOCK=cmp_lane gds abstract` | the same level through the tree, global route, detailed route, ECO stage (partitions only), fill, GDS and its timing views (one corner a session) |
| `make signoff` | every level to GDS and its whole sign-off, then flat timing, the scan shift on the final netlists, the four-state check, the SLVT share and the floorplan checks |
| `signoff run signoff/cmp_lane.toml --out build/signoff/cmp_lane` | the whole sign-off of one level (about 25 minutes for the lane) |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |
| `python3 model/cmp_cycle.py` | cycle model figures |
| `scripts/fourstate.sh` | four-state simulation of cmp_top after reset |
