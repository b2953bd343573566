ECO 1 with a registered starved flag
====================================

The two earlier routed runs of ECO 1 missed setup at SS by 183.7 ps with the ahead term combinational and by 198.6 ps with it registered. In the first the bank order waited for a decode of the counts. In the second the next-count logic waited for read_granted through three or four gates, and the 64 offer taps had made read_granted about 100 ps later. This attempt changes where the patch reads its inputs and how deep its logic is after them. The behaviour of Interface, "ECO revision" is unchanged.

Change
------

The arbiter keeps its 3-bit refused_q for each lane and adds starved_q, which is loaded with the next count reaching 7 and feeds only the port order. Each read queue gains an output, offering, which is the OR of its eligible entries, so the arbiter no longer decodes the 64 requests.

=============  ====================================================================================
register       next state, in a cycle without reset
=============  ====================================================================================
refused_q[l]   0 if lane l is granted, else the count plus 1 if the lane offers and the count is below 7
starved_q[l]   0 if lane l is granted, else whether that count is 7
=============  ====================================================================================

In the patch each of these bits is a NOR3 of read_granted for the lane's two ports and one early term, so a grant reaches the register through one gate. The offers are read from the queues' valid_q and blocked_q through their scan and hold branches, where those have 100 ps of slack, and through an AOI22 beside each queue. The order of lane l is a gate or two from funded_q[l] and starved_q, and those gates stand beside funded_q[l], where the order net began. funded_q keeps its own input, and its credit logic moves onto the register's output pin as before.

The patch synthesizes to 110 cells, 16 of them flops. A random comparison of the patch netlist with the arbiter's RTL equations, 6,000,000 cycles from three seeds with a starved lane in about 30% of them, found no difference. It was a one-off and is not kept. The revision's design, bench, coverage, mutants and faults checks passed on the final RTL (base_arbiter still fails the starve run).

Routed runs
-----------

All three runs were made on the chain partition of fc1a778 (6_final.odb of 07:23, setup +6.7 ps and hold +10.0 ps as the ECO script reads it) at 4 threads. Each run changed one set of things after reading the paths of the one before.

Run 1 read the offers and grants as above. scripts/eco_limits.py failed it: each new flop's chain ended nowhere, because the chain check follows the first repeater on a register's output, and on funded_q that was now the new inverter for the inverted credit sinks instead of the hold buffer in front of the next scan input. Setup failed on the order, where starved_q drove its lane's count logic as well as the order gates (13 fF, 117 ps from the clock), and on the scan enable of the bank clock gates, which had taken new flops.

Run 2 connected the hold buffer last, gave the counts their own decode of refused_q, placed the order gates beside funded_q and kept new flops off the clock gates' enable nets. The order improved, but two loads on shared nets then set the worst paths. The grant copies behind the read queues' buffers carried a long wire to the patch (place3722 at 30.4 fF), which slowed the queues' own valid_q paths, and clknet_leaf_74_clk_regs, which took four new flops, was routed again from 29.3 to 41.5 fF, so the registers on it launched 30 ps later.

Run 3 read each grant through a BUFx4 of its own beside the OR gate that drives read_granted, and allowed two new flops on a leaf of at most 22 sinks, moving a flop beside its leaf where needed. Both groups of paths recovered.

::

    eco: base setup 6.7 ps, hold 10.0 ps (build/cmp_chain/5_4_eco.spef)
    eco: 12 tap inverters
    eco: 8 grant buffers
    eco: 134 cells added
    eco: 16 flops stitched between u_arbiter/credit_q\[3\]_reg and u_arbiter/after_last_q\[23\]_reg, clock 2.2 ps later at the run's start and 4.2 ps at its end
    eco: setup -31.8 ps, hold 3.7 ps
    eco limits: PASS

==============================================  ===============  ===============  ===============
routed ECO on fc1a778                            run 1            run 2            run 3
==============================================  ===============  ===============  ===============
cells added (limit 150), removed, moved          130, 1, 0        126, 1, 0        134, 1, 0
scripts/eco_limits.py                            fail, chains     pass             pass
setup at SS, as the ECO script reads it          -26.6 ps         -42.5 ps         -31.8 ps
hold at FF, as the ECO script reads it           -1.4 ps          -2.5 ps          +3.7 ps
failing endpoints, database read again           54               47               37
worst through the order gates                    -26.6 ps         -14.3 ps         -25.3 ps
worst through the grant copies                   not grouped      -42.5 ps         -6.4 ps
worst from leaf 74 (busy_q to blocked_q)         -6.8 ps          -24.6 ps         -0.3 ps
scan_en to a bank clock gate's SE                -38.8 ps         above -18 ps     -47.7 ps
run time, peak memory                            25 min, 10.7 GB  26 min, 10.8 GB  25 min, 10.7 GB
==============================================  ===============  ===============  ===============

The failing endpoints were counted, and their paths grouped, in a session that read the written database and SPEF again. That session reads the scan enable paths about 16 ps worse than the ECO script's own session (-47.7 ps against -31.8 ps at g_bank[5].u_bank/u_gate.u_icg/SE), and the cause was not found.

What remains
------------

Two groups of paths fail in run 3. The order of lanes 0 and 1 waits for starved_q[3], which drives gates of three lanes about 15 um apart (13.8 fF, 117 ps from the clock), and then a NAND3 or NAND2 before the order gate, so ahead0 leaves at 510 ps against about 380 ps for funded_q[0] in the base. Registering each lane's first term and a copy of the no-lane-starved term beside its order gate would make the order one OA21 from flops. That moves a second gate after the grants, which the starved_q inputs have 59 to 92 ps of slack to take. That has not been tried.

The bank clock gates' SE fails in the flow's own timing although no new flop is on their enable nets. The new flops load other nets of the same scan_en tree, whose upstream buffers (place6109, place6108) also feed the clock gates. Sign-off holds scan_en at 0 in the functional mode and does not time these paths, but the enable nets should still be chosen by the setup slack at their drivers rather than by their sinks.

Sign-off
--------

The revision's sign-off on run 3 (signoff/cmp_chain-eco.toml, 4 jobs, about 11 min) gave SIGNOFF FAIL. Equivalence, RTL comparison, the bench, gate-level simulation, coverage, mutants, faults, frozen (with the new except list), LVS, DRC, routing, electrical, IR and the goals passed.

============  ===============================================================================================
check         result
============  ===============================================================================================
slack         setup -25.3 ps at SS on 34 of 5,912 endpoints, u_arbiter/starved_q[3]_reg/QN to g_bank[7].u_bank/ram_addr_q[1]_reg/D; hold +3.4 ps (open, under a pending row whose text still describes the earlier attempts)
clocks        slew 93.5 ps at TT (limit 60) on 19 pins of clknet_leaf_25_clk_regs, which took starved_q[1] and starved_q[2] and was routed again
record        no row in runs/signoff.csv for the revision (open)
============  ===============================================================================================

Run 3 was not routed again with the enable nets chosen by slack, a limit on the slew of a leaf that takes a new flop, or the order terms registered beside their gates.
