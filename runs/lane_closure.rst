Lane closure
============

The lane rebuilt at 696bcc4 on its frozen outline ended its whole run at -115.4 ps of setup on 45 endpoints. This record reads where its slack went between placement and the extracted route, what its worst paths and its clock are made of, and what the next rebuild changes. The readings were made on that build's databases (build/cmp_lane/5_1_grt.odb, 5_2_route.odb with 5_2_route.spef, 6_final.odb with the abstract's SPEF), one corner a session, with the libraries, constraints and parasitics loaded as the ECO stage loads them.

Slack by stage
--------------

==========================================  ===============  ======================
stage                                       WNS (ps)         log line
==========================================  ===============  ======================
placement, after repair                     +22.7            3_place.log:550
tree, before and after its repair           -181.2 / +5.0    4_cts.log:4638, 4685
global route, before its repair             -57.5            5_route.log:62
global route, end of repair (margin 25)     +25.0            5_route.log:100
global route again after the repair         -7.4             5_route.log:1132
detailed route, extracted                   -72.9            5_eco.log:1
ECO round 1 (every net routed again)        -193.9           5_eco.log:4378
ECO round 2                                 -115.4           5_eco2.log:766
==========================================  ===============  ======================

The global route after the repair already lost 32 ps, and extraction lost 65 ps more on the same netlist (TNS -15.6 ps estimated against -2,034 ps extracted). The ECO stage's loss is the full reroute of runs record "Incremental route after an ECO".

Estimate against extraction
---------------------------

The 50 worst extracted endpoints were timed again on the global-route estimate (estimate_parasitics -global_routing on 5_1_grt.odb), through the same pins; one path, to scan_out[7], could not be retimed. Over the other 49 the mean slack was +22.1 ps estimated and -30.0 ps extracted.

======================  ==========  ==========  ==========
mean over 49 paths      extracted   estimated   difference
======================  ==========  ==========  ==========
launch clock (ps)       559.0       534.1       +24.9
capture clock (ps)      460.7       440.6       +20.1
cell delay (ps)         627.9       608.1       +19.8
wire delay (ps)         105.5       82.8        +22.7
======================  ==========  ==========  ==========

Layer values were fitted by least squares over all 60,195 signal nets of the detailed route, with the extracted resistance against drawn length by layer and via count (r2 = 1.000) and the extracted capacitance against drawn length by layer (r2 = 0.99).

=====  ===============  ==============  ================  ===============
layer  platform R       fitted R        platform C        fitted C
       (ohm/um)         (ohm/um)        (fF/um)           (fF/um)
=====  ===============  ==============  ================  ===============
M2     46.2             29.7            0.1845            0.1902
M3     36.3             31.3            0.1540            0.1736
M4     20.3             18.0            0.1894            0.2264
M5     19.3             19.0            0.1716            0.1831
M6     11.9             11.9            0.1761            0.2107
=====  ===============  ==============  ================  ===============

The platform's capacitance is 7 to 20% low on M3 to M6, which slows cells and the clock alike. The resistance per um is right or pessimistic, but on a few long nets of 20 to 90 loads the detailed route has 16 to 66% more resistance from the driver to the far loads than the global route's tree, mostly in vias (46% of the extracted resistance on the path nets). u_walk/net5486 (30 loads, 243 um) reads 100 ps extracted against 67 ps estimated.

With the fitted values the global-route reading of the same database falls from -7.4 to -28.6 ps (TNS -716.6 ps), and cell delay and clock arrival match the extraction within 2 ps. The wire delay of the long nets still reads 79.1 against 105.5 ps. Two uniform sets that closed that gap (regressed on guide lengths, or with all resistance scaled by 1.33) read -52.3 and -55.8 ps but took TNS to about -3,480 ps, well beyond the extraction, and the scaled set broke hold (-6.8 ps). The fitted set is therefore used at every stage of the lane, and the route stage's setup repair keeps 55 ps of margin (25 plus the 30 ps still left between estimate and extraction on the 49 paths). Neither setting was tried on the placement or tree stage before the rebuild.

Worst paths
-----------

On the extracted route the worst endpoints are u_walk/live[18] to head_cand and floor_pos (-72.9 to -41.5 ps), a walk-table register that drives a 30-load net across the table. The path named by the sign-off, g_compare[1].u_compare/lookup_select to the history banks' raddr, reads -47.8 ps here and -115.4 ps after the ECO stage.

==========================  ===============================================
lookup_select[8] to         at 5_2_route, SS
g_bank[0] raddr_in[3]
==========================  ===============================================
cells after the register    12 (9 logic, 3 placement buffers)
clock to output             97.0 ps
logic                       432.3 ps
buffers                     167.3 ps
wire                        111.5 ps, 74.0 ps of it on the last hop
route of the path           234.5 um: north 30 um to the walk table's lookup, south 55 um to the bank mux, west 86 um to bank 0
launch clock                559.8 ps (late), walk gate branch
capture clock               443.7 ps (early), bank 0 through its SRAM tap
skew less CRPR              100.0 ps
SRAM address setup          50 ps, flat in the view; the SRAMs' 10% derate applies to their delays, not to this check
==========================  ===============================================

