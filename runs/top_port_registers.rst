The top's port registers and the flat port budgets
==================================================

The whole run of the top at 66888e2 missed port skew on one register, and flat timing at SS missed setup on one input, while the top's own timing met it. Both were mended in the top's ECO stage, and the top was then built again from its placement on the partitions' final views; its whole run at 5d4c37d gave SIGNOFF PASS and flat timing passes (below).

Causes
------

Port skew. u_estimator/e2_next_count[6] is the last register of scan chain 40 and drives scan_out[40], so sign-off counts it among the port registers. It stood 55.7 ps after the top's registers' mean at SS (at most 46.9 ps). Its whole leaf, 21 registers at the die's west end, was 55 ps late: the tree's estimate had placed the estimator's gated branch within 7 ps of the mean, but the routed wire of 128 um from the buffer above to the leaf buffer slowed its edge. The ECO stage delayed early port leaves, but moved no late register, and it left the scan ports out of its port registers.

Flat setup. Flat timing takes its port budgets from the register nearest the mean of every level's registers. In the runs of 66888e2 that mean was 886.4 ps at SS against the top's own 868.1 ps, since the lanes' registers stood 2 to 20 ps and the chain partition's 25 ps after the top's. An input path therefore had about 12 ps less in flat timing than in the top's own run: m_axis_tready to u_merge/error_read_ptr read +5.0 ps in the top's run and -6.4 ps flat. Its capture register stood 18 ps before the mean.

Mends in the ECO stage (flow/cmp_top/eco.tcl)
---------------------------------------------

- Each timing view of a partition also gives its number of registers. The ECO estimates the all-level mean from the top's registers and each partition's clock pin plus its view's insertion, weighted by registers, and takes the register nearest that mean as a second port reference. OpenSTA keeps one input or output delay for a port and clock edge, so a budget given again from another reference with -add_delay replaces the first one: the SDC's budgets are replayed with the reference that binds each check, for setup the later one on inputs and the earlier one on outputs, for hold the other way round (da6f969).
- A port register more than 35 ps after the mean, the scan ports' registers included, moves to the leaf of its clock gate within 40 um whose registers stand nearest the mean. With no such leaf, it gets a BUFx12f leaf buffer of its own beside the driver of the tree net above its leaf whose estimated arrival (the driver's, 20 ps, 0.35 ps for each um to the register) is nearest the mean, and a second one halfway along an L-shaped path outside the partitions when the wire is longer than 60 um (9bbdd84).
- A register at the end of an input's path with less than 25 ps of setup moves to a later leaf of its gate within 40 um, no more than 35 ps after the mean. A leaf takes moved registers up to 24 sinks (the tree builds at most 20).
- The repairs' own nets are timed on placement estimates: placement estimates are made for every net and the extracted wires read over them. Before, the resizer timed them on the libraries' wire-load models (EST-0027).
- A clock net that the round did not touch keeps its routed wire when it comes within 0.5 um of a partition's edge, even when that wire is cut on a cell line over one of its own pins (d7c7377). The second revision's patch script does the same (4dccbb8).

Probes on the routed top of 66888e2 (one ECO round on its 5_4_eco database, the flow of b3a8557, the flow's own extraction; the top's whole run had read the same 55.7 ps for e2_next_count[6]). That flow gave the flat budgets with -add_delay, so its port paths were timed against the flat reference alone:

=============================================  ================  ===========================================
figure                                         before            after
=============================================  ================  ===========================================
estimated all-level mean at SS                 n/a               870.7 ps (top 868.1 ps)
worst setup, port paths on the flat reference  +5.8 ps           +19.0 ps after the round's repair and route
u_merge/error_read_ptr clock, from the mean    -18.3 ps          +8.8 ps (leaf clknet_leaf_109)
m_axis_tready paths, top's own budgets         +16.1 ps          +34.2 ps
e2_next_count[6] clock, from the mean          +55.7 ps          +57.1 ps with its own buffer beside it;
                                                                 +33.8 ps with its own buffer beside the
                                                                 driver two levels up (-36.4 ps, 138 um)
=============================================  ================  ===========================================

The estimate of 870.7 ps is 16 ps below the flat run's 886.4 ps, since the flow's extraction and the partitions' views give the partitions' registers earlier than flat timing does.

