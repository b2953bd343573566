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
