Top rebuilt on the new views
============================

The top was built from its floorplan to GDS at 2baf67c on the lane's views of 4e38bb9 and the chain partition's views of its second ECO round, with the committed single register tree and the top's two ECO rounds, at 8 threads (about 80 minutes). Its sign-off ran without the drc check, at 4 jobs. The databases of that run were lost with the machine, so only the figures below were kept.

==========================================  ==================  ==================
SS setup / FF hold, worst                   setup               hold
==========================================  ==================  ==================
after the tree stage (registers' mean       +10.6 ps            +5.6 ps
915.4 ps, partitions -0.1 to +9.3 ps)
global route, no overflow                   -23.1 ps            -34.5 ps
ECO round 1, before repair                  -119.5 ps           -55.0 ps
ECO round 1, after repair                   -25.1 ps            +8.1 ps
ECO round 2                                 -8.3 ps             +8.5 ps
sign-off                                    -8.3 ps (6 ends)    met at every corner
==========================================  ==================  ==================

Detailed route ended without violations. The worst setup path runs from u_dispatch/lane_in_data[29]_reg to u_lane3/in_data[29], one of the stream nets over the lower lanes. Against the run of f328664 (-144.3 ps, hold -84.0 ps at FF) setup gained 136 ps and the hold misses from the lane outputs into the merge FIFOs are gone.

Checks that failed
------------------

==============  ==========================================================================================
check           result
==============  ==========================================================================================
slack           setup -8.3 ps at SS on 6 endpoints
equiv, rtl      18 registers of u_estimator (e3_*) differ from the RTL
lvs             cmp_chain not drawn as in its library: the chain partition had been rebuilt after the top
electrical      214 pins over the slew limit at SS, worst stream_near_325104/A at 0.936 ns
clocks          port skew 156.7 ps at SS (u_reset_tree/release_q_reg at 0.7332 ns against the mean 0.8899 ns,
                15 of 362 port registers over); clock slew 63.9 ps at TT on 5 estimator pins
==============  ==========================================================================================

The ir, levels, goals, routing and antenna checks were not read before the machine was lost.

The RTL comparison
------------------

The estimator's registers behind u_estimator/u_clock_gate.u_icg were 807 before the tree stage. A dump of each register's clock gate on the placed and the clocked databases showed 187 of them on ungated taps after it. The tree stage's alignment of port registers moves a leaf buffer up the register tree to a tap that arrives earlier, and for a leaf behind the clock gate that tap was an ungated one. The registers then took every clock edge and no longer held their value while the gate was closed, which the comparison saw as 18 differing registers.

The tree stage now leaves the leaves of gated branches where they are and fails before it writes its database if any register has left or joined a clock gate. The fix was not yet tried in a whole run of the top.

Rebuild on the final partition views
====================================

The top was built again at b2f6bab from its floorplan to GDS (``make BLOCK=cmp_top gds abstract THREADS=8``, 65 minutes while the machine was shared) on the lane's and the chain partition's views of the same commit, with the tree stage that keeps gated leaves on their gate. Its whole run (``signoff run signoff/cmp_top.toml --record``, 8 jobs) is the first in which setup, hold, the RTL comparison, equivalence, LVS and IR all pass.

==========================================  ==================  ==================
SS setup / FF hold, worst                   setup               hold
==========================================  ==================  ==================
after the tree stage (registers' mean       +11.9 ps            +6.5 ps
907.1 ps, partitions -3.7 to +13.4 ps)
global route, no overflow                   -43.2 ps            -21.9 ps
detailed route, extracted                   -96.4 ps            -30.8 ps
ECO round 1                                 +1.3 ps             +9.0 ps
ECO round 2                                 +2.1 ps             +9.0 ps
sign-off                                    +2.1 ps             +0.02 ps
==========================================  ==================  ==================

Detailed route and both ECO rounds ended without violations. The static drop read 0.50% on VDD and 0.96% on VSS against 1.8%, with the M7 straps over the partition columns, so the pending rows for slack and IR were removed. The tree stage's check found no register that had changed clock gate, and the RTL comparison passed.

