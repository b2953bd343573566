# Port registers far from the registers' mean clock arrival, after the ECO
# rounds. The lane's tree aligns the leaves on placement estimates, and in the
# whole run of f9cfc2e u_reset_tree/release_q stood 52.7 ps after the mean at
# SS (at most 46.9 ps). Such a register is moved onto the leaf under the same
# clock gate, within reach, whose registers' mean is nearest the lane's mean,
# and the two leaf nets are routed again.
source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/timing.tcl
source flow/lib/eco_route.tcl
set block $::env(BLOCK)
set out_dir build/$block
source flow/$block/setup.tcl
source flow/$block/clock.tcl
set in_stage 5_4_eco
set out_stage 5_5_skew

read_libs $macros
read_db $out_dir/$in_stage.odb
read_tree_constraints constraints/$block.func.sdc
set_wire_parasitics
set_dont_use $dont_use_cells
read_spef $out_dir/$in_stage.spef
set block_db [ord::get_db_block]

# port registers
set port_clock_pins [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk scan_en} || [string match scan_* $name]} continue
  if {[get_property $port direction] eq "input"} {
    set found [get_fanout -from $port -endpoints_only -flat]
  } else {
    set found [lmap path [find_timing_paths -to $port -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint] {get_property $path startpoint}]
  }
  foreach pin $found {
    if {[get_property $pin is_port]} continue
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock_pin ne ""} {
      dict set port_clock_pins [get_full_name $clock_pin] 1
    }
  }
}

# leaves and their gates
set gate_of_pin [dict create]
dict for {gate pins} [clock_gate_groups] {
  foreach pin $pins {
    dict set gate_of_pin $pin $gate
  }
}
set leaves {}
foreach net [$block_db getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master] || [string match fake* $master]} {
      set leaf 0
    }
    lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {!$leaf || $driver eq "" || ![llength $sinks]} continue
  lappend leaves [list $net $driver $sinks]
}

set skew_target_ps 35.0
set reach_um 40.0
set register_mean [mean_register_arrival slow]
puts [format "skew: %d port registers, %d leaves, registers' mean %.1f ps" \
  [dict size $port_clock_pins] [llength $leaves] $register_mean]

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
set_global_routing_layer_adjustment M2 0.4
global_route -start_incremental
set touched [dict create]
foreach name [dict keys $port_clock_pins] {
  set arrival [clock_arrival_at $name slow]
  if {$arrival eq ""} {
    error "$name has no clock arrival"
  }
  if {abs($arrival - $register_mean) <= $skew_target_ps} continue
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set old_net [$iterm getNet]
  set gate [expr {[dict exists $gate_of_pin $name] ? [dict get $gate_of_pin $name] : "?"}]
  lassign [$iterm getAvgXY] found x y

  set best ""
  set best_offset [expr {abs($arrival - $register_mean)}]
  foreach leaf $leaves {
    lassign $leaf net driver sinks
    if {[$net getName] eq [$old_net getName]} continue
    set first [lindex $sinks 0]
    if {![dict exists $gate_of_pin $first] || [dict get $gate_of_pin $first] ne $gate} continue
    lassign [[$driver findITerm Y] getAvgXY] found dx dy
    if {[microns [expr {abs($dx - $x) + abs($dy - $y)}]] > $reach_um} continue
    set offset [expr {abs([mean_arrival $sinks slow] - $register_mean)}]
    if {$offset < $best_offset} {
      set best $net
      set best_offset $offset
    }
  }
  if {$best eq ""} {
    puts [format "skew: %s at %+.1f ps has no better leaf within %.0f um" $name [expr {$arrival - $register_mean}] $reach_um]
    continue
  }
  $iterm disconnect
  $iterm connect $best
  dict set touched [$old_net getName] $old_net
  dict set touched [$best getName] $best
  puts [format "skew: %s at %+.1f ps moved from %s to %s, whose registers stand %.1f ps from the mean" \
    $name [expr {$arrival - $register_mean}] [$old_net getName] [$best getName] $best_offset]
}

# route the changed leaves again
proc route_again {nets drc_report} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  clear_wires_cut_on_pins
  global_route -end_incremental
  detailed_route_incremental $drc_report 64
}
route_again [dict values $touched] $out_dir/${out_stage}_leaves_drc.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${out_stage}_leaves.spef
read_spef $out_dir/${out_stage}_leaves.spef
puts [format "skew: after the moves, setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# A register moved to an earlier leaf launches earlier, so its loads are
# repaired for hold on the new wires, as in the ECO rounds.
set before [dict create]
foreach inst [$block_db getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_hold $hold_margin 2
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
set touched [dict create]
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
puts "skew: [dict size $touched] nets of hold buffers to route"
route_again [dict values $touched] $out_dir/${out_stage}_drc.rpt
global_connect
write_db $out_dir/$out_stage.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$out_stage.spef
read_spef $out_dir/$out_stage.spef
foreach name [dict keys $port_clock_pins] {
  set offset [expr {[clock_arrival_at $name slow] - $register_mean}]
  if {abs($offset) > $skew_target_ps} {
    puts [format "skew: %s stays at %+.1f ps" $name $offset]
  }
}
puts [format "skew: setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_check_types -max_slew -max_capacitance -violators -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
