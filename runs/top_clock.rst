Top clock, flat against hierarchical
====================================

Flat timing (scripts/flat_timing.tcl) put the dispatcher's registers about 286 ps after the lanes' registers at SS, while the top's tree stage reported every partition's registers within about 8 ps of the top's. The sign-off runs that flat timing read were copied aside and timed again: the top at f328664, the lane at 696bcc4 and the chain partition at 6060d1f, in func mode at SS, with the midway arrival (halfway between early and late) unless noted.

Which figure is wrong
---------------------

The 8 ps came from build/cmp_top/4_cts.log of the top's unfinished rebuild at 696bcc4, a different netlist from the one flat timing read, balanced on a newer lane view and on placement estimates. The f328664 top had been signed off with the ae96a38 lane view (by the view's sha256 in its report.json), and on that view the top-level sign-off itself puts the top's registers 62 to 76 ps after the lanes' registers. Flat timing agrees with the top's own run to 0.1 ps on the top's registers (mean 1,005.4 ps, 903.4 to 1,162.2 ps), to 5 ps at the lanes' clk pins and to 9 ps inside the lanes, and no partition clock net is unannotated (the 1,495 clock drivers without a load are the tree builder's dummy loads). The 286 ps is a late arrival against an early one: the worst flat path, u_dispatch/lane_in_data[74]_reg to u_lane1/in_data_q[74]_reg at -411.4 ps, has 1,132.0 ps late at its source and 858.1 ps early at its target.

==========================================================  ========
dispatcher after lane3's registers, flat (1,053.4 - 915.8)  137.6 ps
==========================================================  ========
dispatcher after the mean of the top's registers            +48.0
top's mean after lane3's registers as the top predicted     +76.0
top's tree to the pin, top-level SPEF against flat          +4.9
lane insertion, view midpoint against flat                  +8.7
==========================================================  ========

Causes in the flow
------------------

- The top's tree stage took each partition's insertion as the midpoint of its view's shortest and longest clock path. That is 4 ps low for the lane and 37 ps low for the chain partition, whose earliest register clock pins are not sinks of its tree (242.6 ps against a mean of 279.6 ps).
- The views counted the constraints' BUFx4 driving cell at clk, which the top replaces with its own driver: set_drive 0 leaves a driving cell in place. On the lane at 696bcc4 the cell takes 36.8 ps at SS at the pin.
- The tree balances the mean of all the top's registers, and the dispatcher, which launches into the lanes, stands 48 ps after that mean.

Fix
---

The views are now written from a copy of the constraints without set_driving_cell, and each view is written with the registers' mean clock insertion at its corner, which the top's tree stage reads in place of the midpoint (d71f299). On the lane of 696bcc4 that mean reads 456.2 ps at SS without the driving cell, against 505.8 ps with it. The dispatcher's lead over the top's mean is not yet treated; the next whole run of the top will show what remains. Nothing was run at FF, TT or in shift mode for this record.

Tree stage on the new views
---------------------------

The top's floorplan, placement and tree stages were run by hand at 277954a on the lane's and the chain partition's new views (lane clock pins on the chain edge, views without the driving cell, with their mean insertion of 474.1 ps and 243.5 ps at SS), in a scratch folder and not through make. The figures come from that run's tree-stage log.

=========================================  ===================  ===================
SS, midway                                 as built             after repair
=========================================  ===================  ===================
top's registers, mean                      539.2 ps             959.3 ps
lanes' clk pins                            195.0 to 297.6 ps    446.3 to 459.9 ps
chain partition's clk pin                  116.3 ps             681.6 ps
lanes' registers against the top's         +130.0 to +232.5     -38.9 to -25.3
chain partition's registers against them   -179.4               -34.2
port and boundary registers                n/a                  -19.9 to +5.1
=========================================  ===================  ===================

With the pins beside the middle column the lanes' pins are reached at 195 to 298 ps instead of 437 to 451 ps, but the top's own register tree takes 539 ps as built, so the partitions are delayed to it. Bringing 3,158 port and boundary registers to the mean then took 825 delay buffers and raised the mean itself, by 96 ps to 959 ps, and the last trim left the partitions' registers 25 to 39 ps before the top's. The top's register tree, not the partitions' pins, now sets the clock's insertion, against the plan's budget of 770 ps at SS. The delay added to early leaves moves the mean that it aims at, and the trim needs to aim at the partitions' registers once the boundary registers are placed. Setup and hold after the stage's repair read +5.0 and +3.7 ps on placement estimates. The run went no further than the tree stage.

Register tree in zones (trial)
------------------------------

The top's register tree as built at 277954a ran from 431 to 744 ps at SS. A register-by-register dump of that tree stage (4,043 registers) showed the cause: the tree builder spreads one H-tree over all the top's registers, its upper buffers fall on the chain partition and the lanes, and legalization puts them all in the channel west of the chain partition (x = 217.7 um). A leaf at (315.8, 48.1) then hangs on a level-4 buffer at (217.7, 199.0), 250 um of wire away:

::

    clkbuf_leaf_4_...    (210.0,  60.2)  in 394.1 ps   west of the chain partition
    clkbuf_leaf_84_...   (315.8,  48.1)  in 638.6 ps   east of it, from clkbuf_4_12_0 at (217.7, 199.0)

Registers west of x = 240 um arrived at about 450 ps and those east of x = 300 um at about 690 ps. Bringing the 3,158 port and boundary registers (2,791 of them in the merge) to the mean then took 825 delay buffers and moved the mean itself.

A trial of the tree stage, run by hand on the placed top of that run in a scratch folder and not committed, cut the free area into zones (south of the chain partition, north of it, and the two channels beside it), gave each zone's registers a tree of their own below a buffer at their centre, fed those buffers along the channels, and balanced the zones at their buffers. It also delayed the register tree's root first, measuring each delay buffer's real step (about 30 ps where 22 ps was assumed), and only then the partitions that were still early.

=============================================  ===================  ===================
SS, registers' mean                            one tree (277954a)   zones (trial)
=============================================  ===================  ===================
as built                                       539.2 ps             511.6 ps
zones' registers, after balancing              n/a                  508.5 to 530.2 ps
with the partitions' insertion                 863.6 ps             784.3 ps
=============================================  ===================  ===================

The trial then failed in the port registers' alignment: after 180 leaves were moved up the tree (137 moves undone), 20 registers of one leaf of the east channel had no clock arrival at all and the port registers read up to 924.6 ps after the mean. The cause was not found. The trial went no further, and the top was rebuilt with the committed single tree.
