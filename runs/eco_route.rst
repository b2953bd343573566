Incremental route after an ECO
==============================

The ECO stage's incremental detailed route stopped on a pin without an access point in the lane's first round (696bcc4) and in the top's first round:

::

    [ERROR DRT-1231] Pin u_history/narrow_data\[47\]_reg/SE does not have access point
    eco: incremental detailed route stopped (DRT-1231), routing every net again

    [ERROR DRT-1231] Pin u_estimator/presence_map\[82\]_reg/SE does not have access point

The lane's stage then routed every net again from new guides, which took its setup from -72.9 ps to -193.9 ps; its second round brought it back to -115.4 ps. The top's stage had a retry that took up the wires of the nets near the pin, but it never ran: the Tcl error carries only "DRT-1231", so the pin name was not found in it and the stage failed.

Probe
-----

The lane's routed database before its ECO (build/cmp_lane/5_2_route.odb) was routed again incrementally with no change at all: global_route -start_incremental, -end_incremental, then detailed_route at 8 threads. It stopped on the same pin 1 min 42 s into the first iteration, so the ECO's new, resized and moved cells and the legalization padding play no part. The ECO legalization's padding of 0 is also what the route stage uses after its own repairs.

The pin's shapes and its net's kept wire, read from the database:

::

    SE of SDFHx1 at (67.608, 45.360): M2 shape x 67.819 to 68.837, y 45.396 to 45.414
    preferred access point: M1 via at x 67.833
    net8341 wire on M2: 67.725 -> 67.830 -> 67.833
    global-route cell lines in x every 0.570 um: 119 x 0.570 = 67.830

The detailed router cuts each wire where two of its work boxes meet, on a global-route cell line. The cut at x = 67.830 lies on the pin's M2 shape. In an incremental route each work box takes in every kept wire that ends inside it, and with it the pin that the end touches; the box west of the line took the pin through the cut, found that all of its access points lay 3 nm east of its edge, and stopped. A full route never meets this, because its first iteration finds pins by their access points, and its later iterations only revisit boxes with violations. The second round of the lane's ECO passed because the full reroute had left no such cut.

Fix
---

flow/lib/eco_route.tcl holds the two procedures that the partitions' ECO stage, the top's ECO stage and both ECO patches now call:

- clear_wires_cut_on_pins, before global_route -end_incremental, takes up every kept wire with a cut on a cell line inside a pin of its own net (iterm or block pin box), so that the global router gives those nets new guides.
- detailed_route_incremental runs the route and, if it fails, names the pin, its cell, its net and every cell within 0.5 um of it from the router's own message (captured with utl::teeStringBegin), and fails the stage.

The fall-back that routed every net again, the top's retry and the ECO patches' held wires are gone.

Results
-------

The probe ran on top of 218d224 with the procedures as they were then committed. On the same unchanged database:

=====================================  ================  ===================
figure                                 without clearing  with clearing
=====================================  ================  ===================
kept wires taken up                    0                 389 of 59,983 nets
first iteration                        DRT-1231          2,646 violations
violations at the end                  n/a               0
total wire length                      647,635 um        647,639 um
wall time, 8 threads                   3 min to failure  8 min 35 s
peak memory (/usr/bin/time -v)         10.6 GB           12.0 GB
=====================================  ================  ===================

The run without clearing was also the failing input for the failure report, which named the pin and its net:

::

    eco route: u_history/narrow_data[47]_reg/SE (SDFHx1_ASAP7_75t_L at 67.608 45.36) on net net8341 has no access point
    eco route:   beside it g_compare\[1\].u_compare/d_equal\[0\]_reg (SDFHx1_ASAP7_75t_L at 68.904 47.52)

That run listed every cell within 2 um (111 cells); the reach is now 0.5 um. The selection of wires uses each pin's bounding box rather than its shapes, so it takes up a few more wires than needed. The top's ECO stage was then run once more with the new routine, by hand, on the top's routed database of the rebuild at 696bcc4 (built on that commit's partition views), as its first round at 3 threads (flow/cmp_top/eco.tcl, ECO_IN=5_2_route):

==============================  =====================
figure                          top, first ECO round
==============================  =====================
as routed, extracted            -108.9 ps / -55.2 ps
after the repairs (estimate)    -1.2 ps / +9.2 ps
cells added, resized or moved   429 (867 nets)
kept wires taken up             161
violations, first iteration     3,691
violations at the end           0
after the ECO, extracted        -10.5 ps / -4.7 ps
wall time, 3 threads            21 min
peak memory                     9.2 GB
==============================  =====================

Setup and hold are at SS on the stage's own extraction. That database stands on partition views that are being replaced, so these figures show the routine at work and are not the top's result.

First ECO revision
------------------

``make eco-cmp_chain THREADS=4`` applied the first ECO to the chain partition's routed database of 44a5d20 and routed it with the same procedures: 123 cells added, 2 hold buffers removed, none of 28,313 instances moved (scripts/eco_limits.py passes), and the detailed route ended with 0 violations after 46 min 20 s, at 10.5 GB of peak memory (/usr/bin/time -v around the make). A first attempt was killed by the kernel at 9.7 GB while a lane sign-off held about 10 GB. Its whole run (``signoff run signoff/cmp_chain-eco.toml``, without --record) passes 28 checks, among them the bench, gatesim, equivalence, the frozen table, DRC and LVS, and misses setup at SS by 143.8 ps on 212 of 5,904 endpoints. The worst path holds no new cell: the patch's request and grant ports are joined to the crossbar's offer and grant nets where those are critical, and read_grant[45] went from 0.04 to 15.3 fF. The patch's bench runs, applied to the base RTL, fail in all five runs.
