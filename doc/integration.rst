Integration
===========

Skiathos-CMP is delivered to chip integration as one hard block, cmp_top, of 541.51 x 271.62 um. The block holds the parser, estimator, dispatcher and merge with their two SRAMs, four cmp_lane partitions and one cmp_chain partition, all routed and streamed into one layout. It routes on M1 to M7 and takes its supply on M7. It has one functional clock (core_clk, 1.066 GHz), a scan clock, one asynchronous reset, two 128-bit AXI4-Stream ports on its south edge and 48 scan chains. Two revisions are delivered, base and ECO, with the same outline, pins and set of views.

The figures in this manual come from the runs below, named by the commit at which each ran, and from the databases of that build. Every level of both revisions gave SIGNOFF PASS; the top was built with the flow of 9bbdd84 on the partitions' final views.

=============  =========  ====================================================================
level          run        verdict
=============  =========  ====================================================================
cmp_lane       7f970f5    SIGNOFF PASS, 29 checks (setup +8.6 ps, hold +10.4 ps)
cmp_chain      f9cfc2e    SIGNOFF PASS, 29 checks (setup +6.7 ps, hold +10.4 ps)
cmp_chain ECO  c3b23f3    SIGNOFF PASS, 30 checks (setup +1.9 ps, hold +10.4 ps)
cmp_top        5d4c37d    SIGNOFF PASS, 29 checks (setup +31.5 ps, hold +8.9 ps, port skew 40.3 ps)
cmp_top ECO    29ffbdf    SIGNOFF PASS, 30 checks (setup +30.7 ps, hold +8.5 ps, 67 cells added, none moved)
=============  =========  ====================================================================

Placement
---------

The block is a rectangle of 541.51 x 271.62 um (0.147 mm2). Its long south edge abuts the controller's data-path fabric, and it must be placed R0, because the stream pins follow the fabric's bit order from west to east and a mirrored placement reverses it. The core area lies 1.08 um inside the die edge on every side.

The block uses every routing layer from M1 to M7. Its LEF abstract is written with the occupied layers blocked over the whole outline, so the chip routes over the block on M8 and M9 only. The pins sit on the die edge and reach 0.192 um into it.

Pins
----

=====  =====  ===============================  ==================================================
edge   layer  position (um from the die's      pins, in order
              south-west corner)
=====  =====  ===============================  ==================================================
south  M5     x = 181.50 to 269.77             s_axis_tdata[0] to [127], s_axis_tlast, s_axis_tready, s_axis_tuser[0] to [16], s_axis_tvalid (148 pins, 0.60 um pitch)
south  M5     x = 271.79 to 360.01             m_axis_tdata[0] to [127], m_axis_tkeep[0] to [15], m_axis_tlast, m_axis_tready, m_axis_tuser[0] to [17], m_axis_tvalid (165 pins, 0.54 um pitch)
north  M7     x = 180.50, 198.61, 216.66       rst_n, scan_en, scan_mode
north  M7     x = 225.68 to 288.85             scan_in[32] to [47], with core_clk (x = 269.78) and scan_clk (x = 271.76) between scan_in[42] and scan_in[43]
north  M7     x = 297.87 to 361.04             scan_out[32] to [47]
west   M6     y = 63.25 to 102.61              scan_in[0] to [7], then scan_out[0] to [7] (u_lane0)
west   M6     y = 192.85 to 232.21             scan_in[8] to [15], then scan_out[8] to [15] (u_lane1)
east   M6     y = 63.25 to 102.61              scan_in[16] to [23], then scan_out[16] to [23] (u_lane2)
east   M6     y = 192.85 to 232.21             scan_in[24] to [31], then scan_out[24] to [31] (u_lane3)
=====  =====  ===============================  ==================================================

The positions are the pin centres in the placed top of the build of f9cfc2e. The stream pins are 0.024 um wide on M5, and the other signal pins 0.032 um wide on M6 and M7. On the west and east edges the pins stand two to a gap between the block's M6 supply straps, beside each lane's own scan pins. The plan gives the rules behind this order in its sections Floorplan and Pins, and the stream order is the fabric's bit order recorded at RTL freeze.

The supply pins VDD and VSS are the block's M7 straps, 53 of each, 0.544 um wide and running 269.48 um of the die's height. The chip's grid must land on them from M8.

Clocks
------

==========  ==========  ======================  =============================================================
clock       period      uncertainty (setup,     use
                        hold)
==========  ==========  ======================  =============================================================
core_clk    938 ps      28 ps, 8 ps             every register in functional mode (scan_mode = 0)
scan_clk    10 ns       28 ps, 8 ps             every register in shift (scan_mode = 1), asynchronous to core_clk
==========  ==========  ======================  =============================================================

Both clocks enter at the middle of the north edge, where a mux selected by scan_mode drives one tree to the top's registers and a branch of repeaters to the partitions' clock pins. The timing adds 5% of on-chip variation to cells and wires, and 10% to the SRAMs, whose views are typical only.

The top's tree is balanced to the registers' mean insertion inside the partitions, which their whole runs give as below: the registers' mean clock arrival after the edge at the partition's clock pin, as each run's clock check reports it.