The logic alone (529 ps with the clock to output) fits the cycle. The wire of the round trip through the walk table and the skew between the late walk-gated branch and the early SRAM clock make it fail, and at zero skew the path would pass by about 52 ps. Hold on the same pins at FF is only +5.1 ps, so the SRAMs' lead cannot simply be cut. No RTL change was made for the rebuild. If the path still fails after it, the change that costs no cycle is to carry each bank's candidate row beside bank_select_q, formed in the issue cycle and selected by the pick as issue_select is, so that stage A no longer reads the walk table for the row. Registering the bank address beside the banks would cost a cycle on every history read, and the cycle model was not run for it.

Clock
-----

The lane's registers are clocked 506 ps after its clk pin at SS and 294 ps at FF (mean midway between early and late, 8,066 registers), and its SRAMs 33 ps and 20 ps ahead of them against a planned lead of 50 ps. The plan's section Clock insertion gives the breakdown and the budgets. 30% of the insertion is the tree builder's delay buffers: it pads the register side of every net that drives clock gates and registers to the depth of the gated side, and the deepest branch, the walk entries under two gate levels, is 14 cells deep. The worst register, u_head/h4_entry1[11] at 586 ps, takes 46.5 ps of wire on one 75-um hop from its leaf's driver.

The lanes' clk pins stood on their outer edges at the die's ends, about 250 um from the clock ports. The rebuild puts clk, rst_n and scan_en on the chain edge below the chain ports (37 to 40 um above the south edge), which by an Elmore estimate on the root wire adds 6 to 12 ps inside the lane and removes most of the top's trunk to the lanes.

Rebuild
-------

The lane was built again from synthesis with the fitted layer values, the route stage's 55 ps of setup margin, its clock, reset and scan enable pins on the chain edge, and the incremental route of runs record "Incremental route after an ECO" (``make BLOCK=cmp_lane gds abstract THREADS=8`` at 44a5d20), and its whole run was made at bcd30a0.

============================================  ================  ================
stage (setup at SS / hold, ps)                696bcc4           44a5d20
============================================  ================  ================
placement, after repair                       +22.7             +15.5
tree, after repair                            +5.0              +3.7 / -23.1
global route, before its repair               -57.5             -18.1 / -59.9
global route, end of repair                   +25.0             +55.0
global route again after the repair           -7.4              +4.0 / -0.4
detailed route, extracted                     -72.9 / -10.0     -20.7 / -21.9
ECO round 1                                   -193.9 / -4.0     -36.1 / -7.4
ECO round 2                                   -115.4 / +0.8     +3.9 / -6.4
whole run                                     -115.4 / +1.8     +6.4 / -3.5
============================================  ================  ================

The extracted route now reads 24.7 ps below the global route's estimate, against 65.5 ps before, and the lane entered its ECO stage 20.7 ps short. Its first ECO round made setup worse (305 hold buffers went in on estimates without wires, 357 kept wires were cleared and routed again); the second round, on the first round's extraction, met setup. The whole run passes every check but hold: three of u_head's second SRAM's write-mask inputs miss by up to 3.5 ps at FF, where the second round's hold repair had stopped at -6.2 ps (RSZ-0064, "Unable to repair all hold checks within margin"). The ECO stage now gives each endpoint that the repair leaves below its margin, and that has 50 ps of setup to spare, a hold buffer (HB2xp67) of its own; on the second round's database that would take 18 endpoints, 16 of them that SRAM's write-mask pins. The global route's full reroute after the repair still loses 51 ps against the repair's own estimate.

==============================  ===========
whole run at bcd30a0            cmp_lane
==============================  ===========
checks passed                   27
setup at SS                     +6.4 ps
hold at FF                      -3.5 ps, 3 endpoints
slew, capacitance               pass
power                           109.75 mW
cells (synthesized)             55,608
cell area                       8,563 um2
die area                        21,242 um2 (goal 21,243)
==============================  ===========

With that hold buffer in the ECO stage, ``make BLOCK=cmp_lane gds abstract`` ran both ECO rounds again. The first round came out as before (-36.1 / -7.4 ps); the second put 16 hold buffers in front of the endpoints that its repair left (RSZ-0064 again) and ended at +3.4 / +6.8 ps on its own extraction. The whole run at 4e38bb9 reads SIGNOFF PASS with 29 checks: setup +6.4 ps at SS, hold +9.5 ps, 109.75 mW, IR 0.74% and 0.75%, port skew 28.3 ps. The lane's mean register insertion without the driving cell, as its views now give it, is 474.1 ps at SS, 358.6 ps at TT and 292.4 ps at FF.
