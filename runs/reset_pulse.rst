Short reset pulses and the merge credit loop
============================================

Two faults of the design were found by simulation from the top's ports, and one of the flat timing script.

Reset pulses
------------

A pulse of rst_n that meets no rising edge of core_clk, and a release while core_clk is stopped, cleared both synchronizer stages at once, but the synchronized reset was then sampled low at edges 1 and 2 only. The registered reset tree took that to the top's units and the chain partition at edges 3 and 4, and to the lanes' units at edges 5 and 6, so no edge found every level in reset. At edge 4 a lane still sent output beats, chain reads and credit pulses into a merge and a chain partition that had been reset. The port gates also followed the synchronizer and opened after edge 2, while tready_q and m_valid_q were reset only at edge 3.

cmp_reset_sync now has eight stages, all cleared or set by rst_n. rst_sync_n comes from stage 4, so the reset is held over edges 1 to 4 after every release. The tree adds two edges for the top (edges 3 to 6) and four for the lanes (edges 5 to 8), so every register of every level is reset at edges 5 and 6, and the release then runs as after any long reset. ports_open comes from stage 8 and gates s_axis_tready and m_axis_tvalid until the lanes leave reset. Stages 3 to 8 hold their reset value at the edge where rst_n rises, because each takes the reset value of the stage before it, so only stage 1 can go metastable. The first input transfer moved from edge 70 to edge 72.

Merge credits
-------------

A lane started with 4 merge credits, and a credit came back six edges after it was spent: the lane's port register, the merge queue's push, its pop with the credit pulse, the lane's credit register and its count. A lone bypass block therefore left in groups of four beats with two idle cycles between them. The lane now starts with 6 credits and each merge queue holds 6 beats, with one-hot pointers so that the head is an AND-OR of the entries.

Bench
-----

The bench holds at most twelve runs, so the new cases went into the runs as follows. The first run, once its case has drained, takes a short pulse and must repeat the case edge for edge with the first beat at the release figure. The hazard run carries the back-pressure case after a short pulse. The new run pulses starts from a power-up with core_clk stopped and takes four resets: a short pulse with every lane buffer full of bypass blocks and a raw beat waiting at a stalled sink, the same at depth 4, a short pulse when idle, and a pulse while core_clk is stopped during a bypass read-out. It then checks that a lone bypass block leaves in as many cycles as it has beats. Every reset now closes the output until new input has been taken.

The new bench, run by Verilator on the RTL of 1969747 with +first_edge=70 (the release figure of that RTL), and on the mended RTL of f9cfc2e:

::

    1969747 first:   ERROR cycle 6690: first input transfer at edge 3 after rst_n rose, expected at edge 70
    1969747 pulses:  ERROR cycle 2436: m_axis_tvalid is 1 with tag 0x8001 and no input transfer since the last reset
    1969747 pulses:  ERROR cycle 5070: unexpected beat with tag 0x8205: 1040affff6f206e6f2074612065687420664f42f0
    1969747 span:    tag 0x8101: 256 beats over 382 cycles from its first beat to its last
    f9cfc2e pulses:  tag 0x8101: 256 beats over 256 cycles from its first beat to its last
    f9cfc2e:         BENCH PASS in all twelve runs, both revisions

=====================================================  ==============  ==============
figure                                                 1969747         f9cfc2e
=====================================================  ==============  ==============
first input transfer after a normal reset              edge 70         edge 72
first input transfer after a short pulse, idle         edge 3          edge 72
lone bypass block, first to last output beat           382 cycles      256 cycles
workload bench, bytes a cycle                          6.317           6.43
cycle model workload at W = 8, bytes a cycle           6.983           6.948
top synthesized, cells and area                        21,857, 3,198   24,329, 3,890
one merge queue synthesized, cells and area            3,374, 421      3,983, 592
=====================================================  ==============  ==============

The hazard run passes on 1969747 too, although its pulse also comes when the design is idle; why its first beat was not taken early there was not traced. The four-state check (scripts/fourstate.sh) passes on the new RTL, as do coverage and the design check at the top.

Flat timing
-----------

scripts/flat_timing.tcl printed the worst slacks and left sta's exit status at 0, so the Makefile's signoff target passed a flat run with hold at -10.3 ps. The script now fails on a negative worst setup or hold slack, and on a mode without a constrained path.
