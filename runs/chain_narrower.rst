Chain partition one site narrower
=================================

The chain partition's whole run at bcd30a0 passed every check but its die-area goal: the outline, 472 sites wide, was 101.952 x 190.08 um = 19,379.04 um2 against at most 19,379 um2. The floorplan rounded the width that the utilization target gives (101.954 um) to the nearest site. It now also keeps the width within the goal, which makes it 471 sites (101.736 um, 19,337.98 um2). The partition was rebuilt from its floorplan at 688956b with 8 threads, the flow's default.

=====================================  =================  =================
                                       bcd30a0            688956b
=====================================  =================  =================
die area                               19,379.04 um2      19,337.98 um2
after the tree stage, setup / hold     n/a                +11.0 / +8.7 ps
ECO round 1 in, setup / hold           n/a                -23.8 / -3.0 ps
ECO round 2 out (own extraction)       n/a                -4.4 / +10.0 ps
whole run, setup at SS                 +7.2 ps            -4.4 ps (6 endpoints)
whole run, hold at FF                  +5.3 ps            -0.6 ps (2 endpoints)
mean register insertion, SS / FF       243.5 / 157.4 ps   241.3 / 154.7 ps
=====================================  =================  =================

The whole run at 688956b failed slack alone:

::

    fail setup/func/SS: -0.004399 ns (at least 0), u_lane3_rd1/blocked_q[3]_reg/QN to
        g_bank[5].u_bank/ram_addr_q[1]_reg/D; 6 of 5880 endpoints miss
    fail hold/func/FF: -0.000645 ns (at least 0), lane0_rd1_ptr[1] to u_lane0_rd1/ptr_q[1]_reg/D;
        2 of 5880 endpoints miss

The goals check passed. The partition now takes a third ECO round on the second round's extracted wires; the lane keeps two.
