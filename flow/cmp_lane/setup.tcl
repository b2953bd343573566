set top cmp_lane
set macros {fakeregfile_128x64 fakeregfile_64x64}
set blackboxes {}
set keep_modules {cmp_lane_*}

# synthesis
set clock_period_ps 938
set synth_flavours {LVT SLVT}
set abc_flavours {LVT}

# floorplan
set target_utilization 0.46
set die_height 115.29
set frozen_width 184.248
set core_margin 1.08
set macro_halo 1.08
set bank_channel 10.0
set stream_strip 4.32
set head_position 0.55

# Both lanes of a column share this span, so it must lie within the chain
# partition's height twice, one lane pitch apart.
set chain_pin_span {42.0 86.0}
set control_pin_span {37.0 40.0}

# wire parasitics
# Layer values fitted to the lane's own extraction at 696bcc4 (every signal
# net of its detailed route), in the platform's units. The platform's
# capacitance on M3 to M6 is 7 to 20% low for this design.
set layer_rc {
  M2 {2.973E-02 1.902E-01}
  M3 {3.130E-02 1.736E-01}
  M4 {1.801E-02 2.264E-01}
  M5 {1.899E-02 1.831E-01}
  M6 {1.187E-02 2.107E-01}
}
set signal_rc {4.148E-02 1.989E-01}

# placement
set place_density 0.62
set place_routability 1
set top_routing_layer M6
set scan_chains 8
set scan_first_chain 0

# routing
# The tracks that global routing leaves free on M3 to M6 for detailed routing.
# At the stock 0.25 the placed lane kept 312 overflowed edges after five
# rounds, at 0.15 it kept 17.
set route_adjustment 0.15
# With the fitted layer values, the 49 worst paths of the 696bcc4 route still
# read 30 ps worse extracted than estimated at global route, on average,
# mostly in the via resistance of long nets with many loads. The route
# stage's setup repair keeps that much more margin than the default 25 ps.
set route_setup_margin 55