======  ==================  ==================
corner  lane, mean (ps)     chain, mean (ps)
======  ==================  ==================
SS      494.8               273.4
TT      364.7               201.7
FF      293.6               162.6
======  ==================  ==================

The flat timing of the three levels' runs gives the registers' clock arrival after the edge at the core_clk pin. The top's own run gives its registers' mean as 871.4 ps at SS; the flat figure is 871.5 ps.

======  ========================  ===============  ============
corner  top's registers, mean     lanes, mean      chain, mean
        and range (ps)            (ps)             (ps)
======  ========================  ===============  ============
SS      871.5 (789.8 to 936.1)    882.3 to 888.8   889.5
FF      512.7 (466.8 to 556.0)    514.4 to 524.4   504.3
======  ========================  ===============  ============

The port constraints are set against the clock at the top's register nearest the mean arrival, not against the edge at the core_clk pin. The chip's clock tree must reach the block's core_clk pin that much ahead of the fabric's port registers for the budgets to hold as written.

Reset
-----

rst_n is asynchronous and active low. It clears or sets all eight stages of the reset synchronizer at once, and the last stage clears s_axis_tready and m_axis_tvalid through gates in the same cycle, so rst_n has combinational paths to those two outputs. Its release reaches the logic only through the first two stages on core_clk, so the chip needs no synchronizer of its own, but core_clk must run for the release to complete. A pulse of any length resets the block, with or without a core_clk edge while rst_n is low. The release sequence and the first cycle in which an input beat is taken (edge 72) are given in Interface, section Reset. There is one functional clock domain, so no part of the block is reset alone.

rst_n is constrained by a maximum delay of 938 ps from the pin to the synchronizer and the two output gates, and has no hold or removal check. In shift, rst_n must be held high, since an asserted reset clears the chains, and with scan_mode at 1 the synchronizer is bypassed.

Port budgets
------------

The constraints of each mode are the block's own SDC files. The stream inputs are s_axis_tdata, s_axis_tuser, s_axis_tlast, s_axis_tvalid and m_axis_tready, and the stream outputs are m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast, m_axis_tvalid and s_axis_tready. Every input is driven by a BUFx4_ASAP7_75t_R and every output loaded with 2 fF in both modes.

===========================  ======  ========  ==========  ==========
ports                        dir     mode      max (ps)    min (ps)
===========================  ======  ========  ==========  ==========
stream inputs                in      func      420         0
stream outputs               out     func      375         0
scan_in[47:0]                in      func      200         0
scan_out[47:0]               out     func      300         0
rst_n                        in      func      938         none
scan_mode, scan_en           in      func      held at 0
every input but the clocks   in      shift     2,000       0
every output                 out     shift     2,000       0
scan_mode, scan_en, rst_n    in      shift     held at 1
===========================  ======  ========  ==========  ==========

The figure for rst_n is a maximum delay from the pin (see Reset), and the others are input and output delays outside the block. The scan ports are constrained in func mode too, although the chains carry no data there. Each scan input drives a partition's scan pin or the first flop of one of the top's chains through a port buffer, and each scan output is driven from a chain's last flop. m_axis_tready is not registered, so it has paths to the load enables of the merge's output registers and to its queues. The top's worst setup path starts at m_axis_tready, with +5.0 ps at SS, +143.2 ps at TT and +214.6 ps at FF in the top's own run, and -6.4 ps at SS in flat timing, whose budgets count from the mean of every level's registers. The worst hold slack of the block is +10.7 ps at SS and +10.9 ps at FF.

Scan
----

Each of the 48 chains runs from scan_in[i] to scan_out[i]. Lane L's chains are on ports 8L to 8L + 7, the chain partition's on 32 to 39 and the top's own on 40 to 47. Within each level the flops are cut into strips from west to east, one for each chain, and each chain runs south to north in its strip. The lengths below are those of the scan shift simulation (scripts/scan_shift.py, Verilator) on the final netlists of the three levels' whole runs, which passed on all 48 chains. An inverting chain delivers the complement of the bit shifted in.

==============================  =========================  ======  =========
ports                           chain                      flops   inverting
==============================  =========================  ======  =========
8L + 3, 8L + 7 (L = 0 to 3)     lane L, chains 3 and 7     1,009   yes
other 8L to 8L + 7              lane L, other chains       1,008   no
32 to 39                        chain partition, 0 to 7    298     no
40, 42, 45                      top                        672     no
41, 43, 44, 46, 47              top                        673     yes
==============================  =========================  ======  =========

In the ECO revision the chain partition's chain 3 (port 35) holds the 22 new flops, 320 in all, and passes the same simulation.

The block holds 40,029 scan flops (4 x 8,066 + 2,384 + 5,381). A full load takes 1,009 shift cycles, 10.09 us at 100 MHz. Shift needs scan_mode = 1, scan_en = 1 and rst_n = 1. scan_en is also the test enable of every clock gate, so the gates are open throughout shift. Only shift is timed. A capture with scan_mode = 1 and scan_en = 0 is not a timed mode of the block, so its timing must be checked by the test flow that uses it.

