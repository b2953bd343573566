ECO 1 with each lane's order registered beside it
=================================================

The attempt in "ECO 1 with a registered starved flag" missed setup at SS by 25.3 ps on 34 endpoints and failed clock slew at TT. Its worst paths started at starved_q[3], a single flop that drove the order gates of three lanes about 15 um apart (13.8 fF, 117 ps from the clock), and went through a NAND3 or NAND2 before each lane's OA21. The slew failure came from clknet_leaf_25_clk_regs, which took starved_q[1] and starved_q[2] and was routed again. That leaf reads 49.9 ps at SS and 37.6 ps at TT in the base, and its sinks span 12 x 41 um, so its new route came out at 93.5 ps at TT. This attempt moves the starved flags to where each lane's order is formed, and keeps the new flops off the long leaves. The behaviour of Interface, "ECO revision" is unchanged.

Change
------

Each lane now keeps, beside its funded_q register, registered copies of the flags that its order needs. Every copy is loaded through one gate after the grants, and the order of every lane is one gate from flops.

======================  ==========================================================  =========================
register                next state, in a cycle without reset                        loaded through
======================  ==========================================================  =========================
starved_q[l]            lane l is not served and its next count is 7                NOR3 from the lane's grants
no_other_starved_q[l]   no other lane's starved_q is set next                       OA333 of the other three lanes
no_lower_starved_q[1]   lane 0's starved_q is not set next                          OR3
no_lower_starved_q[2]   neither lane 0's nor lane 1's starved_q is set next         OA33
======================  ==========================================================  =========================

A reset gives a count of 0 and the flags of no starved lane. Lane l is ahead when it is starved and no lower lane is (first), or when it is funded and no other lane is starved. A lane that is starved while no other lane is starved is first already, so the funded term needs no test of the lane's own flag. Lane 3 has every other lane below it, so no_other_starved_q[3] serves as its lower term. The order gates are OA21 (lane 0), OA22 (lanes 1 and 2) and AO21 (lane 3), with funded_q's output pin on one input and the copies on the others. The RTL patch holds the same registers and the same equations, so the sign-off comparisons match register to register.

The patch synthesizes to 114 cells, 22 of them flops (110 and 16 before). A random comparison of the patch netlist with the rule of Interface, "ECO revision" ran 6,000,000 cycles from three seeds, a starved lane in about 33% of them and two or more in about 6%, with no difference. The same comparison found 107,459 differences when lane 1's lower term was wired to lane 2's flag. It was a one-off and is not kept.

The placement, clock and scan steps of the ECO script changed with it.

- Each lane's order registers start at its funded_q register, and the gate that loads each of them is placed beside it.
- A new flop joins only a leaf of at most 22 sinks whose slew at SS before the ECO is at most 42 ps. That admits the compact leaves (30 to 41 ps) and leaves out the long ones (leaves 23 and 25, 43.2 and 49.9 ps). A leaf takes up to five new flops, since the risk lies in the new route rather than in the added pins, and the order registers choose first.
- A new flop takes a scan enable net only if the net's driver has 100 ps of setup slack, which covers every sink behind that driver. The bank clock gates' branches (place6106, place6109 and place6117, 33.8 ps) are no longer chosen.

Routed runs
-----------

All runs were made on the chain partition rebuilt at a2c18ad (6_final.odb of 20:39, setup +6.7 ps and hold +10.0 ps as the ECO script reads it, the same as fc1a778) with 4 threads. Each run took about 24 minutes with a peak of 10.6 GB, and each detailed route ended without violations. The first start of run 3 was stopped in its detailed route by the kernel's out-of-memory killer, while other jobs held most of the memory, and was started again unchanged.

Run 1 fixed the order. The worst path into the banks now has 20.4 ps of slack (lane 3, from funded_q[3]) where run 3 of the last attempt read -25.3 ps. The leaf rule put the 22 flops on six compact leaves, whose worst slew after the route was 35.4 ps at TT. Five endpoints still failed, all on the D side of the copies. One grant buffer beside each read_granted OR5 fed both the lane's own count gates and the copies at the other lanes, 23 fF of wire spread from the counts to all four order corners.

::

    57.3 1093.3 v u_arbiter/eco_tap_granted[4]/Y (BUFx4_ASAP7_75t_L)     22.9 fF
    92.9 1186.2 v u_arbiter/eco_g_copy[3].u_no_other/Y (OA333x2_ASAP7_75t_L)
         -20.2   slack (VIOLATED)

Run 2 gave each grant a second BUFx4 for the copies alone, and moved the grants of lanes 3 and 2, whose OR5 outputs have the least slack (22.3 and 24.7 ps), to the faster groups of the OA333. The copy buffer of port 4 then drove 13.4 fF in 55.5 ps and the OA333 took 71.2 ps, so one endpoint was left at -5.4 ps. The second buffer on each OR5x1 cost the read queues' valid_q paths about 8 ps (u_lane3_rd0/valid_q[2] from +9.9 to +2.1 ps).

Run 3 makes the sixteen grant buffers and the four OA333 gates SLVT, which at SS takes about 10 ps from each (BUFx4 55.2 to 45.7 ps at 13 fF, OA333x2 61.4 to 50.2 ps), with the same input capacitance on the OR5. The RTL's funded term also drops its test of the lane's own flag, which sign-off needs (see below). The chain partition's SLVT share is 3.0%.