What still fails
----------------

::

    fail slew/func/SS: 227 pins over; worst stream_near_315089/A 0.9372 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.11878 ns (at most 0.0469), u_reset_tree/release_q_reg/CLK
        at 0.7624, mean 0.8812; 2 of 362 port registers over
    fail port_skew/func/FF/core_clk: 0.074506 ns (at most 0.0469),
        u_estimator/clear_addr[0][1]_reg/CLK at 0.589, mean 0.5145; 2 of 362 port registers over
    fail slew/func/TT: 70.4 ps (at most 60), u_estimator/e2_count[1]_reg/CLK; 3 of 4047 pins over

Stream nets. The slew misses are the in_data bits that the dispatcher sends to both lanes of a column. Each is driven by a repair buffer (BUFx16f) in the strip beside the lower lane's pin, and its net runs on to the buffer beside the upper lane's pin in the channel above the lower lane. A probe of the routed database (5_2_route.odb with its extraction, not committed) read net6069 (lane_in_data[108]) as:

::

    wire6070/Y          BUFx16f   (110.4, 26.6)   driver, in the strip
    u_lane0/in_data[108]          (101.2, 28.2)
    stream_near_315089/A BUFx4f   (101.3, 153.2)  in the channel between u_lane0 and u_lane1
    sum of R 9,848 ohm, total C 64.4 fF; wire on M1 to M5 only, through x = 19.3 um

The route leaves the strip westward, climbs the channel at the die's west edge past u_lane0 (x from 23.6 um) and comes back east along the channel between the lanes, about 300 um, where a straight M7 wire over u_lane0 would be 125 um at about 12.5 ohm and 0.147 fF per um. The lane's abstract obstructs M1 to M6 only, yet the global route used 4.68% of M7 against 8.9 to 18.0% of M2 to M6, and the layout picture shows these nets as a frame round each lower lane. The next step is to make these nets take M7 over the lower lane (a per-net layer range or region adjustments that close the detour), then size the driver for the measured wire. That was not tried.

Port skew. u_reset_tree/release_q is clocked straight from a level-4 buffer of the register tree (clkbuf_4_14_0, 104 um away), not from a leaf, so the alignment of port registers, which works on leaf buffers, never saw it. u_estimator/clear_addr[0][1] sits on a leaf behind the estimator's clock gate, which the tree stage no longer moves up the tree; gated leaves need a tap under the same gate.

Clock slew. Three estimator registers read 70.4 ps at TT against 60 ps. They were not read further.

Flat timing
-----------

scripts/flat_timing.tcl read the three levels' sign-off netlists and extractions of b2f6bab with every boundary net annotated:

::

    FLAT func slow setup -30.6 ps hold 7.6 ps tns -2009.0 ps
    FLAT func fast setup 135.4 ps hold -8.3 ps tns 0.0 ps
    FLAT shift slow setup 7444.1 ps hold 7.2 ps tns 0.0 ps
    FLAT shift fast setup 7688.6 ps hold 1.2 ps tns 0.0 ps

The earlier runs read func SS -414.5 / -149.5 ps and shift hold -134.8 ps. The tree stage now puts every partition's registers within 14 ps of the top's mean on the views. The clock arrivals of the flat run itself were not read, so whether flat and hierarchical arrival now agree register by register is not yet shown. The setup misses are the upper lanes' in_data_q registers (u_lane3/in_data_q[48] at -30.6 ps), at the end of the stream nets that run round the lower lanes; the lane's own sign-off holds its inputs to its port budget, which these nets exceed once their real wire is counted. The hold miss is scan_out[45] in functional mode at FF (-8.3 ps).

The run ended SIGNOFF FAIL on slack and ir alone, because it still read their pending rows, which its results made obsolete ("nothing fails under the pending row cmp_top:slack: remove the row", the same for ir). Both rows are now removed. Against the current list it leaves clocks, electrical and levels open. drc passed on the 308 windows that the deck ran on (59 minutes at 8 jobs), and the top drew 514.24 mW at its bench's activity.
