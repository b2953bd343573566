Stream nets and the router's top layer
======================================

The whole run of b2f6bab had 227 pins over the slew limit at SS, the worst at stream_near_315089/A (0.937 ns). They are the dispatcher's in_data nets to the upper lanes, which run from a BUFx16f in the strip to the repeater beside each upper lane's pin. The lane's abstract obstructs M1 to M6 only, so these nets can cross the lower lane on M7, which the global route used for 4.68% of its tracks. They went round it instead, through the die's west end or the channels, on M2 to M5.

Diagnosis
---------

The detour was already in the global route. The guide of net6069 runs from the strip west to x = 18.8 um, north on M3 to the channel at y = 144 um, and east again, about 300 um for a pin 127 um away. Over the whole guide file, 256 of the 300 nets from the strip to a stream repeater left their pins' span by more than 20 um, and no M7 guide crossed a lane anywhere but at the die's ends and beside the chain partition.

Probes on the repaired database of b2f6bab (5_1_repaired.odb, global route alone, 2 threads, about 3 minutes each):

=========================================================  =========  ==============  ================  ===========
probe                                                      detours    M7 resource     M7 used           wire
=========================================================  =========  ==============  ================  ===========
as built: signal M2 to M7, adjustment 0.25                 256        1,023,957       4.68%             498,333 um
without -resistance_aware                                  256        1,023,957       1.75%             500,947 um
lane abstract without its M6 obstruction                   256        1,023,957       2.35%             498,752 um
top's M7 straps removed                                    256        1,143,869       2.15%             498,662 um
router up to M8, M8 adjustment 1.0                         98         2,115,980       4.09%             476,877 um
router up to M8, M8 adjustment 1.0, M7 adjustment 0        0          2,115,980       3.98%             467,805 um
=========================================================  =========  ==============  ================  ===========

Neither the straps nor the M6 obstruction mattered. The router's source explains it: GlobalRouter::extendObstructions blocks the router's top layer over any macro that obstructs the layer below it, so with M7 as the router's top layer every partition, obstructing M6, took M7 as well. M7's resource doubled once the router reached M8. Over a partition the router also halves M7 as a transition layer above an obstructed one, and the straps take their share, so with the general adjustment of 0.25 some stream buses still found too few tracks. With no adjustment on M7, every one of the 300 nets runs straight up M7 (net6069: M5 at the strip, a via stack, M7 from y = 27.4 to 152.2 um, and down at the repeater).

Fix
---

The top's global routes (route stage and ECO) reach M8 with an adjustment of 1.0, so that M8 has no capacity and no guide uses it, and M7 keeps its whole capacity (flow/cmp_top/setup.tcl, router_top_layer and top_layer_adjustment). Signals stay on M1 to M7, as the specification's layer rule asks. The detailed router follows the guides, and sign-off's routing check holds the top layer.

Top rebuilt on the new layer range
----------------------------------

A trial build (flow of 8423cdc, on the chain partition's views of 1947767) read -38.3 ps and -15.1 ps at global route, against -43.2 ps and -21.9 ps at b2f6bab, with 472,600 um of wire and M7 4.03% used. A sign-off run of three checks on it left 6 slew pins (wire6652/A at 0.501 ns, five pins of one merge FIFO net at up to 0.331 ns), port skew 48.7 ps at SS on 21 of 362 port registers, and setup -1.8 ps from m_axis_tready. Clock slew passed. The new tree steps had moved 15 estimator registers off far leaves, one of them e2_count[1], which had slewed 70.4 ps.

wire6652/A was the end of net10485, which the route stage had buffered on its placement estimate from the channel west of the chain partition to the channel east of it. No layer above M6 runs east and west over a partition, so the net went round the partition's north end, 257 um of wire. The ECO stage now puts a repeater halfway along each slow net's routed wire, where that point lies outside the partitions, and delays each leaf whose port registers lead the registers' mean by more than 25 ps at SS (flow/cmp_top/eco.tcl). In the rebuild (flow of af26673, chain views of fc1a778):

::

    eco: 350 port registers, 10 delay buffers ahead of early leaves
    eco: 10 nets over 300 ps of slew
    eco: 10 repeaters inserted
    eco after the ECO: setup -52.2 ps, hold 9.8 ps
    eco after the ECO: setup 4.5 ps, hold 9.7 ps

Its whole sign-off run (at 733f394) passed slew, load, port skew, clock slew, hold, IR, LVS, the RTL comparison and every check of the bench. Two failed:

::

    fail setup/func/SS: -0.004683 ns (at least 0), m_axis_tready to u_merge/g_queue[2].u_fifo/read_ptr[0]_reg/D;
        3 of 9870 endpoints miss, by 0.006166 ns in all
    fail top_layer: 53 nets above M7: clk_root_24_net on M8 at 209.360 31.636 um, ...

The guides used no M8. The database keeps the router's layer range, and the detailed router, given no layers of its own, takes its top layer from there, so it used M8 where it needed room. The top's route and ECO stages now set the range back to M7 ahead of each detailed route (cd386cf).

Flat timing on the three whole runs read func SS setup +5.1 ps and hold -2.7 ps, func FF setup +135.7 ps and hold -10.3 ps. The hold misses are lane outputs into the merge FIFOs (u_merge/g_queue[3].u_fifo/entries[1][117] at FF). The flat clock arrivals answer the earlier question of a 286 ps gap between the dispatcher's and the lanes' registers: at SS the top's registers stand at a mean of 906.8 ps and the partitions' at 872.2 to 892.9 ps, within 35 ps, so the views and the flat netlist now agree.

::

    FLAT clock top: 4049 registers, mean 906.8 ps, 870.4 to 957.0 ps
    FLAT clock u_chain: 2392 registers, mean 892.9 ps, 813.9 to 919.7 ps
    FLAT clock u_lane0: 8077 registers, mean 880.7 ps, 831.9 to 918.3 ps
    FLAT clock u_lane2: 8077 registers, mean 872.2 ps, 823.5 to 909.8 ps

The whole run also passed DRC on all 308 windows (63 minutes at 8 jobs), the goals and the level check, and gave 514.48 mW. A first attempt at that run was stopped by the kernel's out-of-memory killer (a 13 GB sign-off process beside a 10.7 GB ECO route), so sign-off at the top now runs alone.

With the range back at M7 (cd386cf), the rebuild's detailed route took 40 minutes and ended at 3 violations after its 64th iteration, all at u_lane0's east pins where the merge FIFOs' nets reach the lane (x = 207.86 um, one M4 spacing and two M6 shorts); with M8 in range it had ended clean in about 15 minutes. The build was stopped there, so this fix has no ECO stage or sign-off yet. Those pins need the router room on M5 and M6 beside the lane's edge, or nets that leave them on M4 before they turn.

