Routed partitions
=================

The chain partition and the reworked lane (55,461 cells, runs record "Lane area") were taken from synthesis towards GDS with the flow of commit e5b04e9 and the RTL of commit 5453812 (whose only RTL change, the assertions' wait for reset, synthesis ignores): ``make BLOCK=cmp_chain gds abstract THREADS=4`` and ``make BLOCK=cmp_lane gds abstract THREADS=8``, side by side. The chain partition reached GDS and had its first whole sign-off run; the lane stopped in global routing. The figures below are from build/BLOCK/*.log and build/signoff/cmp_chain/report.json of those runs.

Chain partition, first whole run
--------------------------------

Flow figures: placed at +12.7 ps, after the clock tree +13.0 ps setup and +2.7 ps hold (placement parasitics) with 1,132 hold buffers and 165 clock buffers, global route after repair -30.0 ps, detailed route 0 violations after 38 minutes at 4 threads.

``signoff run signoff/cmp_chain.toml`` on the GDS of that run. Passing: lock, design, bench, coverage, size, sdc, constrained, exceptions, faults; with nothing left under their pending rows also gatesim (synthesized and final netlists, three random starts and all ones), equiv, rtl, structure, crossings, placement, macros, grid, routing (0 router violations), antenna, power (53.3 mW, 44.4 of it in the SRAMs), ir (0.77%, 5.4 mV), drc (0 violations), lvs, corners, parasitics and levels. Those rows are now kept for the lane and the top only.

============================  ==========================  ===============================================================
check                         figure                      reading
============================  ==========================  ===============================================================
slack, setup func SS          -78.9 ps, 55 endpoints      g_bank[1] reply_slot_q[0] to u_lane1_rsp1 entry[2]
slack, output setup func SS   -0.8 ps, 1 endpoint         u_lane2_rsp1 entry[11] to lane2_rsp1_entry[11]
hold func SS / TT / FF        +16.5 / +6.9 / +0.5 ps
electrical, slew func SS      189 pins over 0.32 ns       worst 0.79 ns at g_bank[6..7] _0928_/B1 (net7738)
clocks, port skew SS          63.9 ps (at most 46.9)      12 of 2,113 port registers over
clocks, clock slew TT         88.8 ps (at most 60)        14 of 2,384 clock pins, g_bank[0] read_tag_q[1]
mutants at this level         24 of 30, control 13 of 20  first run at this level
============================  ==========================  ===============================================================

The worst slew net, read from the run's SS.spef and the final DEF: net7738 runs 150 um from a BUFx16f to four AO221 gates in the upper banks, 83 um of it on M3, and carries 10.5 kOhm and 70 fF. The route stage's repairs had timed it on global-route estimates and saw no fault.

Extraction in the flow
----------------------

``extract_parasitics`` alone leaves OpenSTA without wires: a net read 0.000 of wire capacitance after it, and the chain partition read +122.7 ps of setup and -72.8 ps of hold against the sign-off's -78.9 and +0.5. The flow now writes the extracted SPEF and reads it back (stage ECO and routed views). With that, the ECO stage read the routed chain at -78.9 ps setup, the sign-off's figure to the tenth of a picosecond. Every routed timing view written before this commit (flow/lib/abstract.tcl at df5f71f) had no wire parasitics.

ECO stage
---------

flow/lib/eco.tcl (commit 5453812) runs between routing and fill, on the routed database with its extracted wires: a repeater halfway between driver and loads on every net over 280 ps of slew, then setup and hold repair, legal placement, and a new global and detailed route of the whole design. On the chain partition it found 99 nets over 280 ps, inserted 99 repeaters, setup repair resized 65 cells (-78.6 ps to +5.2 ps on its own figures, changed nets timed without wires), and hold repair added 70 buffers. An incremental detailed route over the old wires was tried first and started from 476,000 violations, so every signal wire is now removed and the design is routed again (0 router violations). The stage's own extraction then read -36.5 ps setup and +3.7 ps hold.

``signoff run signoff/cmp_chain.toml --record`` after the ECO stage (the row in runs/signoff.csv): 24 checks pass, antenna is not applicable (the kit has no antenna rules), and four stay open.

============================  ==========================  ===============================================================
check                         figure                      reading
============================  ==========================  ===============================================================
slack, setup func SS          -36.5 ps, 17 endpoints      g_bank[5] reply_slot_q[0] to u_lane0_rsp0 entry[7]
hold func SS / TT / FF        +13.6 / +9.6 / +1.3 ps
electrical, slew func SS      157 pins over 0.32 ns       worst 0.79 ns at place5776/A, a net that the new route laid long
clocks, port skew SS / TT     76.3 / 51.1 ps (46.9)       24 and 6 of 2,113 port registers over
clocks, clock slew TT         71.8 ps (at most 60)        14 of 2,384 clock pins, g_bank[0] reply_tag[0]
mutants at this level         24 of 30, control 13 of 20
other figures                                             23,480 cells placed, 76.3% utilization with the banks, 53.3 mW, IR 0.83%, 0 DRC
============================  ==========================  ===============================================================

The repeaters cured the nets that the stage had found, and the route after them laid other long nets on M3. Repeating the stage would chase the router. The estimates that the route stage repairs on do not see these nets, which points to the resistance the flow gives M2 and M3 against the extraction's; that has not been measured yet. The reply path's setup miss is in the return crossbar, whose slot select and 8-to-1 selection feed the lanes' reply registers across the partition.

Lane
----

Floorplan 184.68 x 115.29 um (the plan's 2:1 derivation), placed at +12.7 ps (55,233 cells, 46.3% of the rows). After the clock tree: +10.7 ps setup and +6.4 ps hold at placement parasitics, but with 4,924 hold buffers inserted (6,472 counted by name) and 939 clock buffers, and 375 ps of setup skew reported between gate_enable_reg and the walk table's gate. Clock arrivals at SS on the tree before repair (a probe script on 4_1_tree.odb, not kept in the repository): ungated registers, the history and head banks' registers and the hash window at 376 to 381 ps; the walk table 192 to 292 ps, the selector 196 to 285, the compare units 266 to 270. The gated branches are up to 185 ps early, and most hold buffers sit where ungated registers feed them: SRAM inputs (599 endpoints), the hash ring (484), the encoder's buffer words (141) and the input register (128).

Global routing did not converge. After 2.5 hours the router was still disabling the non-default rule of one clock net at a time (walk-table gate roots first) and restarting its 100 extra iterations, and the run was stopped. A probe on 4_cts.odb with every non-default rule removed and 10 iterations (-allow_congestion) left 1,319 overflowed edges: M4 770, M2 289, M6 216, M5 33, M3 11, with 53% of the resources used. The overflow lies in the west half of the core, x 20 to 60 um and y 40 to 100 um, among walk-table clock roots and the history banks' read data.

Not run on the lane: detailed routing, GDS, routed views, the sign-off. What the figures point to, not yet tried: balancing the gated branches against the free ones (or gating the free registers too), which removes most of the hold buffers; clock nets without the double-spacing rule in the lane; and a lower starting utilization in the lane's west half.
