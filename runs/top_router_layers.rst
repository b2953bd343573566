Stream nets and the router's top layer
======================================

The whole run of b2f6bab had 227 pins over the slew limit at SS, the worst at stream_near_315089/A (0.937 ns). They are the dispatcher's in_data nets to the upper lanes, which run from a BUFx16f in the strip to the repeater beside each upper lane's pin. The lane's abstract obstructs M1 to M6 only, so these nets can cross the lower lane on M7, which the global route used for 4.68% of its tracks. They went round it instead, through the die's west end or the channels, on M2 to M5.

Diagnosis
---------

The detour was already in the global route. The guide of net6069 runs from the strip west to x = 18.8 um, north on M3 to the channel at y = 144 um, and east again, about 300 um for a pin 127 um away. Over the whole guide file, 256 of the 300 nets from the strip to a stream repeater left their pins' span by more than 20 um, and no M7 guide crossed a lane anywhere but at the die's ends and beside the chain partition.

Probes on the repaired database of b2f6bab (5_1_repaired.odb, global route alone, 2 threads, about 3 minutes each):

=========================================================  =========  ==============  ================  ===========
probe                                                      detours    M7 resource     M7 used           wire
=========================================================  =========  ==============  ================  ===========
as built: signal M2 to M7, adjustment 0.25                 256        1,023,957       4.68%             498,333 um
without -resistance_aware                                  256        1,023,957       1.75%             500,947 um
lane abstract without its M6 obstruction                   256        1,023,957       2.35%             498,752 um
top's M7 straps removed                                    256        1,143,869       2.15%             498,662 um
router up to M8, M8 adjustment 1.0                         98         2,115,980       4.09%             476,877 um
router up to M8, M8 adjustment 1.0, M7 adjustment 0        0          2,115,980       3.98%             467,805 um
=========================================================  =========  ==============  ================  ===========

Neither the straps nor the M6 obstruction mattered. The router's source explains it: GlobalRouter::extendObstructions blocks the router's top layer over any macro that obstructs the layer below it, so with M7 as the router's top layer every partition, obstructing M6, took M7 as well. M7's resource doubled once the router reached M8. Over a partition the router also halves M7 as a transition layer above an obstructed one, and the straps take their share, so with the general adjustment of 0.25 some stream buses still found too few tracks. With no adjustment on M7, every one of the 300 nets runs straight up M7 (net6069: M5 at the strip, a via stack, M7 from y = 27.4 to 152.2 um, and down at the repeater).

Fix
---

The top's global routes (route stage and ECO) reach M8 with an adjustment of 1.0, so that M8 has no capacity and no guide uses it, and M7 keeps its whole capacity (flow/cmp_top/setup.tcl, router_top_layer and top_layer_adjustment). Signals stay on M1 to M7, as the specification's layer rule asks. The detailed router follows the guides, and sign-off's routing check holds the top layer.
