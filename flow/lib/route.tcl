source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/timing.tcl
set block $::env(BLOCK)
set out_dir build/$block
source flow/$block/setup.tcl
source flow/$block/clock.tcl

# M2 carries the cells' pins and rails, so it keeps more of its tracks free.
if {![info exists route_adjustment]} {
  set route_adjustment 0.25
}
set route_adjustment_m2 0.4

read_libs $macros
read_db $out_dir/4_cts.odb
read_tree_constraints constraints/$block.func.sdc
set_wire_parasitics
set_dont_use $dont_use_cells

# global route
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
set_global_routing_layer_adjustment M2 $route_adjustment_m2
# Layer assignment by resistance keeps long nets off M2 and M3. Without it
# the chain partition's worst path read -252 ps here instead of -24.
global_route -guide_file $out_dir/route.guide -congestion_iterations 100 \
  -congestion_report_file $out_dir/congestion.rpt -resistance_aware -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global-route parasitics
# Detailed routing stretches some long nets onto M3 beyond what the global
# route shows, so slew and load are repaired with a margin. Setup gets one
# too: the lane, repaired here to a margin of 5 ps, read -65.1 ps on its
# extracted detailed route (runs record Lane route).
if {![info exists route_setup_margin]} {
  set route_setup_margin 25
}
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin
repair_hold $hold_margin 15
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
write_db $out_dir/5_1_repaired.odb

# An incremental route gave the repaired nets no resistance-aware layers and
# lost 320 ps, so the whole design is routed again.
global_route -guide_file $out_dir/route.guide -congestion_iterations 100 \
  -congestion_report_file $out_dir/congestion_repaired.rpt -resistance_aware
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $out_dir/5_1_grt.odb
