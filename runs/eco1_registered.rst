ECO 1 with the ahead term registered
====================================

The last routed run of ECO 1 missed setup at SS by 118.1 ps, and 181 of its 198 failing endpoints ran through the patch's combinational ahead term. That term put four gates between refused_q, funded_q and the port order at every bank. The revision's behaviour in Interface, "ECO revision" does not change, so the term can be registered as long as the registered values equal, in every cycle, what the combinational form computes from refused_q and funded_q.

Change
------

The arbiter keeps its 3-bit refused_q for each lane and adds first_q[3:0] (the lowest-numbered starved lane) and none_starved_q. Both are loaded from the next counts, so the port order is now

::

    ahead[l] = first_q[l] | (funded_q[l] & none_starved_q)

which the patch maps to one OA21x2 for each lane, with funded_q's own output pin as before. A reset clears first_q and sets none_starved_q, which is what the counts of 0 give. The next count is worked out as if the lane were refused, and a grant to the lane clears it last. The budget update (funded_next) is untouched.

The patch now reads each port's read_granted, the OR of its grants that the read queue registers, in place of the 64 grants, so it has 72 taps instead of 128. It synthesizes to 108 cells, 17 of them flops, where the previous one used 119 cells and 12 flops.

The revision's bench passed on RTL (five runs, starve included), the base_arbiter fault was still caught by the starve run at cycle 260, and coverage and mutants passed. Grants of the old and the new arbiter were also compared over 2,000,000 random cycles, about 650,000 of them with a starved lane, with no difference. That comparison was a one-off and is not kept.

Routed run
----------

The run was made on the chain partition rebuilt at 94398e1 (6_final.odb of 02:11, setup -5.1 ps and hold +10.0 ps as the ECO script reads it), with 4 threads. It took 27 min and 10.7 GB at peak, and the detailed route ended with no violation. scripts/eco_limits.py passed (131 of 150 cells added, 3 removed, 0 of 28,408 instances moved, outline and 921 pins unchanged, 17 new flops on existing leaves and chains).

::

    eco: base setup -5.1 ps, hold 10.0 ps
    eco: 19 tap buffers
    eco: 131 cells added
    eco: 17 flops stitched between u_arbiter/after_last_q\[21\]_reg and u_arbiter/after_last_q\[22\]_reg
    eco: setup -198.6 ps, hold -2.6 ps

The order is now one gate from flops, but that did not make the revision faster. The 188 failing endpoints fall into these groups (worst path of each endpoint):

==================================================  ==========  ==========
worst path runs through                             endpoints   worst
==================================================  ==========  ==========
the ahead gate alone                                106         -74.3 ps
a tapped crossbar net alone                         48          -78.6 ps
both                                                13          -46.3 ps
the patch's next-count logic                        17          -198.6 ps
none of these                                       4           -35.7 ps
==================================================  ==========  ==========

Three things limit the run.

The next counts wait for the grants. read_granted leaves its OR gate 993 to 1031 ps after the edge in the base (16 to 51 ps of slack there), and in the ECO about 100 ps later. The patch's logic behind it (NOR2, OA211, NAND2, AND4 of x1 and x2 size) takes 222 ps in the layout against about 125 ps that the base's arrival leaves:

::

    _65_/Y (OR5x1, read_granted[6])                          1132.3
    u_arbiter/eco__153_/Y (NOR2x1)                           1196.9
    u_arbiter/eco__166_/Y (OA211x2)                          1276.2
    u_arbiter/eco__179_/Y (AND4x1)                           1354.8
    u_arbiter/none_starved_q_reg/D    required 1156.6        slack -198.6 ps

The ahead gate is slower than the flop that it replaces. none_starved_q (SDFHx1) drives the four order gates over 11 fF with 143 ps of slew, and each OA21x2 drives its rerouted order net. Lane 3's order reaches its first inverter (u_arbiter/_1993_) at 560 ps, against 448 ps from funded_q[3] in the base.

Every net that the ECO touches is routed again, and the new routes are longer. Of 229 nets whose extracted capacitance changed, the tapped crossbar nets and the order nets grew most, for example bank_read_offer[40] from 17.5 to 34.5 fF and lane 3's order net from 12.0 to 27.2 fF. Unchanged nets extract the same in both runs. The tap choice allows 0.5 ps for each um of new wire and does not see this, so bank_read_offer[40], tapped directly with 42.8 ps of headroom, became the start of the worst path.

Sign-off
--------

The revision's sign-off (signoff/cmp_chain-eco.toml, 4 jobs, 10.5 min) gave SIGNOFF FAIL. Equivalence, the bench, gate-level simulation, coverage, mutants, faults, LVS, DRC, routing, IR and the other checks passed. These did not:

============  ======================================================================================
check         result
============  ======================================================================================
slack         setup -198.6 ps at SS on 188 endpoints, output setup -3.3 ps (lane0_rsp0_entry[2]), hold -2.1 ps at FF on two scan inputs between new flops (u_arbiter/first_q[1]_reg to refused_q[3]_reg/SI)
frozen        the except list names the old base's removed cells (hold6922, hold6982) and no added flop but refused_q; this run removes hold6632, hold6963 and u_arbiter.place5044 and adds first_q[0..3] and none_starved_q
electrical    slew 391 ps at SS (limit 320) on 52 pins, the bank clock gates' SE, whose enable net went from 32 to 49 pins with the new flops
clocks        slew 116.9 ps at TT (limit 60) on 12 pins of clknet_leaf_25_clk_regs, which took refused_q[6] 19.4 um from its buffer and was routed again
goals         the pending row cmp_chain-eco:goals has nothing left under it
record        no row in runs/signoff.csv, since the run was not recorded
============  ======================================================================================

Second run
----------

The second run kept the patch and changed two things in eco/1_chain_arbiter/eco.tcl. none_starved_q became an SDFHx3. Each new flop now takes the scan enable of the nearest existing scan flop, with at most two new flops on one enable net, in place of the chain neighbour's net for all 17. The run started from the same base. It took 25.7 min and 11.2 GB at peak.

::

    eco: new flops on 10 scan enable nets
    eco: setup -226.3 ps, hold -2.9 ps

The clock gates' SE slew fell from 391 to 226 ps at SS, and the endpoints that fail through the ahead gate alone went from 106 (worst -74.3 ps) to 82 (-60.7 ps). The rerouted crossbar nets came out worse than in the first run, though. bank_read_offer[45], which is read through a tap buffer, reached the arbiter with 328 ps of slew, and the grants then arrived 27 ps later at read_granted[6]. The worst path is the same as before, and setup got worse overall. scripts/eco_limits.py reported a failure (161 cells added, 41 moved) because build/cmp_chain/6_final.odb was replaced by a new build of the base while the run was going. That comparison is therefore not valid, and this run was not signed off.

=======================================  ===================  ===================  ===================
routed ECO                               combinational ahead  registered           registered, run 2
=======================================  ===================  ===================  ===================
base                                     bcd30a0, +7.2 ps     94398e1, -5.1 ps     94398e1, -5.1 ps
patch cells (flops), taps                119 (12), 128        108 (17), 72         108 (17), 72
cells added (limit 150), moved           150, 0               131, 0               131, not valid
setup at SS, worst                       -118.1 ps            -198.6 ps            -226.3 ps
setup TNS                                -8,662 ps            -7,109 ps            -11,340 ps
failing endpoints                        198                  188                  192
through the ahead term alone             181                  106 (-74.3 ps)       82 (-60.7 ps)
hold at FF                               +3.2 ps              -2.6 ps              -2.9 ps
run time, peak memory                    41 min, 10.9 GB      27 min, 10.7 GB      26 min, 11.2 GB
=======================================  ===================  ===================  ===================

What remains
------------

Registering the ahead term fixed the order at every bank, which is now one gate from flops and closer to the base in both runs, but it moved the grant dependence into the next-count logic. With read_granted as the grant source, that logic would need about two fast gates even at the base's arrival, and the synthesized patch gives three to four. No tap choice or sizing mends this. The logic needs to be restructured so that each register's input is at most one gate after the grants, or the grants need to come from the arbiter's own copies, which arrive more than 100 ps before read_granted in the base. That has not been tried. Every tapped net, buffered or not, is also routed again and comes out longer. Tapping fewer nets, or keeping their wires and adding only the branch, should be tried before more taps are added.

These also stay open: the [frozen] except list of the revision's sign-off configuration must name the rebuilt base's removed cells and the flops first_q[0..3] and none_starved_q; two scan hold paths between new flops fail by 2 to 3 ps at FF, because the ECO script repairs no hold; and clknet_leaf_25_clk_regs, which took refused_q[6], still has a slew of 102 ps at SS in the second run. Neither run was made on the base that was built at 03:30.

The registered form was committed and then reverted in the next commit, so the revision builds again with the combinational ahead term and its better figure (-118.1 ps on bcd30a0). The registered form stays in the history for the next attempt.

The combinational form was routed again on the chain partition of b2f6bab (``make eco-cmp_chain THREADS=4``): 150 cells added, 3 removed, none moved, eco_limits PASS, 44 min and 10.8 GB at peak. Its script read setup -183.7 ps and hold -11.9 ps against the base's -9.0 ps and +10.0 ps. Its sign-off was not run.
