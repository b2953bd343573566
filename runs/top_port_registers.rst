The top's port registers and the flat port budgets
==================================================

The whole run of the top at 66888e2 missed port skew on one register, and flat timing at SS missed setup on one input, while the top's own timing met it. Both were mended in the top's ECO stage, and the top was then built again from its placement on the partitions' final views.

Causes
------

Port skew. u_estimator/e2_next_count[6] is the last register of scan chain 40 and drives scan_out[40], so sign-off counts it among the port registers. It stood 55.7 ps after the top's registers' mean at SS (at most 46.9 ps). Its whole leaf, 21 registers at the die's west end, was 55 ps late: the tree's estimate had placed the estimator's gated branch within 7 ps of the mean, but the routed wire of 128 um from the buffer above to the leaf buffer slowed its edge. The ECO stage delayed early port leaves, but moved no late register, and it left the scan ports out of its port registers.

Flat setup. Flat timing takes its port budgets from the register nearest the mean of every level's registers. In the runs of 66888e2 that mean was 886.4 ps at SS against the top's own 868.1 ps, since the lanes' registers stood 2 to 20 ps and the chain partition's 25 ps after the top's. An input path therefore had about 12 ps less in flat timing than in the top's own run: m_axis_tready to u_merge/error_read_ptr read +5.0 ps in the top's run and -6.4 ps flat. Its capture register stood 18 ps before the mean.

Mends in the ECO stage (flow/cmp_top/eco.tcl)
---------------------------------------------

- Each timing view of a partition also gives its number of registers. The ECO estimates the all-level mean from the top's registers and each partition's clock pin plus its view's insertion, weighted by registers, and gives every port budget of the SDC a second time (-add_delay) from the register nearest that mean. Inputs are then repaired for setup and outputs for hold against the later of the two references.
- A port register more than 35 ps after the mean, the scan ports' registers included, moves to the leaf of its clock gate within 40 um whose registers stand nearest the mean. With no such leaf, it gets a leaf buffer of its own beside the driver of the tree net above its leaf whose estimated arrival (the driver's, 20 ps, 0.35 ps for each um to the register) is nearest the mean.
- A register at the end of an input's path with less than 25 ps of setup moves to a later leaf of its gate within 40 um, no more than 35 ps after the mean.

Probes on the routed top of 66888e2 (one ECO round on its 5_4_eco database, the flow's own extraction; the top's whole run had read the same 55.7 ps for e2_next_count[6]):

=============================================  ================  ===========================================
figure                                         before            after
=============================================  ================  ===========================================
estimated all-level mean at SS                 n/a               870.7 ps (top 868.1 ps)
worst setup, both port references              +5.8 ps           +19.0 ps after the round's repair and route
u_merge/error_read_ptr clock, from the mean    -18.3 ps          +8.8 ps (leaf clknet_leaf_109)
m_axis_tready paths, top's own budgets         +16.1 ps          +34.2 ps
e2_next_count[6] clock, from the mean          +55.7 ps          +57.1 ps with its own buffer beside it;
                                                                 +33.8 ps with its own buffer beside the
                                                                 driver two levels up (-36.4 ps, 138 um)
=============================================  ================  ===========================================

The estimate of 870.7 ps is 16 ps below the flat run's 886.4 ps, since the flow's extraction and the partitions' views give the partitions' registers earlier than flat timing does, so the ECO keeps its setup margin of 15 ps over both references.

The rebuild
-----------

The top was built again from its placement on the partitions' final views (the floorplan of 12-25 already read them). Its tree stage first stopped as described below, and ran with the mend of 607b90b. Global route had no overflow, and read setup +1.7 ps and hold -22.5 ps with the top's own budgets. The detailed route left 3 violations at the partitions' edges, which the ECO's first round routes again.

=====================================  ===================================  =====================================
figure                                 ECO round 1 (flow of 288a730)        ECO round 2
=====================================  ===================================  =====================================
registers' mean at SS, top / levels    865.8 / 876.4 ps                     871.8 / 877.2 ps
as routed, both port references        setup -26.9 ps, hold -54.1 ps        setup +18.4 ps, hold -13.2 ps
port registers moved or given a leaf   70, e2_next_count[6] (+58.5 ps)      0
                                       on clknet_0 of its gate
after repair, before the route         setup +25.2 ps, hold +10.0 ps        setup +26.0 ps, hold +10.1 ps
after the route and extraction         setup +12.7 ps, hold -13.2 ps,       stopped: 3 violations of
                                       no violation                         clknet_5_16 (below)
=====================================  ===================================  =====================================

The second round took up clknet_5_16__leaf_clk_register_root_net_regs, whose wire crossed a pin of its own net on a cell line, and its new route left three M6 line-ends 0.003 to 0.07 um outside u_lane2's west edge, within spacing of the lane's M6, through both routes again. The net runs from its driver, 1.6 um west of that edge at y = 80 um, south along the edge to loads under the lane. Two further trials did not route it: M6 kept out 0.16 um beside the partitions' east and west edges (1ecf578) left the same three line-ends inside the keep-out, and M7 kept out 0.16 um outside those edges as well (2d1f511) left six violations stuck in the first route, with iterations of up to two minutes; both were reverted. The stage now routes such nets once more with the violations' areas blocked on their layers (057570d). On the same round at 4dffa4b the two routes again left one and then two violations on the net, and that last route went from 232 violations to 4, which stayed through its next 20 iterations; the run was stopped there. The net still has no clean route beside that edge, and the next step is to keep its driver and route off the lane's edge (it stands 1.6 um from it) rather than to block more layers.

The tree stage
--------------

The top's tree stage, run again on the lane's final views, stopped with "u_merge/g_queue[1].u_fifo/entries[0][141]_reg/CLK has no clock arrival". In its alignment of port leaves, a leaf that dropped delay buffers destroyed their nets, and a later leaf of the same round was retapped onto one of them from the round's first list of taps, so that clkbuf_leaf_5's registers lost their clock. The taps are now listed again after each drop (607b90b).
