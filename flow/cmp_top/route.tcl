source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/timing.tcl
set block $::env(BLOCK)
set out_dir build/$block
source flow/$block/setup.tcl
source flow/$block/clock.tcl

read_libs $macros
read_db $out_dir/4_cts.odb
read_tree_constraints constraints/$block.func.sdc
set_wire_parasitics
# The clock nets route on M4 to M7, and the tree stage estimated them on M5.
# With the platform's clock estimate the tree stage's database read -487 ps
# here, against +3.3 ps at the end of that stage.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# repair on placement parasitics
# With global-route parasitics the resizer routes each net that it changes
# again in the router, and at this level the router's 3D maze stopped with a
# heap underflow (GRT-0183) on new nets of the merge unit, with either clock
# rule. The repair therefore times the wires from placement, with the
# partitions' margins, and the extracted routes are repaired in the ECO stage.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 25
repair_hold_top $hold_margin 15
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
write_db $out_dir/5_1_repaired.odb

# global route
set route_adjustment 0.25
set_routing_layers -signal M2-$router_top_layer -clock M4-$router_top_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment $top_routing_layer $top_layer_adjustment
set_global_routing_layer_adjustment $router_top_layer 1.0
global_route -guide_file $out_dir/route.guide -congestion_iterations 100 \
  -congestion_report_file $out_dir/congestion.rpt -resistance_aware -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
# The database keeps the router's layer range, and the detailed router takes
# its top layer from there: with M8 left in, it put 53 nets on M8 (whole run
# at af26673). The range goes back to M7 before the detailed route; the
# guides use no M8.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
write_db $out_dir/5_1_grt.odb
