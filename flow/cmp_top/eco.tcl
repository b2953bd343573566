# Timing ECO of the routed top.
# The partitions' ECO stage puts a repeater halfway along each slow net, and
# at the top many of those points lie over a partition: its first round
# ended with 7,181 routing violations. Here the cells on the extracted wires
# are only resized for setup, and hold is repaired with buffers beside the
# registers, which stand in the top's own area.
source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/timing.tcl
source flow/lib/eco_route.tcl
set block $::env(BLOCK)
set out_dir build/$block
source flow/$block/setup.tcl
source flow/$block/clock.tcl
set in_stage $::env(ECO_IN)
set out_stage $::env(ECO_OUT)

read_libs $macros
read_db $out_dir/$in_stage.odb
read_tree_constraints constraints/$block.func.sdc
set_wire_parasitics
set_dont_use $dont_use_cells
read_spef $out_dir/$in_stage.spef

proc eco_figures {label} {
  puts [format "eco %s: setup %.1f ps, hold %.1f ps" $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  report_check_types -max_slew -max_capacitance -violators -digits 1
}
eco_figures "as routed"

set block_db [ord::get_db_block]
set before [dict create]
foreach inst [$block_db getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal M2-$router_top_layer -clock M4-$router_top_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment $top_routing_layer $top_layer_adjustment
set_global_routing_layer_adjustment $router_top_layer 1.0
global_route -start_incremental

# repair
# Buffer removal crashed the resizer here (signal 11 in stitchTrees, from
# UnbufferMove), so the setup repair only resizes and swaps pins.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_hold $hold_margin 2

# The partitions turn a hold buffer over a spread net into a plain buffer.
# Here that left hold at -71.8 ps after 291 such changes, and the top's hold
# buffers stand beside their registers, so they stay as the repair put them.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# legalize
# Cells that the repairs left alone are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again
set changed 0
set touched [dict create]
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
puts "eco: $changed instances added, resized or moved, [dict size $touched] nets to route again"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
clear_wires_cut_on_pins

# The rebuilt top's first round left its incremental route congested
# (GRT-0116) after 867 nets were taken up, though the route stage had no
# overflow. The detailed router is left to clear the few edges over.
global_route -end_incremental -allow_congestion
detailed_route_incremental $out_dir/${out_stage}_drc.rpt 64
global_connect
write_db $out_dir/$out_stage.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$out_stage.spef
read_spef $out_dir/$out_stage.spef
eco_figures "after the ECO"
