Lane congestion
===========================================  ==========  ========  ======================
database                                     adjustment  overflow  worst layers
===========================================  ==========  ========  ======================
tree of d098b76 without HB cells, 30 rounds  0.25        755       M6 414, M4 243
placed, d098b76                              0.25        1,285     M4 775, M2 262, M6 211
placed, routability-driven                   0.25        1,020     M4 662, M2 195, M6 123
placed, routability-driven                   0.10        17        M4 5, M6 4
placed, rows cut behind the banks            0.25        312       M4 187, M6 75, M2 45
placed, rows cut behind the banks            0.15        17        M2 15, M4 2
===========================================  ==========  ========  ======================

Cause
-----

The overflow lay almost all in the bank row, between the second and third history pairs (x 70 to 90 um, y 0 to 40 um), and was horizontal. 1,090 cells of the history read mux and 614 of the second compare unit had been placed there, in the gaps behind the banks. The banks block M1 to M4, so every horizontal wire of the row had to pass through those gaps on M2 and M4 or over the banks on M6. The head pair's channel at the north edge showed a smaller hot spot.

Fix
---

The floorplan now cuts the rows behind the banks: in the bank row only the rows between the facing banks of each pair stay, and the stream strip below the banks keeps its full rows. The mux then lies above the bank row, where every layer is open. This leaves 14,251 um2 of rows for 7,677 um2 of cells (53.9%), while the starting utilization as the specification defines it (the core less macros and halos) stays at 46.1%. The floorplan check now computes that figure from the core and the macros instead of the rows. Placement is routability-driven in the lane, and the lane's global route leaves 15% of the tracks on M3 to M6 for detailed routing in place of 25%. Placed setup at SS went from +12.7 ps to +19.2 ps.

Stages after the fix
--------------------

``make BLOCK=cmp_lane THREADS=8 route`` at this commit, from build/cmp_lane/4_cts.log and 5_route.log. The balancing stage placed 66 buffers (gated branches 7.3 ps early to 51.1 ps late on the free registers' mean of 482.2 ps), and the SRAMs were clocked 12.8 to 45.8 ps ahead of their registers at SS. After the tree and its repairs, setup read -25.9 ps and hold +2.9 ps with 3,351 hold buffers. Global routing converged with no overflow in 10.4 minutes at 43% of the resources, and read -22.7 ps setup and -14.3 ps hold on its own parasitics before the route stage's repairs.

The route stage's repairs on global-route parasitics left -7.2 ps setup and -14.8 ps hold after the second global route (166 hold buffers added, 327 endpoints had missed hold). Detailed routing was still running when this record was written: the first pass ended with 29,919 violations and the second with 7,278, at 8 threads and about 15 minutes a pass.
