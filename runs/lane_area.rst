Lane area
=========

At W = 8 the flow's synthesis gave cmp_lane 76,136 cells at commit bd89c04, over the specification's bound of 60,000. The walk table alone took 35,588 of them. Its reads at variable entry indices were built as binary multiplexer trees with heavily buffered selects, each of the 32 entries held its own 12-bit reply compare, and every field written under an enable had a hold multiplexer on each bit, because the kit has no enable flop. The same hold multiplexers made up much of the lookahead ring, the chain word registers and the encoder.

The rework below was first made and measured on the lane at W = 16, where it took the lane from 80,295 to 59,473 cells, and was then carried onto the W = 8 lane. Function and cycle timing are unchanged at both widths.

Changes
-------

- Walk-table reads select entries with one-hot AND-OR networks: the oldest entry for the selector, the eight bank picks, the two chain-read picks and the best-result lookups.
- The pointer and check tests of a chain reply are made once at each reply port, against the entry that its tag names, instead of in all 32 entries. A reply that waits for its entry's compare keeps both results from its arrival.
- Each entry writes its position and check, its candidate and remaining depth, and its best result through three clock gates, and the odd position of a pair is formed from the even one by its low bit.
- A bank pick registers only the entry, as a 1-of-4 and a 1-of-8 select. The compare unit keeps that select for stage A, where one gate expands it for the walk-table lookups of the candidate, the generation and the low seven bits of the own position. A picked entry cannot change before its compare has left stage A, so these lookups see the values that the pick saw. A flag marks positions in the last 32 bytes of the block, which are the only ones whose remaining-byte count can cut a window short for W up to 27.
- The lookahead ring words, the chain word registers and holding slots, and the registers of the selector, the encoder and the output stage that load under an enable are written through clock gates.
- The compare window keeps W + 7 own bytes, one fewer than its words hold, because no counted byte reaches the last one.
- The compare units' continuation queue, with a clock gate on each entry, is built only when a compare can continue. At W = 8 none does, and the queue is not built. The gated queue had kept 8 clock gates and 160 flops in each compare unit that the constant enables no longer removed.

Results at W = 8
----------------

Cell counts from ``make BLOCK=cmp_lane synth`` (build/cmp_lane/synth/cells.rpt), before the rework (bd89c04) and after it (ad07a27).

=================  ===================  ===================
module             bd89c04              ad07a27
=================  ===================  ===================
cmp_lane_walk      35,588               21,663
cmp_lane_hash      7,601                5,245
cmp_lane_encode    6,615                4,886
cmp_lane_compare   3,967 and 3,935      3,789 and 3,789
cmp_lane_chain     5,089                3,791
cmp_lane_history   4,540                4,540
cmp_lane_select    3,732                3,209
cmp_lane_head      2,693                2,689
cmp_lane_output    1,600                1,084
cmp_lane (own)     776                  776
total              76,136               55,461
cell area          11,850 um2           10,033 um2
=================  ===================  ===================

The cell areas include 3,043 um2 of SRAM. The report's last lines for the new netlist::

    55461    1E+04 cells
     4742  345.692   BUFx2_ASAP7_75t_L
     8056  2349.13   DFFHQNx1_ASAP7_75t_L
      136   35.692   ICGx1_ASAP7_75t_L

The 136 clock gates are 96 on the walk-table entries, 40 on the other lane registers and none in the compare units. The flow's mapping moves a module by up to about 300 cells between runs even when its RTL is unchanged, so a single step smaller than that cannot be read from one synthesis.

The top-level testbench passes at W = 8 with the committed cases (``signoff run signoff/cmp_top.toml --only lock,design,bench``) and gives ``FIGURE bytes_per_cycle 6.317`` with 41,501 cycles, the same figure as before the rework. Line and branch coverage stay above 90% (top 99.7% and 99.1%, lane 99.6% and 98.3%, ``--only coverage``).

Results at W = 16
-----------------

These figures were taken on the same changes before they were carried onto the W = 8 lane, in the order of the commits that hold them now. Every lane output was compared cycle by cycle with the unchanged lane, both instantiated side by side in a scratch copy of the top-level bench, over all twelve runs. No output differed, and a fault planted in the chain word registers made the comparison fail in the workload run.

=====================================================================  ===========================
change                                                                 lane cells at W = 16
=====================================================================  ===========================
none                                                                   80,295
one-hot walk-table reads                                               walk alone 35,988 to 30,834
reply tests at the two ports                                           walk alone 28,456
per-entry clock gates                                                  69,473
clock gates on the ring, the chain word and the encoder registers      64,405
clock gates on the continuation queues, held words and output beat     62,481
candidate offset and generation read in stage A                        60,916
clock gates on waiting replies and the selector, shorter window        61,137
predecoded stage A select, candidate row read in stage A               59,977
last picks predecoded, chain holding slots on clock gates              59,473
=====================================================================  ===========================

At W = 16 the workload figure stayed at 6.078 bytes a cycle. Timed before placement at SS with ideal wires and an ideal clock, the worst endpoint in the walk table and the compare units moved from 91 ps to 165 ps of slack, and the path from the stage A entry select through the position lookup to the ring select from 217 ps to 190 ps. Placement of the lane at W = 16 on the predecoded stage A step gave +13.0 ps after repair, from -30.1 ps on 61 endpoints, with the worst path from the stage A entry select through the candidate row lookup to a history read address.

Placement at W = 8
------------------

``make BLOCK=cmp_lane place THREADS=2`` on commit ad07a27 took about 9 minutes. The outline follows the smaller cell area and shrinks from 203.69 x 124.20 um to 171.29 x 124.20 um at the same starting utilization, so the top's floorplan must be derived again from the new lane width. Timing before repair was already met, and the repair left 55,233 cells placed with 2 SLVT cells. The lines of build/cmp_lane/2_floorplan.log and build/cmp_lane/3_place.log::

    outline: 171.29 x 124.20 um for 7639 um2 of cells at 46%, 3043 um2 of SRAM, 985 um2 of halos
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |    3.113 |        0.0 |        0.0 |      4 | u_select/cover_end\[10\]_reg/D
    worst slack max 16.2
    tns max 0.0
    utilization: 46.4% (7684 um2 of cells in 16575 um2 of rows)

The worst path runs from the extension's byte count in the selector to its cover end. The clock is ideal here, and the SRAM clock tap about 50 ps early is not in these figures.

Other checks
------------

The faults check (``signoff run signoff/cmp_lane.toml --only faults``) passes, so the planted late reply still fails the bench, and ``scripts/fourstate.sh`` passes on the RTL. The size check counts ``synth_cells=55450`` against the bound of 60,000 but still fails, because the pending row for the lane's size has nothing left to excuse. Clock tree synthesis, routing, the floorplan and scan check (``make BLOCK=cmp_lane check``), gate-level simulation and mutants were not run. The clock gates have not been through a clock tree, so their insertion delay and the hold paths around them are unchecked. At W = 16 the RTL was only linted after the merge, and its bench was not run.
