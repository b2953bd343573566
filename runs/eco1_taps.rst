ECO 1 taps on the crossbar
==========================

The first routed run of ECO 1 on the chain partition of bcd30a0 missed setup at SS by 143.8 ps on 212 endpoints, where the base had +7.2 ps. Its worst path holds no new cell. The patch's 64 request and 64 grant inputs had been joined to bank_read_offer and read_grant at their drivers, and those nets lie on the crossbar's critical paths:

::

    u_lane2_rd0/blocked_q[3]_reg -> bank_read_offer[44] -> read_grant[45] (NOR3x1 at 14.6 fF)
        -> g_bank[5].u_bank/ram_addr_q[2]_reg/D    slack -143.8 ps

Fix
---

eco/1_chain_arbiter/eco.tcl now reads the base's constraints and its last extracted wires before any edit. Each request and grant is then read from the copy in its repeater tree (same polarity) that arrives earliest while keeping 15 ps of setup slack after 0.5 ps for each um of new wire to the arbiter. A signal with no such copy takes a BUFx4 of its own beside its driver, the tightest first, up to the 27 cells left under the limit of 150. A tap buffer's output net is named apart from the buffer, because SPEF read a net named like its buffer as that buffer's pins (1001 STA-1652 warnings).

Results
-------

Both routed runs were made on the same copy of the bcd30a0 base at 4 threads, with the script's final extraction. The patch itself was not changed.

==============================================  =================  =================
routed ECO                                      driver nets        timed copies
==============================================  =================  =================
cells added (limit 150), instances moved        123, 0             150, 0
setup at SS, worst                              -143.8 ps          -118.1 ps
setup TNS                                       -12,134 ps         -8,662 ps
failing endpoints                               212                198
of these, with no patch cell on the path        52 (-143.8 ps)     17 (-18.9 ps)
hold at FF                                      +4.9 ps            +3.2 ps
read_grant[45], pin and wire                    16.5 fF            0.9 fF
detailed route, peak memory                     46 min, 10.5 GB    41 min, 10.9 GB
==============================================  =================  =================

scripts/eco_limits.py passes on the new run (150 of 150 cells, 0 of 28,313 instances moved, outline and 921 pins unchanged, 12 new flops on existing leaves and chains). The run with the renamed tap nets was not routed again; its placement made the same 128 choices.

What remains
------------

181 of the 198 failing endpoints run through the patch's own ahead logic: the bank order at every bank now comes from refused_q and funded_q through four gates (OR3, NAND2, OAI21, NAND2) instead of straight from funded_q, which is about 170 ps later, against 15 to 60 ps of slack in the base. No choice of taps mends this. It needs the ahead term registered, which changes the patch's RTL, and the revision's behaviour in Interface, "ECO revision", must hold. That has not been tried. The ECO also has no cell left under its limit. The other 17 endpoints pass through read_grant[37], whose INVx1 driver was tapped directly because the wire allowance is the same for every driver strength.

The revision's bench runs fail on the base RTL, as a fault in the revision's sign-off configuration now shows (base_arbiter: the arbiter's RTL change reversed, caught by the starve run at cycle 260, "port 1: rd_credit 1, expected 0"; faults 2 of 2 in a run with --only faults).
