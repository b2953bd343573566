Top placement
=============

The top was floorplanned and placed at 1f1b655 on the routed views of both partitions: the lane of 9d18e4e with its ECO stage of 2bfd4bc, and the chain partition of 42e0d16 with the same ECO stage. Each view was written in a session of its own corner from the final database and its extracted wires. The outline derived from them is 542.59 x 271.62 um (2.00:1). The top's own logic holds 4,047 flops, and 22,061 cells were placed in all, taps and port buffers among them, at 8.3% of the rows.

The clock is ideal at this stage. OpenSTA takes each partition's inner clock tree out of the required time at its pins (443.7 ps for u_lane2 on the worst path, at the fast corner, as "macro clock tree delay"), which assumes that the top's tree will reach a partition's clock pin that much ahead of the top's own registers.

==================================  ==============  ===================
                                    worst slack     failing endpoints
==================================  ==============  ===================
setup at placement, all paths       -198.8 ps       55 (TNS -2,876 ps)
without the scan ports              -72.2 ps        2
==================================  ==============  ===================

The specification allows 5% of the period (-46.9 ps), so the placement misses it.

- 53 of the 55 endpoints are scan ports and the lanes' scan inputs. In func mode the chains carry no data, but every port gets half the cycle outside, as the specification's default budget requires. A scan input at the north edge then reaches u_lane2/scan_in[5] through about 273 ps of buffers and wire across the die, and arrives 198.8 ps late. The chains' top-level wiring must be stitched, or the partitions' scan pins placed, so that these paths stay short. A budget of 100 ps each way was tried and failed the sign-off's sdc check, so it was reverted.
- The other two are the reset inputs of the east lanes (u_lane2/rst_n and u_lane3/rst_n), at -72 ps. The lane's view asks for the reset 292 ps after the ideal edge, which leaves the top 292 ps to bring it across the die. Why the lane's input needs that much has not been traced.

Not done: the top's clock tree, which must reach the lanes' pins about 520 ps ahead of the top's registers and the chain partition's about 280 ps ahead; its route; flat timing.

Second placement: scan ports beside the lanes, one reset leaf for each partition
--------------------------------------------------------------------------------

Run at 2d9c114 on the same partition views. Two causes were removed.

- The lane's clock, reset and scan pins face the die's ends (its west edge, the east edge when mirrored). Each lane's 16 scan ports now stand on the die's west or east edge at the height of the lane's scan pins, on M6 between the grid's M6 straps (1.35 um or more from a strap, read from the floorplan database). The chain partition's and the top's own scan ports stay north, and the clocks moved to the middle of the north edge, above the chain partition's free end.
- The reset tree's five leaf registers had been merged by synthesis into one flop (u_reset_tree/chain_rst_n_reg), which drove all four lanes' rst_n from one place. Each leaf is now an instance of cmp_top_reset_leaf, a module of its own, and synthesis keeps all eight.

==================================  ==============  ===================
                                    worst slack     failing endpoints
==================================  ==============  ===================
setup at placement, all paths       -32.2 ps        3 (TNS -91.6 ps)
next endpoint                       +14.1 ps        0
==================================  ==============  ===================

The three failing endpoints are the scan enable of u_lane0, u_lane2 and u_lane3. The flow leaves scan_en free in func mode with 0 ps of input delay, so that shift paths get hold repair; sign-off holds it at 0 by case analysis in func mode and times it in shift mode with 2 ns each way. Without those three the placement is within the specification's 5% (-46.9 ps), with 14.1 ps to spare. 21,904 cells were placed (8.2% of the rows).

Top clock tree
--------------

Tree stage of the top (flow/cmp_top/cts.tcl), run on the second placement with the partitions' views of that placement; figures from its log at the commit that adds the stage (without the clock non-default-rule setting, which came after, see below).