Power
-----

The static IR-drop limit is 3% per rail. The drops of the levels add at any cell inside a partition, so the specification's limits share it out as 1.8% for the top and 1.2% for each partition. These shares use the whole 3%, and none is left for the chip's grid. The block's limits therefore hold only if the supply at its M7 pins stays at the nominal voltage, so the chip must either deliver that or take a share of its own out of the block's.

=========  ========  ================================  ==========  ===========
level      share     measured, VDD / VSS               power, TT   run
=========  ========  ================================  ==========  ===========
cmp_top    1.8%      0.50% / 0.94%                     509 mW      5d4c37d
cmp_lane   1.2%      0.77% / 0.68%                     107.7 mW    7f970f5
cmp_chain  1.2%      0.46% / 0.54%                     55.1 mW     f9cfc2e
=========  ========  ================================  ==========  ===========

The power is that of the bench's workload in func mode; the top's figure is the whole block's, with each partition's own run. It is an estimate, because the SRAMs' power is the fixed value that the specification gives for each macro, and glitch power is left out.

Views
-----

Each revision's views are collected by scripts/handoff.sh (``make handoff`` writes both revisions into build/handoff/base and build/handoff/eco). It copies them into one folder for each level and lists every file with its size in bytes and its SHA-256 in MANIFEST, one file a line. It stops without writing anything when a view is missing or empty, or older than its level's final database (or, at the top, than a partition's), because a view left from an earlier database would otherwise pass as the revision's.

====================  ===================================  =========================================================
file                  view                                 written by
====================  ===================================  =========================================================
LEVEL.gds             layout                               the stream of the final DEF, with the partitions' streams at the top
LEVEL.v               netlist                              the final stage, without fill cells
LEVEL.lef             abstract                             the abstract stage, in its slow session
LEVEL_CORNER.lib      timing view at slow, typical, fast   the abstract stage, one session for each corner
LEVEL_CORNER.spef     parasitics                           the abstract stage's extraction of the final database
LEVEL.MODE.sdc        constraints of func and shift        the repository's constraints
====================  ===================================  =========================================================

The top's netlist is flat and instantiates u_lane0 to u_lane3 and u_chain by their module names, whose netlists are the partitions' own files. The netlists hold the tap cells. ``make handoff`` was not run on this build.

The views have these limits:

- The SRAM macros (fakeregfile_128x64, fakeregfile_64x64 and fakeram_256x128) have typical views only, which serve every corner. Every timing figure through an SRAM, and every Liberty view of a level that holds one, is therefore an estimate at SS and FF. The SDC derates the SRAMs by 10% in place of 5% for this reason.
- The kit has no layout for these SRAM macros, so their cells are empty in every GDS. Chip DRC and LVS see them as empty cells.
- A level's Liberty view is a boundary model of its routed database with extracted wires, written at one corner in each session. Its inputs are characterized with no drive, because the next level drives them with its own cells. Timing at the chip that passes through a view, including the insertion delays of the partitions above, is an estimate.
- The kit's extraction rules have one corner, so the three SPEF files of a level hold the same parasitics and differ only in their header. They are delivered for each corner so that a corner's files come as a set. Each SPEF names its hierarchy divider in its header, and the timer must be set to that divider before it reads the file, as the sign-off does.
- The SDC files source the sign-off's clock-arrival procedures (/opt/signoff/sdc.tcl) to find the reference register. A timer without them cannot read the files as they stand.

Revisions
---------

The ECO revision takes two functional changes after the netlist freeze. Each is a script on the frozen routed database, with outline and pins unchanged and its new flops on existing clock leaves and scan chains. Its databases are build/eco/cmp_chain and build/eco/cmp_top, and its lane is the base revision's database.

=========  ===============================================  =============================================================
level      base                                             ECO
=========  ===============================================  =============================================================
cmp_lane   as built                                         the same database as the base revision
cmp_chain  bank arbitration by budget credit and round      ECO 1: a lane refused for 7 consecutive cycles wins every
           robin                                            bank until it is served, the lowest-numbered first (a 3-bit
                                                            count per lane)
cmp_top    tdata[79:72] of a configuration packet is        ECO 2: tdata[79:72] sets a minimum hash-hit count, and a
           reserved and ignored                             block whose count is below it bypasses even when its
                                                            histogram predicts a gain
pins       as listed above                                  unchanged
=========  ===============================================  =============================================================

ECO 1 changes only the order in which chain reads are granted, which Interface leaves free, so every block's output is unchanged and only the output timing differs. It adds 146 cells to the chain partition and moves none. Under ECO 2 no count lies below 0, so a configuration packet with tdata[79:72] = 0 gives the same decisions in both revisions, and firmware should write 0 there until it relies on the ECO revision. The new flops lengthen the chains that they join, so the chain lengths of the ECO revision must be read from its own netlists. ECO 2 adds 67 cells to the top and moves none: the 8 flops of min_hits and its logic, and 6 delay cells on the scan links of the new flops that cross two clock leaves. In the ECO revision the top's chain 41 (port 41) holds the 8 new flops, 681 in all, and passes the scan shift.
