Gated branches after the SRAMs
==============================

The chain partition's sign-off run at 0a86793 missed setup by 36.5 ps on the reply path and left 76.3 ps of port skew. Both came from its banks' gated registers, which were clocked 45 to 85 ps after the free registers. Each bank's clock gate drives its SRAM, and the SRAM's clock pin (25 fF) hung straight on the gate's output slowed the whole gated branch. The gates had been balanced before the SRAMs were attached, so the balancing step never saw that load.

A second fault showed in the same tree. The tree builder puts its buffers at the points of its own tree. Where such a point falls in an SRAM, legalization takes the buffer down the channel beside it. One leaf buffer of bank 0 ended 89 um from its 14 registers, whose clock then slewed at 122 ps at SS.

Probes
------

Each probe built the chain partition's tree on the same placed database (``make BLOCK=cmp_chain place`` at d098b76), with scratch copies of the tree stage that are not committed, and read the clock arrival at every register at SS with placement parasitics, before any repair.

===========================================================  ==================  ==================  ==============  ===================
tree                                                         free registers      banks' registers    all registers   SRAM lead at SS
===========================================================  ==================  ==================  ==============  ===================
d098b76 flow: gates balanced, then SRAMs on the gates        292 to 304 (means)  340 to 369 (means)  282 to 381 ps   57 to 84 ps
SRAMs only through a buffer of their own                     292 to 304          296 to 316          282 to 328 ps   -8 to 26 ps
SRAMs first, then late gates moved up the tree               292 to 304          306 to 338          282 to 350 ps   57 to 84 ps
as above, balanced after legalization                        292 to 304          293 to 314          282 to 316 ps   57 to 84 ps
as above, leaf buffers put back to their loads (42e0d16)     292 to 304          292 to 313          282 to 321 ps   57 to 91 ps
===========================================================  ==================  ==================  ==============  ===================

An SRAM behind a buffer of its own lost its lead, and its hold would then need about two hold buffers on each of its 266 inputs, so the SRAMs stay on the gates' outputs.

Fix
---

The tree stage now attaches the SRAM clocks first, legalizes, puts every leaf clock buffer that lies more than 15 um from the middle of its loads back there, legalizes again, and only then balances the gated branches. A gate whose registers are late by more than 8 ps is moved one buffer up the tree, onto the net that feeds its driver, when that gains no more than twice its lateness. A gate that is early still gets a string of BUFx2 cells (flow/lib/timing.tcl, relocate_clock_leaves and balance_clock_gates).

In the chain partition's tree stage at 42e0d16, 5 leaf buffers moved back and 23 gates moved up, and the gated branches' means lay within -4.4 and +16.7 ps of the free registers' mean of 296.3 ps. Setup after the stage's repairs read +12.5 ps and hold +0.1 ps at placement parasitics, with 874 hold buffers (843 at d098b76).

The lane's route in this session was built on the tree of 9d18e4e, before this fix.