- The tree builder, left to itself, copied the clock mux's AO21 gate into three, drove the copies across the die from an unbuffered port wire (260 ps to the first buffer), and balanced the partitions' pins against their views' insertion delay by 10 delay buffers ahead of the mux: the top's registers were clocked at a mean of 1,354 ps at SS, the lanes' pins at 700 to 770 ps.
- Built by the stage instead: the mux stands under the clock ports above the chain partition; one root buffer starts the register tree, which the tree builder builds; another drives 23 BUFx12 repeaters about 60 um apart along the channels to the lanes' pins, which face the die's ends. The lanes' pins are then reached at 501 to 506 ps, within 5 ps of each other.
- Delay buffers (BUFx2, about 22 ps each) in front of the register tree's root, and in front of the chain partition's pin, bring each partition's registers (pin arrival plus the mean of its view's min and max clock tree path, 512 ps for a lane) to the top's registers' mean: after repair, u_chain +3.3 ps, the lanes +3.1 to +7.8 ps, at a register mean of 1,010 ps at SS.
- The estimator's SRAMs stand 200 um from their clock gate. Hung straight on the gate's output, as the partitions' stage does for a near gate, their wire made the gated branch up to 530 ps late; with a buffer of their own at the tap nearest in time, the gated branches came within 0 to 13.1 ps of the free registers, and the SRAM pins 0.8 to 4.3 ps behind their registers at SS (the 50 ps lead was not reached).
- After setup and hold repair: setup -82.8 ps (TNS -2,374 ps). The worst endpoints are the lanes' scan inputs in func mode (-75.7 to -82.8 ps): the lane's own budget gives its scan inputs 300 ps outside, while the top gives its scan ports the specification's default of half the cycle (469 ps) before the top's own wire, and the lane's chain heads lie about 310 ps inside. The next is a merge FIFO register (-74.5 ps). Hold +7.2 ps after 1,482 hold buffers; 259 clock buffers.
- The scan enable had kept a plain 0 ps input delay from before the tree, and hold repair read it as a 1 ns miss on every scan flop. This stage's repair now leaves its paths out (sign-off times it in shift mode).

The route stage that followed stopped in the repair after global routing with GRT-0183 (heap underflow in the 3D maze, net u_merge/net6565), as the platform's notes report for trees with non-default rules. The top's tree now keeps the plain rule, like the partitions', and the tree stage was run again; the route has not been completed.

Top global route
----------------

The tree stage was run again with the plain clock rule (commit 03f79e2, 8 threads) and the route stage followed. The global route converged with no overflow: 11.99% of the resources used (M4 the fullest at 17.6%, M7 at 4.2%), 459,213 um of wire over 25,694 nets, in 5 minutes. Before repair it read -45.5 ps of setup and -42.8 ps of hold on global-route parasitics. The repair then stopped again in the router's incremental update:

::

    [ERROR GRT-0183] Net u_merge/net6697: heap underflow during 3D maze routing.

So the plain clock rule did not cure it, and the net is again one of the merge's, in the strip behind the output pins. The cause is not known; the top has no detailed route, GDS or sign-off run yet.

Route stage of its own, reset leaves and scan budget
----------------------------------------------------

Run at the commit that adds flow/cmp_top/route.tcl, on the partitions' views of 84390dc, 8 threads from the floorplan on (4 in the tree stage runs before it).

- The repair after global routing stopped twice in the router's incremental update (GRT-0183). With the resizer timing on placement parasitics, the same repair ran through. A repair with global-route parasitics reroutes each net that it changes before the new buffers are legalized, and at this level some of them stand over a partition, whose view blocks M1 to M6; this is a likely cause but was not proven. The top's route stage therefore repairs on placement parasitics and then routes the whole design once; the ECO stage repairs on the extracted wires.
- Read in the route stage with the platform's clock wire estimate (51 ohm/um), the tree stage's database showed -487 ps, against +3.3 ps at the end of the tree stage, which estimates clock wires on M5. The route stage now uses the M5 estimate too.
- Two of the lanes' reset leaves (u_reset_tree/g_lane[0] and [1]) hung on a level-four buffer of the register tree 285 and 221 um away, and were clocked 250 ps after the registers' mean. A buffer of their own on an early tap, as the SRAMs have, still read 500 ps late on the wire estimate above. Each lane leaf now takes the nearest repeater of the partitions' branch (2 to 4 um away) and a string of BUFx2 delay buffers (131 for the four leaves: 115, then 16 more after the last trim), and lands within 9 ps of the mean. The first try, on the lane's clk pin net itself, made u_lane3's pin 43 ps late.
- The top's scan inputs had half the cycle outside in func mode (469 ps), while the lanes count 300 ps outside their own scan inputs, and the tree stage missed setup by 82.8 ps on them. The top now gives them 200 ps. The early sign-off run of the placement passed sdc, constrained and exceptions with it.
- The first detailed route stopped in pin access: no access point for u_chain/clk and each lane's desc_mode[0] (DRT-0073). The partitions stood 30 nm (lanes) and 42 nm (chain) off the top's M5 tracks, on which their north and south pins lie. With the partitions moved onto the tracks (18 and 6 nm), a pin access run found a planar access point for all 11,549 macro pins, and the floorplan now places them there.

