Benches from all-ones and random starts
=======================================

Interface, section Reset, says that every reset leaves the design in one state and that the timing of the outputs is a function of the inputs alone. The design benches run on the RTL from a start of zeros only (Verilator, with unknown initial values set to zero), so a variable that no reset and no assignment reaches holds 0 there and can pass them. The gate-level runs of the sign-off start from random values and from all ones, but on netlists, where synthesis has already removed such a variable.

scripts/rtl_starts.py builds a level's design bench once with Verilator (unknown initial values of variables and memories set at run time) and runs each of its runs from zeros, from all ones and from three random starts. Each run must end with BENCH PASS from every start and print the same report as from zeros, line for line, cycle counts included. The two kit cells that the RTL instantiates (the reset synchronizer's flop and the clock gate) are simulated with the models of the scan shift (tests/scan/sequential_cells.v), the SRAMs with their behavioural models in macros/. CI runs it for cmp_top and for the chain partition's bench; the lane's design bench is the top's bench on the same sources, so the top's run is the same simulation.

Planted fault
-------------

tests/faults/lost_continuation_grant.patch writes the walk's second continuation grant to the first unit's bit (cmp_lane_walk, the statement of cont_go_next[1]). cont_go_next[1] is then never assigned and keeps its power-up value. At W = 8 a compare never continues (CONTINUES is 0), so the unchanged statement gives the constant 0, and from zeros the fault gives 0 too. These were run on the faulty copy of 70fd8a8:

============================================  ============================================================
run                                           result
============================================  ============================================================
``signoff run ... --only design,bench``       design and bench pass (16 of 16 items, 27 s): the bench cannot show it
``scripts/fourstate.sh``                      FOURSTATE PASS: cont_go[1] is unknown, but Icarus takes the else arm of ``if (cont_go[1])`` and every other use of it (the pick and the compare units' take_cont) is ANDed with CONTINUES, so no checked output is unknown (read in the RTL)
``scripts/rtl_starts.py``                     STARTS FAIL, 47 of 60 runs: every run from all ones and 35 of 36 from random starts stop on the bench's watchdogs (38 with no transfer for 30,000 cycles, 5 at the run's cycle limit, 4 with m_axis_tvalid low for 20,001 cycles); the workload from all ones took 2,816 of 16,384 input beats and finished 3 of 64 groups
============================================  ============================================================

From all ones the grant holds 1 after every reset. busy_banks then marks the bank of unit 1's continuation queue head (head_bank, which has no reset and at W = 8 is never loaded) busy in every cycle, so no new compare can start in that bank or in the one below it (a new compare reads two banks side by side), and, as read in the RTL, the walk-table entries whose candidates lie there never finish: the lane's walk stops and the output ports stall, as the runs above show.

The fault is listed as a [[fault]] of signoff/cmp_top.toml with the command ``python3 scripts/rtl_starts.py designs/cmp_top.json --jobs 4``; ``signoff run signoff/cmp_top.toml --only faults`` at 82826a3 passed (1 of 1 item, 180 s): on the clean copy STARTS PASS, on the faulty copy STARTS FAIL.

On the unchanged RTL
--------------------

In ``bash .ci/run`` on a clean clone of 82826a3 (RTL of 70fd8a8): cmp_top, STARTS PASS, 12 runs from 5 starts (60 runs in 43 s at 4 jobs, 84 s with the build, beside the other CI jobs); the chain partition's bench, STARTS PASS, 4 runs from 5 starts (20 runs, 19 s with the build). Every report equals the one from zeros (the workload: 40,772 cycles from the first input beat to the last output beat, from every start).

Not done: the check does not simulate netlists (the sign-off's gate-level runs do), and its three random starts are three seeds, not a search over initial states.
