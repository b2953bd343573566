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

scripts/flat_timing.tcl printed the worst slacks and left sta's exit status at 0, so the Makefile's signoff target passed a flat run with hold at -10.3 ps. The script now fails on a negative worst setup or hold slack, and on a mode without a constrained path, and the Makefile runs all four modes and corners before it stops. It was seen to fail on the top's routed database before its ECO stage (its netlist and extracted wires in place of a sign-off run's), with the partitions' final runs:

::

    FLAT clock top: 5391 registers, mean 506.6 ps, 470.8 to 546.2 ps
    FLAT clock u_lane0: 8077 registers, mean 525.9 ps, 499.0 to 560.0 ps
    FLAT func fast setup 170.8 ps hold -9.2 ps tns 0.0 ps
    FLAT FAIL: func fast: worst setup slack 170.8 ps, worst hold slack -9.2 ps

The worst hold path there is a scan path inside merge queue 0 (entries[4][28] to entries[0][32] SI), which the ECO stage's hold repair takes.

Layout
------

Every level was built again from a clean build folder with the mended RTL. The chain partition repeated the build of fc1a778 figure for figure (ECO stage +6.7 ps and +10.0 ps) and its whole run gave SIGNOFF PASS. The lane's first whole run failed one item:

::

    fail port_skew/func/SS/core_clk: 0.052736 ns (at most 0.0469), u_reset_tree/release_q_reg/CLK at 0.551, mean 0.4983; 1 of 553 port registers over

The lane now has a stage after its ECO rounds (flow/cmp_lane/port_skew.tcl) that moves a port register more than 35 ps from the registers' mean onto a leaf under the same clock gate within 40 um, routes both leaves again and repairs hold on the new wires:

::

    skew: u_reset_tree/release_q_reg/CLK at +52.7 ps moved from clknet_leaf_68_clk_regs to clknet_leaf_62_clk_regs, whose registers stand 18.3 ps from the mean
    skew: after the moves, setup -3.2 ps, hold -11.9 ps
    skew: setup -3.2 ps, hold 10.0 ps

The setup figure of the flow's own timing is on scan_en to clock-gate enables, which the sign-off holds at 0 in func mode. The lane's second whole run gave SIGNOFF PASS (setup +8.6 ps, hold +10.4 ps, port skew 44.1 ps at SS).

=====================================  ==============  ==============
lane, whole run                        before stage    after stage
=====================================  ==============  ==============
verdict                                FAIL (clocks)   PASS
port skew at SS                        52.7 ps         44.1 ps
setup, hold                            +8.8, +9.5 ps   +8.6, +10.4 ps
=====================================  ==============  ==============

The top's global route read -5.6 ps and -28.3 ps with no overflow and 529,401 um of wire. Its detailed route, with the layer range at M7, ended after 64 iterations with the same kind of violations as the rebuild of cd386cf, all at u_lane0's east edge (x = 207.864 um):

::

    violation type: Metal Spacing  srcs: inst:u_lane0 net:clknet_leaf_210_clk_register_root_net_regs  on Layer M4
    violation type: Metal Spacing  srcs: inst:u_lane0 net:u_merge/g_queue\[1\].u_fifo/stream_net_1995762  on Layer M4
    violation type: Short  srcs: inst:u_lane0 net:u_merge/g_queue\[1\].u_fifo/stream_net_1925755  on Layer M6

The three nets ran on the first M3 and M5 tracks outside the lane's edge (x = 207.948 um), and their M4 and M6 jogs came within spacing of the lane's blocked layers. The two stream nets run from buffers beside lane1's south pins to wire buffers in the channel between u_lane0 and u_chain, at y = 99 and 104 um, where the lane's chain ports cross that channel. The ECO stage now takes up the nets that the route stage left in violation. With 0.16-um blockages on M3 and M5 beside every partition's east and west edges, the clock net routed clean and the two stream nets dropped from M7 just inside the lane's edge instead, their M6 landing on the lane's blocked M6 (207.605 to 207.864 um at y = 95.7 um). M7 is now blocked over the outer 0.5 um of those edges as well during the ECO's routes.

The top's floorplan, placement, tree and route stages of this build read the lane's views from before the port-skew stage; its ECO stage reads the final ones.

With the blockages on M3 and M5 beside the partitions' edges and M7 over their outer 0.5 um, the ECO's first round routed the three nets again and ended with no violation; the second round too:

::

    eco: 3 nets in violation in build/cmp_top/5_route_drc.rpt
    eco: 30 keep-outs beside the partitions
    eco after the ECO: setup 8.5 ps, hold 5.9 ps
    eco after the ECO: setup 16.1 ps, hold 9.9 ps

The top's whole run at 66888e2 (14 jobs, 39 minutes with DRC) gave SIGNOFF FAIL with 26 checks passed, DRC on all 308 windows, LVS, IR, electrical, equivalence, the RTL comparison, gate-level simulation, crossings, mutants, levels and goals among them; slack and routing failed only on their pending rows, which no longer had a miss under them and were removed. Clocks failed on one register:

::

    fail port_skew/func/SS/core_clk: 0.055735 ns (at most 0.0469), u_estimator/e2_next_count[6]_reg/CLK at 0.9238, mean 0.8681; 1 of 387 port registers over

The top's ECO stage delays early leaves only; this register is late, as the lane's release_q was, and the top has no stage that moves it.

Flat timing on the three runs:

::

    FLAT func slow setup -6.4 ps hold 9.7 ps tns -9.5 ps
    FLAT func fast setup 170.8 ps hold 10.3 ps tns 0.0 ps
    FLAT shift slow setup 7466.6 ps hold 10.7 ps tns 0.0 ps
    FLAT shift fast setup 7655.3 ps hold 10.4 ps tns 0.0 ps

=====================================  ===================  ===================
flat timing                            af26673 (old RTL)    66888e2
=====================================  ===================  ===================
func SS setup, hold                    +5.1, -2.7 ps        -6.4, +9.7 ps
func FF setup, hold                    +135.7, -10.3 ps     +170.8, +10.3 ps
shift SS hold, FF hold                 +5.2, -1.7 ps        +10.7, +10.4 ps
=====================================  ===================  ===================

The hold misses from the lanes' outputs into the merge queues are gone with the extra early derate of the top's hold repairs. The setup miss is m_axis_tready to u_merge/error_read_ptr, where the top's own run reads +5.0 ps: the flat run counts the port budgets from the mean of every level's registers (top 868.1 ps, lanes 870.4 to 888.4 ps, chain 893.0 ps at SS), later than the top's own mean.