==========================================  ===============  ===============
stage (slow corner setup, worst hold)       setup            hold
==========================================  ===============  ===============
placement                                   +10.7 ps         n/a
tree stage, after repair (2,540 hold buf.)  -8.1 ps          -55.4 ps
global route, after repair                  -89.5 ps         -46.1 ps
detailed route, extracted                   -79.1 ps         -112.1 ps
==========================================  ===============  ===============

The global route used 12.1% of the resources with no overflow (467,645 um of wire). The detailed route took 25 minutes on 8 threads and ended with no violation. The worst hold in the tree stage is at the parser's input registers (u_parser/tready_q_reg), whose clock arrives 177 ps after the registers' mean at FF: the input ports' hold budget counts from the mean, and the hold repair could not close it within its setup margin. The tree's spread at FF has not been traced.

The ECO stage's first round did not serve the top. It put a repeater halfway along each of the 313 nets over 280 ps of slew, many of which cross a partition, and the incremental detailed route then stopped on a pin without access point (DRT-1231, u_estimator/hit_thr1[6]_reg/SI). The fall-back route of every net ended after 64 iterations with 7,181 violations, and the round's extracted wires read -501.0 ps of setup and -126.7 ps of hold. The top therefore goes from its detailed route to fill without an ECO stage, and its slack, slew and hold stay open until a top ECO that places repeaters in the channels exists.

First whole sign-off run of the top
-----------------------------------

``signoff run signoff/cmp_top.toml --record`` at 392d78a, on the detailed route of e8d1b01 (no ECO stage) and the partitions' views and streams of 84390dc. A first start was killed by the kernel's out-of-memory handler while another level's trial build ran beside it; the second ran alone. Its drc check had not ended when this record was written, so the run has no verdict here and no row in runs/signoff.csv.

===========================  ==========================================================================
check                        result
===========================  ==========================================================================
lock, design, bench          pass (16 bench items)
coverage, gatesim, equiv     pass
size, structure, crossings   pass (crossings after the reset synchronizer's entry was added)
placement, grid, macros      pass
routing, power, corners      pass
parasitics, sdc, exceptions  pass
lvs                          pass (7 items, 2,409 s into the run)
slack                        setup -79.1 ps at SS (108 endpoints), hold -120.0 ps at FF (734 endpoints)
electrical                   174 slew pins at SS, worst 0.5436 ns (register tree leaf buffers)
clocks                       port skew 107 ps at SS, clock slew 62.6 ps at TT on 6 pins
ir                           4.47% on VDD, 9.08% on VSS (limit 1.5%)
rtl                          165 of 4,036 registers' next states differ
mutants                      24 of 30
drc                          over 139,000 violations in the windows read, mostly via rules
===========================  ==========================================================================

::

    OPEN  slack        34 of 45 items passed, 1050 s
            fail setup/func/SS: -0.079137 ns (at least 0), u_dispatch/lane_in_data[74]_reg/QN to u_lane3/in_data[74]; 108 of 9888 endpoints miss
            fail hold/func/FF: -0.12003 ns (at least 0), u_lane3/out_data[15] to u_merge/g_queue[3].u_fifo/entries[2][49]_reg/D; 734 of 9887 endpoints miss
    FAIL  rtl          4 of 6 items passed, 1345 s
    OPEN  ir           0 of 2 items passed, 1639 s
    PASS  lvs          7 of 7 items passed, 2409 s

The DRC windows read so far hold mostly V4.M5.AUX.2 (about 36,000), V5.M6.AUX.2 (46,000), V6.M7.AUX.2 (21,000) and V2.M3.AUX.2 (14,000), inside the partitions' layouts as well as in the top's own area. The partitions' own runs are clean. A likely cause is that the partitions now stand 18 nm (lanes) and 6 nm (chain) off the placement grid, which put their pins on the top's M5 tracks; this has not been traced.

Flat timing (scripts/flat_timing.tcl, on this run's netlist and parasitics and the partitions' runs at 84390dc), func mode: setup -90.5 ps and hold -190.6 ps at SS, setup +113.4 ps and hold -195.9 ps at FF; shift mode, setup +5,547 ps and hold -158.8 ps at SS, setup +5,687 ps and hold -153.8 ps at FF. 1,695 drivers were left without parasitics, which has not been traced. The scan shift simulation (scripts/scan_shift.py) on the three final netlists passed on all 48 chains.
