Lane clock tree
===============

The lane's first tree (commit e5b04e9) closed setup and hold after the clock-tree stage, but with 4,924 hold buffers, and its global route did not converge. Its walk table and selector were clocked up to 185 ps before the free registers. The tree builder adds the delay that it expects below each clock gate to the gate's own sink, and so starts every gated branch early. On this design it overshoots.

Probes
------

Each probe built the tree on the same placed lane (``make BLOCK=cmp_lane place`` at the flow of this record's commit, 55,250 cells, +12.7 ps at SS with an ideal clock), attached the SRAM clocks as the flow does, and read the clock arrival at every register at SS before any repair. The scripts were scratch copies of the tree stage and are not committed.

==========================  ============  =============  ===========  ==========  ===========
tree                        free, mean    gated, mean    all, range   setup WNS   hold WNS
==========================  ============  =============  ===========  ==========  ===========
stock options               490.8 ps      448.5 ps       410 to 520   -238.7 ps   -111.9 ps
``-balance_levels``         490.8 ps      448.5 ps       410 to 520   -238.7 ps   -111.9 ps
``-no_insertion_delay``     271.7 ps      484.5 ps       250 to 628   -274.8 ps   -351.4 ps
stock, then gates balanced  490.8 ps      within 13 ps   450 to 520   -168.6 ps   -60.4 ps
==========================  ============  =============  ===========  ==========  ===========

``-balance_levels`` built the same tree as the stock options. Without the insertion delay the gated branches came 210 ps late. In the stock tree the walk table (2,723 registers) read 430 ps, the selector 437 ps and the compare units 430 ps, against 491 ps for the free registers. The remaining setup miss after balancing is at the walk table's step-gate enables, whose gating check is taken at the gate's clock pin, about 100 ps ahead of the registers that launch the enable.

Fix
---

After the tree is built, the flow groups every register under the nearest clock gate above it and puts a string of BUFx2 cells ahead of each gate whose registers are early on the free registers' mean by more than 8 ps. A gate below another that moves in the same round waits for the next round (flow/lib/timing.tcl, balance_clock_gates). The lane's tree also drops the non-default rule (``-apply_ndr none``), which global routing had been removing one net at a time.

Hold repair now may use the kit's hold buffers (HB1xp67 to HB4xp67), which the flow's list of barred cells had left out with the other xp67 cells. At FF an HB4 cell gives about 30 ps and a BUFx2 about 11 ps.

Results of the tree stage (build/cmp_lane/4_cts.log, placement parasitics, after setup and hold repair):

==============================  ===============  ===============  ===============
run                             setup WNS, SS    hold WNS, FF     hold buffers
==============================  ===============  ===============  ===============
e5b04e9, stock tree             +10.7 ps         +6.4 ps          4,924
gates balanced, no NDR          -18.2 ps         +6.4 ps          6,547
gates balanced, HB cells        -18.4 ps         +6.4 ps          3,332
==============================  ===============  ===============  ===============

The balancing stage placed 28 buffers on the lane (after detailed placement the gated branches lay 7.7 ps early to 20.8 ps late on the mean of 479.6 ps). On the chain partition it placed none: its gates were already within 8 ps.

Before hold repair, 2,221 endpoints of the lane missed hold at FF by more than the 10 ps margin. Most were scan inputs (the chains are stitched by placement, before the tree), then the selector's inputs from the history banks and the head SRAMs' inputs. The SRAM clock taps missed their target: the SRAMs were clocked from 47 ps after to 30 ps before their registers at SS, against a lead of 50 ps, because the nearest taps of the right arrival lie far from the SRAMs and the tap choice counts 0.5 ps a micron of wire. That is still open.