::

    eco: 16 grant buffers
    eco: 146 cells added
    eco: setup 1.9 ps, hold 9.8 ps
    u_lane3_rd0/valid_q[2]_reg/D (SDFHx1_ASAP7_75t_L) 1151.0 1149.1    1.9 (MET)
    eco limits: PASS

Run 3 meets setup on every endpoint. The copies have 15.3 ps, the counts 20.6 ps and the order 25.3 ps of slack, and the bank clock gates' scan enable 31.8 ps (the last attempt's run 3 read -47.7 ps there in a session of its own). The worst path is now the read queue's own valid_q update behind the OR5 that carries two grant buffers.

====================================================  ===============  ===============  ===============  ===============
routed ECO on the base of a2c18ad                     last attempt     run 1            run 2            run 3
====================================================  ===============  ===============  ===============  ===============
cells added (limit 150), removed, moved               134, 1, 0        138, 1, 0        146, 1, 0        146, 1, 0
scripts/eco_limits.py                                 pass             pass             pass             pass
setup at SS, as the ECO script reads it               -31.8 ps         -20.2 ps         -5.4 ps          +1.9 ps
hold, as the ECO script reads it                      +3.7 ps          +9.8 ps          +9.8 ps          +9.8 ps
failing setup endpoints, database read again          37               5                1                0
worst into the banks through the order gates          -25.3 ps         +20.4 ps         +25.3 ps         +25.3 ps
worst into the copies (no_other_starved_q)            not present      -20.2 ps         -5.4 ps          +15.3 ps
worst into refused_q                                  not grouped      -1.0 ps          +10.5 ps         +20.6 ps
worst clock slew at TT                                93.5 ps          35.4 ps (a)      50.9 ps (b)      50.9 ps (b)
====================================================  ===============  ===============  ===============  ===============

(a) on the six leaves that took new flops, read in a session of its own. (b) sign-off's figure over every clock pin, on u_arbiter/credit_q[17]_reg/CLK, a leaf that took no new flop.

Sign-off
--------

The revision's sign-off (signoff/cmp_chain-eco.toml, 4 jobs, about 11 min) was run on run 2 and on run 3.

On run 2 it gave SIGNOFF FAIL. Frozen (with the new except list), LVS, DRC, routing, electrical, IR, power, crossings, the bench, gate-level simulation, coverage, mutants, faults and the goals passed. Clock slew passed at 50.9 ps at TT, so the only failing item of clocks was the pending row cmp_chain-eco:clocks, under which nothing fails any more. Hold passed at SS (+18.5 ps), TT (+17.3 ps) and FF (+10.4 ps).

============  ==============================================================================================
check         result on run 2
============  ==============================================================================================
equiv, rtl    297 of 2,414 registers (298 of 2,430 against the RTL) differ, all in the banks' grant registers (ram_addr_q, read_port_q, read_slot_q, read_tag_q)
slack         setup -5.4 ps at SS on 1 of 5,924 endpoints, u_lane1_rd1/valid_q[0]_reg/QN to u_arbiter/no_other_starved_q[1]_reg/D (open, under the pending row of the last attempt)
clocks        the pending row cmp_chain-eco:clocks has nothing left under it and must be removed
record        no row in runs/signoff.csv for the revision (open)
============  ==============================================================================================

The comparisons start from any state of the registers, not only from the states that a reset reaches. The RTL of run 2 read funded_q[l] & ~starved_q[l] & no_other_starved_q[l] for the funded term, while the patch's OA22 for lanes 1 and 2 leaves out ~starved_q[l]. The two differ only when lane l is starved with a lower lane starved and no other lane starved, which no reset reaches, but the comparison counts it. Run 3 takes the patch's form into the RTL.

On run 3 it gave SIGNOFF FAIL, and every check of the design passed. Equivalence and the RTL comparison passed on all registers, and so did frozen, LVS, DRC, routing, electrical, IR (0.54%), power, crossings, the bench, gate-level simulation, coverage (100% of lines and branches), mutants, faults and the goals (146 cells added, 1 removed, none moved).

============  ==============================================================================================
check         result on run 3
============  ==============================================================================================
slack         setup +1.9 ps at SS (u_lane3_rd0/valid_q[2]), hold +18.5 ps at SS and +10.4 ps at FF, but the pending row cmp_chain-eco:slack has nothing left under it and fails
clocks        slew 50.9 ps at TT (limit 60) and port skew 27.4 ps pass, but the pending row cmp_chain-eco:clocks has nothing left under it and fails
record        no row in runs/signoff.csv for the revision (open)
============  ==============================================================================================

What remains
------------

The revision is not signed off. Its two failing items are pending rows that must go (cmp_chain-eco:slack and cmp_chain-eco:clocks), and its record needs a whole run with --record. The pending rows and runs/signoff.csv were left as they are, so the verdict on run 3 is not yet SIGNOFF PASS.

Setup at SS has 1.9 ps of margin. The worst paths are the read queues' valid_q updates of lanes 2 and 3, because each read_granted OR5x1 now drives two grant buffers. They read +9.9 and +11.1 ps with one buffer (run 1) and +1.9 and +2.4 ps with two.

The twelve refusal count flops stand 8 to 35 um from where the placer put them, because the compact leaves near the arbiter are taken by the order registers. Their paths have 20.6 ps of slack. The leaf rule uses slew at SS before the ECO as a stand-in for the shape of the leaf, and the slew after the new route is read only at the end of the run.

The patch netlist was compared with the rule of the interface by random simulation only. Scan shift through the chain that took the 22 new flops was not simulated, and flat timing at the top was not run on the revision.