The rebuild
-----------

The top was built again from its placement on the partitions' final views (the floorplan of 12-25 already read them). Its tree stage first stopped as described below, and ran with the mend of 607b90b. Global route had no overflow, and read setup +1.7 ps and hold -22.5 ps with the top's own budgets. The detailed route left 3 violations at the partitions' edges, which the ECO's first round routes again. The ECO stage was then run five times on that route; each run changed what the one before had shown. Figures are the stage's own (flow extraction, setup on the setup budgets and hold on the hold budgets from da6f969 on), and the sign-off figures are from runs with ``--only timing`` (6 jobs).

==================================  =======================  =======================  ==========================================
flow                                round 1, after route     round 2, after route     sign-off, timing only
==================================  =======================  =======================  ==========================================
288a730                             +12.7 / -13.2 ps         stopped: clknet_5_16     n/a
                                                             left 3 violations
d7c7377's kept clock wires alone    +12.8 / -13.2 ps         -5.2 / +8.5 ps,          setup +0.4 ps; hold -1.9 ps (shift SS,
                                                             no violation             s_axis_tuser[16]), -1.0 ps (shift FF,
                                                                                      m_axis_tready); clock slew 93.1 ps at TT
                                                                                      (31 pins, clknet_leaf_83 with 39 sinks);
                                                                                      port skew 40.1 ps
d7c7377                             stopped in the hold      n/a                      n/a
                                    repair at 15 ps
                                    (797 buffers, RSZ-0060)
da6f969                             +22.0 / -9.2 ps          +26.8 / +6.5 ps          setup +32.0 ps, hold +7.8 ps, port skew
                                                                                      40.4 ps; clock slew 65.4 ps at TT on
                                                                                      e2_next_count[6] alone
9bbdd84                             +21.9 / -9.1 ps          +27.4 / +9.0 ps          whole run below
==================================  =======================  =======================  ==========================================

- The second round took up clknet_5_16__leaf_clk_register_root_net_regs, which no edit had touched, because its clean first-round wire was cut on a cell line over one of its loads. Its driver stands 1.6 um west of u_lane2's west edge at y = 80 um, and its loads lie south of the lane, so its wire runs 50 um down that edge on M3, 0.21 um outside it. Every new route of it left M6 line-ends 0.003 to 0.07 um outside the edge, within spacing of the lane's M6, through two routes again; M6 or M7 kept out beside the edges (1ecf578, 2d1f511) and a last route with the violations' areas blocked (057570d) did not clear them. Kept, its wire needs no new route, and the round routed with no violation. The same net stopped the second revision's route on the rebuilt top with one violation until its patch script kept such wires too.
- With the clock wires kept, the second round read -5.2 ps after its route where its repair had read +26.0 ps. On m_axis_tready to u_merge/m_axis_tdata[88] a hold buffer (HB4xp67) had been timed with 0.5 fF on its output, on wire-load models, and had 2.1 fF once placed and routed (87.8 ps against 112.3 ps). A probe of the same round with placement estimates under the extracted wires read +26.0 ps before its route and +26.4 ps after it.
- The timing-only sign-off of that build read the stream inputs' hold 5 ps below the stage: m_axis_tready to u_merge/m_axis_tdata[73] at FF read +11.7 ps against the flat reference and +0.5 ps against the top's, so the repairs had judged every port path against the flat reference alone. A first try raised the hold margin to 15 ps for every path, and ran out of hold buffers on the scan inputs; the budgets are now replayed for each check instead.
- The moves for input setup had loaded clknet_leaf_83 with 19 registers (39 sinks over 31 x 22 um), clknet_leaf_81 with 9 and clknet_leaf_69 with 6, whose pins slewed 93.1, 61.3 and 67.8 ps at TT (at most 60 ps); leaves of up to 24 sinks stayed under 49 ps. e2_next_count[6]'s own BUFx4 leaf drove about 114 um of wire, 78.5 ps at its pin. With leaves capped at 24 sinks and a BUFx12f, only that pin stayed over (65.4 ps), with the register 18.6 ps before the mean; the second buffer halfway, at (49.0, 20.7) um below u_lane0, leaves room for its delay.

The whole run
-------------

