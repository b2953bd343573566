set top cmp_top
set macros {fakeregfile_64x64 cmp_lane cmp_chain}
set blackboxes {cmp_lane cmp_chain}
set keep_modules {cmp_top_*}

# synthesis
set clock_period_ps 938
set synth_flavours {LVT SLVT}
set abc_flavours {LVT}

# floorplan
set core_margin 1.08
set macro_halo 1.08
set channel 12.0
set strip_height 15.0
set end_min_width 22.5

# placement
set place_density 0.62
set top_routing_layer M7
# OpenROAD's global router blocks its own top layer over any macro that
# obstructs the layer below it (GlobalRouter::extendObstructions). With M7 as
# the router's top layer, the partitions, which obstruct M1 to M6, took M7
# too: M7 had 1,023,957 tracks-gcells of resource against 2,115,980 with M8
# above it, and 256 of the 300 stream nets from the strip to the upper
# lanes' repeaters went round the lower lane (net6069: about 300 um, 0.94 ns
# of slew at SS). The global router therefore reaches M8 with no capacity
# there, so that no guide uses it, and signals stay on M1 to M7. Over the
# partitions the router halves M7 again (a transition layer above an
# obstructed one), and the straps take their share, so with the other
# layers' adjustment of 0.25, 98 of the 300 nets still left their pins' span
# by more than 20 um; with no adjustment on M7 none did, and all 300 run
# straight up M7 (probes on the repaired database of b2f6bab: M7 3.98% used,
# 467,805 um of wire against 498,333 um).
set router_top_layer M8
set top_layer_adjustment 0.0
set scan_chains 8
set scan_first_chain 40

# stream repeaters, for the {upper lower} lanes of each column
set stream_columns {u_lane1 u_lane0 u_lane3 u_lane2}
set stream_repeater_cell BUFx4f_ASAP7_75t_L
