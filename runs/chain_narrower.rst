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

The goals check passed. The partition then took a third ECO round on the second round's extracted wires (the lane keeps two), which read setup +2.6 ps and hold +10.0 ps after its own extraction. Its whole run passed setup and still failed hold at FF by 0.7 ps on the same two endpoints.

Input hold
----------

The ECO stage and sign-off disagree on these paths by 10.7 ps. Both count the input budget from a register's clock pin that the constraints choose (at_mean_arrival), but the ECO stage has both corners loaded and has not yet read the wires when it reads the constraints, so it chooses the register nearest the mean at both corners at once (u_lane3_rd1/blocked_q[0]_reg), which is clocked 12.1 ps after the registers' mean at FF. Sign-off times one corner a session with the wires read and chooses a register within a few ps of the mean. The flow's inputs therefore arrive later than sign-off's, and its hold repair, which stops at 10 ps of margin, left the two endpoints at -0.7 ps in sign-off.

The ECO stage's last hold step now measures that offset and keeps it as extra margin on paths from inputs. On the chain partition's third-round database it reads 12.1 ps and finds 79 endpoints under that margin, among them both failing ones (each gets a hold buffer where it has 50 ps of setup to spare). The lane and the chain partition run their ECO rounds again with it.

The whole run with that margin (ECO rounds at -14.3 / +8.5, +1.5 / +10.0 and +4.0 / +10.0 ps) read setup +4.0 ps and hold +6.7 ps, and failed on static drop alone:

::

    fail ir: VSS 1.3463% (limit 1.2%)

Static drop
-----------

The worst VSS instance was a clock gate of g_bank[4] in the row just below the upper banks' halo. The core grid's M5 stripes stop 0.5 um short of that halo (at y = 103.163 um), so the VSS rail of that row (y = 103.68 um) has no via to them and takes its current along M1 from the nearest stripe. Everywhere else the drop was at most 4.1 mV (0.59%). The floorplan now blocks that row under each upper bank and its halo, split around the tap cells that stand there (a first version over the taps stopped the detailed placer with DPL-0004).

Rebuild with the blocked row
----------------------------

The partition was built again from synthesis at a94a9a1 (``make BLOCK=cmp_chain gds abstract THREADS=8``, 1 h 40 min). Its whole run passed the ir check and every other check but slack:

::

    fail setup/func/SS: -0.0051 ns (at least 0), u_lane2_rd0/valid_q[3]_reg/QN to
        g_bank[2].u_bank/read_slot_q[0]_reg/D; 2 of 5880 endpoints miss, by 0.00808 ns in all
    fail pending/*: nothing fails under the pending row cmp_chain:goals: remove the row

Each ECO round repairs setup to 5 ps on the extracted wires, but a net that the round resizes or buffers has no extracted wire in that repair. Once routed and extracted, each round read below the repair's own figure:

========  =================  ===================  =====
round     repair's figure    routed, extracted    gap
========  =================  ===================  =====
1         +5.0 ps            -2.1 ps              7.1
2         +5.0 ps            -9.9 ps              14.9
3         +5.1 ps            -5.1 ps              10.2
========  =================  ===================  =====

The lane's second round, which adds no hold buffers in bulk, read 1.6 ps below (+5.0 against +3.4 ps). The chain partition now repairs to 15 ps in every round and the lane keeps 5 ps. The pending row for the goal was removed.

Repair to 15 ps
---------------

With the repair to 15 ps (ca7fa5c) the ECO rounds read -12.6 ps after the first and -0.01 ps after the second; the third stopped in the resizer:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_23_/Y' and net
        'write_pending_next\[4\]' at grid (66975, 88635): found route to 1 pins, expected 2

The partition now takes two rounds, like the lane (b2f6bab). Its whole run with --record failed on two checks:

::

    fail setup/func/SS: -1e-05 ns (at least 0), u_lane1_wr/busy_q_reg/QN to u_lane0_rd0/blocked_q[1]_reg/D;
        1 of 5880 endpoints miss
    fail rules/Metal_Spacing/M2: g_bank[3].u_bank/ram_wdata[49] and inst:g_bank[2].u_bank/u_ram.u_macro
        at 68.675 75.645 um

Hold read +10.2 ps and every other check passed, IR among them. The spacing violation is the one that the second round's incremental detailed route reported in its own file (5_4_eco_drc.rpt); the ECO stage did not fail on it. The lane, built again from synthesis in the same session with its margin of 5 ps, reproduced its whole run of 4e38bb9 figure for figure (SIGNOFF PASS, setup +6.4 ps, hold +9.5 ps).

Repair to 25 and 20 ps
----------------------

The margin of 25 ps (1947767) left the first round at -23.4 ps and the second at -2.6 ps, on the same path as before (u_lane1_wr/busy_q to u_lane0_rd0/blocked_q[1], 22 gates through the bank arbitration, with the capture leaf 32 ps ahead of the launch leaf). The second round had repaired to +25.1 ps by resizing 78 cells, swapping pins on 34 and cloning 2, so its routed figure fell 27.7 ps below its own. The more a round changes, the more nets it times without their routed wires.

A probe on that database showed why a third round cannot follow: the resizer stopped at once with RSZ-0074 (no global route to one pin of write_pending_next[4]), with and without placement estimates read ahead of the SPEF. Both variants started from the SPEF's own figure (-2.6 ps), so the estimates do not replace the extracted wires of the nets that a round leaves alone.

With a margin of 20 ps (fc1a778) the rounds read -9.5 ps and +6.7 ps, and the whole run gave SIGNOFF PASS:

::

    figures: ... power_mw=55.142 period_ns=0.938 setup_slack_ns=0.006742 hold_slack_ns=0.010444 ...
    SIGNOFF PASS cmp_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

==========  =============  ==============  ===============
margin      first round    second round    sign-off
==========  =============  ==============  ===============
15 ps       -12.6 ps       -0.01 ps        FAIL (setup)
25 ps       -23.4 ps       -2.6 ps         FAIL (setup)
20 ps       -9.5 ps        +6.7 ps         PASS
==========  =============  ==============  ===============

No violation was left by either incremental detailed route, so the re-route of reported nets in flow/lib/eco_route.tcl did not run in these builds.