``signoff run signoff/cmp_top.toml --record -j 14`` at 5d4c37d, on the build with the flow of 9bbdd84, gave SIGNOFF PASS with 29 checks (about 37 minutes, DRC the longest at 2,182 s). Flat timing (``scripts/flat_timing.tcl``) read that run's netlist and SPEF, the chain partition's whole run of f9cfc2e, and the lane's netlist and SPEF from ``signoff run signoff/cmp_lane.toml --only timing`` on its signed-off build (the SPEF files of the lane's whole run were missing from the build cache; the netlist is identical and the run read setup +8.6 ps and hold +10.4 ps, as the whole run did).

=======================================  ==============================================================
figure                                   result
=======================================  ==============================================================
setup, SS                                +31.5 ps, m_axis_tready to u_merge/g_queue[1].u_fifo/read_sel[2]
hold, func SS / TT / FF                  +9.6 / +10.6 / +10.6 ps
hold, shift FF                           +8.9 ps, s_axis_tdata[118] to u_parser/beat_data[118]
port skew, SS (at most 46.9 ps)          40.3 ps, u_merge/g_queue[2].u_fifo/entries[1][73] before the
                                         mean; 0 of 387 port registers over
clock slew, TT (at most 60 ps)           57.6 ps at u_merge/m_axis_tdata[100]; 0 of 5,389 pins over
routing, DRC                             0 router violations; 258 rules, 0 violations
IR, power                                0.50% on VDD, 0.94% on VSS; 509 mW
flat func SS                             setup +6.7 ps, hold +9.3 ps: FLAT PASS
flat func FF                             setup +170.8 ps, hold +5.9 ps: FLAT PASS
flat shift SS / FF                       hold +7.5 / +10.3 ps: FLAT PASS
registers' mean, SS: top / flat          871.4 ps / 871.5 ps; lanes 882.3 to 888.8 ps, chain 889.5 ps
scan shift                               SCAN SHIFT PASS, 48 chains (211 s)
four-state (RTL)                         FOURSTATE PASS
=======================================  ==============================================================

The second revision
-------------------

ECO 2 (``make eco-cmp_top THREADS=8``) patches the rebuilt top's 6_final.odb. Each run changed what the one before had shown:

- On the top of da6f969 its route took up clknet_5_16 (cut over one of its pins) and left it with one violation beside u_lane2 through 64 iterations; the run was stopped. The patch script now keeps untouched clock wires beside the partitions as the top's ECO stage does (4dccbb8), and the route ended with 0 violations.
- scripts/eco_limits.py then failed the 8 new flops: its chain trace followed only the first repeater on a register's output, and chain 41's links on this top drive functional buffers beside their scan hold buffers. It now follows every repeater, nearest first; the revision passed, and a copy with min_hits[3]'s scan input disconnected failed with 8 faults.
- On the top of 9bbdd84 the revision's whole run failed frozen (its configuration listed no new flops as exceptions; it now lists min_hits[*] with its reason) and hold on one scan link, min_hits[6] (clknet_leaf_5) into min_hits[0] (clknet_leaf_16): -19.6 ps at FF, -7.1 ps at TT. The patch repairs no hold, so each direct link into, out of or between the new flops across two leaves now takes an HB4xp67 in front of its scan input (29ffbdf): 6 on this top.
- A whole run started beside CI and a scan shift was stopped by the machine's memory (the kernel ended the sign-off's process); it was run again alone.

``signoff run signoff/cmp_top-eco.toml --record -j 14`` at 29ffbdf gave SIGNOFF PASS with 30 checks: setup +30.7 ps at SS, hold +8.5 ps (shift FF), port skew 40.7 ps, clock slew 57.6 ps at TT, 67 cells added and none moved, DRC and LVS clean. ``scripts/scan_shift.py`` on its netlist with the first revision's chain partition and ``--slack 22`` (the new flops lengthen chain 35 to 320 and chain 41 to 681) gave SCAN SHIFT PASS.

The tree stage
--------------

The top's tree stage, run again on the lane's final views, stopped with "u_merge/g_queue[1].u_fifo/entries[0][141]_reg/CLK has no clock arrival". In its alignment of port leaves, a leaf that dropped delay buffers destroyed their nets, and a later leaf of the same round was retapped onto one of them from the round's first list of taps, so that clkbuf_leaf_5's registers lost their clock. The taps are now listed again after each drop (607b90b).
