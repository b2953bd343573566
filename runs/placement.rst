Placement
=========

cmp_lane and cmp_chain were taken through floorplan, scan flop swap, power grid, global placement, repair_design, placement-level repair_timing and detailed placement with ``make BLOCK=... place`` at 938 ps. Timing is at the SS corner with 28 ps setup uncertainty, 5% derates on cells and nets, 10% on the SRAM views and an ideal clock. The top was floorplanned on the partitions' placed abstracts, but its timing is not meaningful yet (see Top).

Port budgets
------------

The first placements gave both partitions 563 ps outside each port, the same each way. The chain then missed by 191 ps and the lane by 84 ps, and the worst paths started at ports::

    Startpoint: lane1_wr_valid (input port clocked by core_clk)
    Endpoint: u_lane0_rd0/blocked_q[3]_reg
        563.0  563.0 v input external delay
       1077.4   data arrival time
       -191.0   slack (VIOLATED)

Every partition output comes straight from a flop, and an input meets at most a few gates before its first register, so the driving side needs only clock to output, a buffer and the wire. The budgets were changed to 300 ps outside an input and 600 ps outside an output (constraints/cmp_lane.func.sdc, cmp_chain.func.sdc, and the matching [[timing.port]] entries in signoff/). Flat timing at the top will check that the two sides add up. It has not been run.

Results
-------

=====================  ==========  =======  ========  ======  ============  =================
run                    commit      WNS ps   TNS ps    cells   SLVT          utilization (plan's definition)
=====================  ==========  =======  ========  ======  ============  =================
cmp_chain, 563 ps      f3d2eb8     -191.0   -32,514   21,626  4.3%          43.6%
cmp_chain, 300/600 ps  3068b13     +11.2    0         21,446  1.3%          43.6%
cmp_lane, 563 ps       40a2f46     -83.6    -60,405   84,715  4.2%          46.1%
cmp_lane, 300/600 ps   4eecebe     +11.7    0         79,638  1.3%          46.1%
cmp_lane, 300/600 ps   9a4fbec     +9.0     0         81,724  0.9%          46.1%
=====================  ==========  =======  ========  ======  ============  =================

The first two rows ran on the RTL of the commit named with flow scripts committed later in 3026008, and the first lane row on lane RTL that was still being edited after 40a2f46. The last two lane rows come from clean clones at commits 4eecebe and 84ce1f9 (lane RTL of 9a4fbec), run as CI runs it (``bash .ci/run``, 48.7 minutes for the whole script on the later one). The lane outline at 9a4fbec is 319.0 x 84.0 um for 10,074 um2 of cells with scan flops. The floorplan and scan check (``make BLOCK=... check``) passed on both partitions: utilization against the starting figure, macro orientation, keep-outs, pin edges facing a channel, port sides, 8 scan chains and the routing layers.

At 4eecebe the lane's remaining worst path after repair was a port path (chain_budget[0]_reg to its output port), and about 1,500 endpoints had to be repaired from -193 ps. At 9a4fbec repair started from -199 ps on 927 endpoints and ended at +9.0 ps, with the worst path inside a compare unit (lookup_index to r_select). The clock tree, wires and hold repair will take part of that margin, so it is thin.

The two port budgets add to 900 ps, less than the period, so they do not alone guarantee the lane-to-chain paths. Flat timing is the check for that, and it has not been run.

Top
---

The top's floorplan places the four lanes and the chain column as the plan draws them. With lanes of 310 to 315 x 84 um the outline is about 809 x 209 um (3.9:1), which breaks the specification's 2:1 (listed as outline_ratio in signoff/pending). The partitions' timing views were written from their placed databases before any clock tree, so they count the unbuffered clock net as insertion delay (1.9 ns in the chain, 15.9 ns in a lane), and the top's placement slack of -3,552 ps is an artefact of those views, not a result. The top needs views written after each partition's clock tree.

Not run
-------

Clock tree synthesis, routing, hold repair, parasitic extraction and the full sign-off were not run at any level. Shift-mode timing was only judged by the early sign-off (constraints and exceptions).

Pictures
--------

runs/cmp_lane_place.png (lane RTL of 9a4fbec, clean clone) and runs/cmp_chain_place.png (commit 3068b13 with the 300/600 ps budgets) show the placed partitions: macros in green, standard cells and the power grid in purple. They were written by ``scripts/layout_png.py`` from a DEF of each placed database (openroad ``write_def``).

.. image:: cmp_lane_place.png

.. image:: cmp_chain_place.png
