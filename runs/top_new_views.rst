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
