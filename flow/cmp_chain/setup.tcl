set top cmp_chain
set macros {fakeram_256x128}
set blackboxes {}
set keep_modules {cmp_chain_*}

# synthesis
set clock_period_ps 938
set synth_flavours {LVT SLVT}
set abc_flavours {LVT}

# floorplan
set target_utilization 0.44
set die_height 190.08
# The outline stays within the partition's die-area goal in its sign-off
# limits (at most 19,379 um2): rounded to the nearest site, the width from
# the utilization target gave 472 sites, 19,379.04 um2.
set die_area_max 19379
set core_margin 1.08
set macro_halo 1.08
set bank_channel_share 0.5

# Lanes stand one above the other at the top, 115.29 um tall with a 12 um
# channel, which the top's row grid makes 127.17 um. The chain partition is
# centred on that column, 26.19 um above the lower lane's bottom edge.
set lane_pitch 127.17
set column_offset 26.19
set chain_pin_span {42.0 86.0}

# placement
set place_density 0.62
set top_routing_layer M6
set scan_chains 8
set scan_first_chain 0
