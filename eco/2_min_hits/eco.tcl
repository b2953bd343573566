source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/eco_route.tcl
source eco/patch.tcl
set block cmp_top
source flow/$block/setup.tcl
set base_db [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/$block/6_final.odb"}]
set out_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco/$block"}]
set patch_netlist $out_dir/patch.v

# The partitions' views are not read: placement and routing take their
# outlines and pins from the database.
read_db $base_db
set block_db [ord::get_db_block]

set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
remove_fillers

# layers as in the route stage
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
set_global_routing_layer_adjustment M2 0.4
global_route -start_incremental

# descriptor mode
# Each desc_mode register's next value passes through the patch, which forces
# bypass for a block that ends below min_hits.
set ports [dict create]
set touched {}
for {set bit 0} {$bit < 3} {incr bit} {
  set flop [find_inst "u_estimator/desc_mode\[$bit\]_reg"]
  set input [$flop findITerm D]
  set next_net [$input getNet]
  set eco_net [odb::dbNet_create $block_db [escaped "u_estimator/eco_desc_mode_next\[$bit\]"]]
  $input disconnect
  $input connect $eco_net
  dict set ports "desc_mode_next\[$bit\]" $next_net
  dict set ports "desc_mode_eco_next\[$bit\]" $eco_net
  lappend touched [$next_net getName] [$eco_net getName]
}

# patch ports
# The field is config_data[79:72], the reserved byte of the base design.
set estimator_center [inst_center [find_inst "u_estimator/e3_end_reg"]]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set ports "config_field\[$bit\]" [nearest_copy [find_net "config_data\[[expr {72 + $bit}]\]"] $estimator_center]
  dict set ports "hit_count_n\[$bit\]" [[[find_inst "u_estimator/hit_count\[$bit\]_reg"] findITerm QN] getNet]
}
dict set ports e3_end_n [[[find_inst "u_estimator/e3_end_reg"] findITerm QN] getNet]
dict set ports config_request [nearest_copy [find_net config_request] $estimator_center]
dict set ports rst_n [nearest_copy [find_net estimator_rst_n] $estimator_center]
dict set ports clk ""

set cells [read_patch $patch_netlist]
set new_insts [create_patch $cells $ports u_estimator/]
puts "eco: [llength $new_insts] cells added"

# placement, clock and scan
# The new registers are configuration registers and take the estimator's
# gated clock, as the thresholds do.
place_patch $new_insts
set flops {}
foreach inst $new_insts {
  if {[is_flop $inst]} {
    lappend flops $inst
  }
}
foreach net [attach_clock $flops [clock_leaves [find_inst "u_estimator/hit_thr1\[0\]_reg"]]] {
  lappend touched [$net getName]
}
foreach net [stitch_scan $flops] {
  lappend touched [$net getName]
}

# routing
set nets [patch_nets $new_insts $touched]
puts "eco: [llength $nets] nets to route again"
destroy_wires $nets
route_patch $out_dir/6_final_drc.rpt

# fill and views
filler_placement $fill_cells
global_connect
check_placement
check_supplies
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells $fill_cells $out_dir/6_final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
