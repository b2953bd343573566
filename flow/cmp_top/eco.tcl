# Timing ECO of the routed top.
# The partitions' ECO stage puts a repeater halfway between a slow net's
# driver and loads, and at the top many of those points lie over a
# partition: its first round ended with 7,181 routing violations. Here a slow
# net's repeater goes halfway along its routed wire, the cells on the
# extracted wires are only resized for setup, and hold is repaired with
# buffers beside the registers, which stand in the top's own area.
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
# Nets that the repairs make or change lose their extracted parasitics, and
# with no estimate source the resizer timed them on the libraries' wire-load
# models (EST-0027): in the second round of the rebuild at 288a730 a hold
# buffer on m_axis_tready's paths was timed with 0.5 fF on its output, got
# 2.1 fF once placed and routed, and setup at u_merge/m_axis_tdata[88] went
# from +29.6 ps in the repair to -6.1 ps after the route. Placement
# estimates are made for every net first, and the extracted wires are read
# over them, so that only the repairs' nets are estimated.
estimate_parasitics -placement
read_spef $out_dir/$in_stage.spef

# port budgets as flat timing counts them
# Flat timing counts the port budgets from the register nearest the mean
# arrival of every level's registers, which the top's own timing does not
# see: in the runs of 66888e2 that mean stood 18 ps after the top's
# registers' mean at SS (886.4 against 868.1 ps), and m_axis_tready to
# u_merge/error_read_ptr read -6.4 ps flat where the top's whole run read
# +5.0 ps. That register is estimated here from the top's registers and each
# partition's clock pin plus its view's insertion, weighted by registers.
# OpenSTA keeps one input or output delay for a port and clock edge, so a
# budget given again from another reference with -add_delay replaces the
# first: the rounds up to d7c7377 repaired every port path against the flat
# reference alone, and on the rebuild at c034220 the top's sign-off read the
# stream inputs' hold +3.4 ps at SS where this stage had read +8.5 ps. The
# SDC's budgets are therefore replayed with the reference that binds each
# check: for setup the later one on inputs and the earlier one on outputs,
# for hold the other way round.
proc read_figure {file} {
  set channel [open $file]
  set value [string trim [read $channel]]
  close $channel
  if {![string is double -strict $value]} {
    error "$file: no figure"
  }
  return $value
}

proc flat_port_reference {} {
  lassign [::clock_arrival::measure core_clk] clock pins means
  set flat [dict create]
  foreach corner [dict keys $means] {
    set count [dict size $pins]
    set sum [expr {$count * [dict get $means $corner] * 1e12}]
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] || [string match fake* [$master getName]]} continue
      set view build/[$master getName]/abstract/[$master getName]_$corner
      set pin [clock_arrival_at [$inst getName]/clk $corner]
      if {$pin eq ""} {
        error "[$inst getName]/clk has no clock arrival"
      }
      set registers [read_figure $view.registers]
      set sum [expr {$sum + $registers * ($pin + [read_figure $view.insertion])}]
      incr count $registers
    }
    dict set flat $corner [expr {$sum / $count * 1e-12}]
    puts [format "eco: registers' mean at %s %.1f ps at the top, %.1f ps over every level" \
      $corner [expr {[dict get $means $corner] * 1e12}] [expr {$sum / $count}]]
  }
  # the register nearest that mean at every corner, as the SDC's own choice
  set best ""
  set best_offset 1.0
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set offset 0.0
    dict for {corner time} [dict get $rising $clock] {
      set offset [expr {max($offset, abs($time - [dict get $flat $corner]))}]
    }
    if {$offset < $best_offset} {
      set best $pin
      set best_offset $offset
    }
  }
  if {$best eq ""} {
    error "no register for the flat port budgets"
  }
  puts [format "eco: flat port budgets from %s, %.1f ps from that mean" [sta::get_full_name $best] [expr {$best_offset * 1e12}]]
  set top [dict get $means slow]
  set all [dict get $flat slow]
  return [list [list -clock $clock -reference_pin $best] [expr {($all - $top) * 1e12}]]
}
lassign [flat_port_reference] flat_reference flat_lead_ps
set top_reference [at_mean_arrival core_clk]
puts [format "eco: top port budgets from %s; the flat reference stands %+.1f ps from the top's mean" \
  [sta::get_full_name [lindex $top_reference 3]] $flat_lead_ps]
if {$flat_lead_ps >= 0} {
  set late_reference $flat_reference
  set early_reference $top_reference
} else {
  set late_reference $top_reference
  set early_reference $flat_reference
}

# the SDC's port budgets, from input_reference on inputs and
# output_reference on outputs
proc port_budgets {sdc input_reference output_reference} {
  set ::eco_input_reference $input_reference
  set ::eco_output_reference $output_reference
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set replayed 0
  foreach line [split $text \n] {
    if {[regexp {^set (stream_inputs|stream_outputs) } $line]} {
      uplevel #0 $line
    } elseif {[regexp {^set_input_delay \{\*\}\$outside } $line]} {
      uplevel #0 [string map {{$outside} {$::eco_input_reference}} $line]
      incr replayed
    } elseif {[regexp {^set_output_delay \{\*\}\$outside } $line]} {
      uplevel #0 [string map {{$outside} {$::eco_output_reference}} $line]
      incr replayed
    } elseif {[regexp {^set_(input|output)_delay } $line]} {
      error "$sdc: a port budget without the port reference: $line"
    }
  }
  if {!$replayed} {
    error "$sdc: no port budgets"
  }
}
proc setup_budgets {} {
  port_budgets constraints/$::block.func.sdc $::late_reference $::early_reference
}
proc hold_budgets {} {
  port_budgets constraints/$::block.func.sdc $::early_reference $::late_reference
}
setup_budgets

proc eco_figures {label} {
  hold_budgets
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  setup_budgets
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts [format "eco %s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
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

# port registers' leaves
# The tree stage aligns the port registers' leaves on placement estimates.
# On the routed wires of the trial build of 8423cdc, 21 of the 362 port
# registers stood more than 46.9 ps from the registers' mean at SS, the leaf
# of u_merge/m_axis_tdata 48.7 ps before it. A leaf whose port registers
# come more than early_leaf_ps early at SS takes delay buffers in front of it.
set early_leaf_ps 25.0
set leaf_delay_step_ps 22.0
set port_clock_pins [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {core_clk scan_clk scan_en scan_mode} || [string match scan_* $name]} continue
  # get_fanin stops OpenROAD with a segmentation fault here, so an output's
  # registers are the startpoints of its paths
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
set register_mean [mean_register_arrival slow]
set leaves [dict create]
foreach name [dict keys $port_clock_pins] {
  set arrival [clock_arrival_at $name slow]
  if {$arrival eq ""} {
    error "$name has no clock arrival"
  }
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
  dict lappend leaves [get_full_name [get_cells -of_objects $driver]] [expr {$arrival - $register_mean}]
}
set leaf_delays 0
dict for {leaf offsets} $leaves {
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  if {$offset >= -$early_leaf_ps} continue
  set count [expr {int(-$offset / $leaf_delay_step_ps + 0.5)}]
  set input [get_pins $leaf/A]
  lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $gate_delay_buffer -load_pins [get_pins $leaf/A] \
      -location [list [microns $x] [microns $y]] \
      -buffer_name eco_clk_delay_$leaf_delays -net_name eco_clk_delay_net_$leaf_delays
    incr leaf_delays
  }
  puts [format "eco: %s leads the registers' mean by %.1f ps at its %d port registers, %d delay buffers" \
    $leaf [expr {-$offset}] [llength $offsets] $count]
}
puts "eco: [dict size $port_clock_pins] port registers, $leaf_delays delay buffers ahead of early leaves"

# port registers onto another leaf
# The early leaves above take delay, but nothing moved a late register: the
# whole run of the top of f9cfc2e read port skew 55.7 ps at SS on
# u_estimator/e2_next_count[6] (at most 46.9 ps). And a register that takes
# an input's budget on an early leaf gains setup on a later one:
# u_merge/error_read_ptr stood 18 ps before the mean on the wires of that
# build. As in the lane's port-skew stage, a port register more than
# late_register_ps after the mean moves onto the leaf of its clock gate,
# within reach, whose registers stand nearest the mean; and a register at the
# end of an input's path with less than input_setup_aim_ps of setup moves
# onto the leaf that gives it that much, or onto the latest one that stands
# no more than late_register_ps after the mean. Both leaf nets are routed
# again, and the hold repair below takes up the moved registers' paths.
set late_register_ps 35.0
set input_setup_aim_ps 25.0
set leaf_reach_um 40.0
# A leaf takes moved registers only up to leaf_sink_limit sinks. In the
# rebuild at c034220 the first round moved 19 registers onto
# clknet_leaf_83 (39 sinks, 31 x 22 um), 9 onto clknet_leaf_81 (29) and 6
# onto clknet_leaf_69 (26), and the top's sign-off read their clock pins'
# slew at TT at 93.1, 61.3 and 67.8 ps (at most 60); leaves of up to 24
# sinks stayed under 49 ps. The tree stage builds leaves of at most
# clock_cluster_size (20) sinks.
set leaf_sink_limit [expr {$clock_cluster_size + 4}]
# A late register's own leaf buffer drives a long wire: on the same build
# e2_next_count[6]'s BUFx4, about 114 um from it, gave its clock pin 78.5 ps
# of slew at TT, so the stage's own leaf buffers are BUFx12f. A BUFx12f there
# still gave 65.4 ps (rebuild at da6f969, the register 18.6 ps before the
# mean at SS), so a wire longer than own_leaf_split_um gets a second buffer
# halfway; on the rebuild at 9bbdd84 the top's sign-off read no clock pin
# over 57.6 ps.
set own_leaf_buffer BUFx12f_ASAP7_75t_L
set own_leaf_split_um 60.0
# the point halfway along one of the two L-shaped paths from (x0, y0) to
# (x1, y1), in um, that lies outside every partition, or "" for none
proc halfway_outside_partitions {x0 y0 x1 y1} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {cmp_lane cmp_chain}} continue
    set box [$inst getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set sx [expr {$x1 >= $x0 ? 1.0 : -1.0}]
  set sy [expr {$y1 >= $y0 ? 1.0 : -1.0}]
  set half [expr {($dx + $dy) / 2.0}]
  # across first, then up or down; and the other way round
  set points [list \
    [expr {$half <= $dx ? [list [expr {$x0 + $sx * $half}] $y0] : [list $x1 [expr {$y0 + $sy * ($half - $dx)}]]}] \
    [expr {$half <= $dy ? [list $x0 [expr {$y0 + $sy * $half}]] : [list [expr {$x0 + $sx * ($half - $dy)}] $y1]}]]
  foreach point $points {
    lassign $point px py
    set inside 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$px > $bx0 - 2.0 && $px < $bx1 + 2.0 && $py > $by0 - 2.0 && $py < $by1 + 2.0} {
        set inside 1
      }
    }
    if {!$inside} {
      return $point
    }
  }
  return ""
}
set leaf_sinks [dict create]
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
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match BUF* [$master getName]] || [string match HB* [$master getName]]
        || [string match ICG* [$master getName]] || [string match fake* [$master getName]]} {
      set leaf 0
    }
    lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {!$leaf || $driver eq "" || ![llength $sinks]} continue
  lassign [[$driver findITerm Y] getAvgXY] found x y
  lappend leaves [list $net $x $y [lindex $sinks 0] [expr {[mean_arrival $sinks slow] - $register_mean}]]
  dict set leaf_sinks [$net getName] [llength $sinks]
}
# registers at the end of an input's paths, with their worst setup slack
set input_ends [dict create]
foreach port [get_ports {s_axis_* m_axis_tready}] {
  if {[get_property $port direction] ne "input"} continue
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $input_setup_aim_ps] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK]
    if {$clock_pin eq ""} continue
    set slack [get_property $path slack]
    set name [get_full_name $clock_pin]
    if {![dict exists $input_ends $name] || $slack < [dict get $input_ends $name]} {
      dict set input_ends $name $slack
    }
  }
}
# Sign-off counts the scan ports' registers among the port registers
# (u_estimator/e2_next_count[6] is the last of chain 40 and drives
# scan_out[40]), so they are judged for lateness here too.
set scan_clock_pins [dict create]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  if {[get_property $port direction] eq "input"} {
    set found [get_fanout -from $port -endpoints_only -flat]
  } else {
    set found [lmap path [find_timing_paths -to $port -path_delay max -group_path_count 10 \
      -endpoint_path_count 10 -unique_paths_to_endpoint] {get_property $path startpoint}]
  }
  foreach pin $found {
    if {[get_property $pin is_port]} continue
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock_pin ne ""} {
      dict set scan_clock_pins [get_full_name $clock_pin] 1
    }
  }
}
if {![dict size $scan_clock_pins]} {
  error "no register at the scan ports"
}
set moved_leaf_nets [dict create]
set moved 0
foreach name [lsort -unique [concat [dict keys $port_clock_pins] [dict keys $scan_clock_pins] [dict keys $input_ends]]] {
  set offset [expr {[clock_arrival_at $name slow] - $register_mean}]
  if {$offset > $late_register_ps} {
    set target 0.0
    set why "late"
  } elseif {[dict exists $input_ends $name]} {
    set slack [dict get $input_ends $name]
    set target [expr {min($offset + $input_setup_aim_ps - $slack, $late_register_ps)}]
    set why [format "%.1f ps of input setup" $slack]
    if {$target < $offset + 5.0} continue
  } else {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set old_net [$iterm getNet]
  set db_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set gate [expr {[dict exists $gate_of_pin $db_name] ? [dict get $gate_of_pin $db_name] : "?"}]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_miss [expr {abs($offset - $target)}]
  foreach leaf $leaves {
    lassign $leaf net dx dy first leaf_offset
    if {[$net getName] eq [$old_net getName] || ![dict exists $gate_of_pin $first]
        || [dict get $gate_of_pin $first] ne $gate} continue
    if {[microns [expr {abs($dx - $x) + abs($dy - $y)}]] > $leaf_reach_um} continue
    if {$leaf_offset > $late_register_ps} continue
    if {[dict get $leaf_sinks [$net getName]] >= $leaf_sink_limit} continue
    set miss [expr {abs($leaf_offset - $target)}]
    if {$miss < $best_miss} {
      set best $leaf
      set best_miss $miss
    }
  }
  if {$best eq "" && $why eq "late"} {
    # A late register with no better leaf gets a leaf buffer of its own,
    # beside the driver of one of the tree's nets above its leaf, chosen by
    # an estimate of its arrival there: the driver's, 20 ps for the buffer and
    # 0.35 ps for each um to the register. On the routed top of 66888e2,
    # e2_next_count[6]'s leaf, at the die's west end 128 um from the buffer
    # above, was 55 ps late as a whole, and a buffer of its own on the net
    # above, beside the register, left it at +57 ps: the slow edge at the end
    # of that net's wire came through. Beside the driver two levels up
    # (-36.4 ps, 138 um away) it came to +33.8 ps after the route, 70 ps
    # after that driver, which gives the figures of the estimate.
    set above ""
    set above_estimate ""
    set net $old_net
    while {1} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} break
      set driver_inst [$driver getInst]
      set master [[$driver_inst getMaster] getName]
      if {$net ne $old_net} {
        set arrival [clock_arrival_at "[$driver_inst getName]/[[$driver getMTerm] getName]" slow]
        lassign [$driver getAvgXY] found dx dy
        if {$arrival ne ""} {
          set estimate [expr {$arrival - $register_mean + 20.0 + 0.35 * [microns [expr {abs($dx - $x) + abs($dy - $y)}]]}]
          if {$above eq "" || abs($estimate) < abs($above_estimate)} {
            set above $net
            set above_estimate $estimate
            set above_x [microns $dx]
            set above_y [microns $dy]
          }
        }
      }
      if {![string match BUF* $master]} break
      set input [$driver_inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
    if {$above eq "" || abs($above_estimate) >= abs($offset)} {
      puts [format "eco: %s at %+.1f ps (%s) has no better leaf and no better net above its own" $name $offset $why]
      continue
    }
    $iterm disconnect
    $iterm connect $above
    insert_buffer -buffer_cell $own_leaf_buffer -load_pins [get_pins $name] \
      -location [list $above_x $above_y] \
      -buffer_name eco_port_leaf_$moved -net_name eco_port_leaf_net_$moved
    set span [expr {abs($above_x - [microns $x]) + abs($above_y - [microns $y])}]
    if {$span > $own_leaf_split_um} {
      set half [halfway_outside_partitions $above_x $above_y [microns $x] [microns $y]]
      if {$half eq ""} {
        puts [format "eco: %s's own leaf wire of %.0f um has no halfway point outside the partitions" $name $span]
      } else {
        insert_buffer -buffer_cell $own_leaf_buffer -load_pins [get_pins $name] -location $half \
          -buffer_name eco_port_leaf_half_$moved -net_name eco_port_leaf_half_net_$moved
        puts [format "eco: %s's own leaf wire of %.0f um is split at %s" $name $span $half]
      }
    }
    dict set moved_leaf_nets [$old_net getName] $old_net
    dict set moved_leaf_nets [$above getName] $above
    incr moved
    puts [format "eco: %s at %+.1f ps (%s) has no better leaf within %.0f um and gets a leaf of its own on %s, at about %+.1f ps" \
      $name $offset $why $leaf_reach_um [$above getName] $above_estimate]
    continue
  }
  if {$best eq ""} {
    puts [format "eco: %s at %+.1f ps (%s) has no better leaf within %.0f um" $name $offset $why $leaf_reach_um]
    continue
  }
  set net [lindex $best 0]
  $iterm disconnect
  $iterm connect $net
  dict incr leaf_sinks [$net getName]
  if {[dict exists $leaf_sinks [$old_net getName]]} {
    dict incr leaf_sinks [$old_net getName] -1
  }
  dict set moved_leaf_nets [$old_net getName] $old_net
  dict set moved_leaf_nets [$net getName] $net
  incr moved
  puts [format "eco: %s at %+.1f ps (%s) moved from %s to %s, whose registers stand %+.1f ps from the mean" \
    $name $offset $why [$old_net getName] [$net getName] [lindex $best 4]]
}
puts "eco: $moved port registers moved to another leaf"

# slow nets
# A net that the route stage buffered on its placement estimate can still run
# far round a partition, since no layer crosses one in its own direction
# above M6: net10485 of the rebuilt top left a BUFx16f in the channel west of
# the chain partition and ran round its north end to the channel east of it,
# 501 ps of slew at wire6652/A. Each net over the slew target gets a
# repeater at the middle of its routed length, where the route runs outside
# the partitions; a net whose middle lies over a partition keeps its slew.
set slew_target_ps 300
set_max_transition $slew_target_ps [current_design]
set repeater_cell BUFx12f_ASAP7_75t_L
set slow_nets [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} continue
  set slew_ps [expr {$slew < 1e-6 ? $slew * 1e12 : $slew}]
  if {$slew_ps <= $slew_target_ps} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [string match clk* [get_full_name $net]]} continue
  dict set slow_nets [get_full_name $net] 1
}
puts "eco: [dict size $slow_nets] nets over $slew_target_ps ps of slew"

# the point halfway along a routed net's segments, in decoding order
proc route_middle {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set total 0
  set last ""
  while {1} {
    # opcodes of odb's wire codec: 0 to 3 start a path, 4 and 5 are points,
    # 12 ends the wire
    set op [$decoder next]
    if {$op == 12} break
    if {$op <= 3} {
      set last ""
    } elseif {$op == 4 || $op == 5} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        lappend segments [list $last $point $length]
        incr total $length
      }
      set last $point
    }
  }
  set half [expr {$total / 2.0}]
  foreach segment $segments {
    lassign $segment from to length
    if {$half <= $length} {
      set share [expr {$length ? $half / $length : 0.0}]
      return [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
    }
    set half [expr {$half - $length}]
  }
  return ""
}

set macro_boxes {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set repeaters 0
foreach name [dict keys $slow_nets] {
  set net [get_nets $name]
  set db_net [sta::sta_to_db_net $net]
  set loads [lmap pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set pin
  }]
  set middle [route_middle $db_net]
  if {![llength $loads] || $middle eq ""} {
    puts "eco: $name has no routed middle"
    continue
  }
  lassign $middle x y
  set covered 0
  foreach box $macro_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set covered 1
    }
  }
  if {$covered} {
    puts "eco: the middle of $name lies over a partition"
    continue
  }
  insert_buffer -buffer_cell $repeater_cell -net $net -load_pins $loads -location [list [microns $x] [microns $y]] \
    -buffer_name eco_repeater_$repeaters -net_name eco_repeater_net_$repeaters
  incr repeaters
}
puts "eco: $repeaters repeaters inserted"

# repair
# Buffer removal crashed the resizer here (signal 11 in stitchTrees, from
# UnbufferMove), so the setup repair only resizes and swaps pins.
# The whole run of af26673 read setup -4.7 ps from m_axis_tready where this
# stage's own timing had read +4.5 ps, and that of 66888e2 +5.0 ps where it
# had read +16.1 ps; flat timing read that path 12 ps below this stage's
# estimate with both port references. So the repair aims 25 ps above zero,
# and the hold repair, as the top's other hold repairs (repair_hold_top),
# keeps that much setup: on the rebuild of b3a8557 its 215 buffers of the
# second round took setup from 15 ps or more to +4.5 ps.
set eco_setup_margin 25
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
set lanes [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]
set_timing_derate -early [expr {0.95 - $lane_hold_derate}] -cell_delay $lanes
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_cells
# The hold repair runs on the hold budgets, where an input path has the
# flat reference's lead more setup than on the setup budgets, so its setup
# margin is raised by that lead.
hold_budgets
repair_timing -hold -hold_margin $hold_margin -setup_margin [expr {$eco_setup_margin + max(0.0, $flat_lead_ps)}] \
  -max_buffer_percent 2
setup_budgets
set_dont_use $hold_cells
set_timing_derate -early 0.95 -cell_delay $lanes

# The partitions turn a hold buffer over a spread net into a plain buffer.
# Here that left hold at -71.8 ps after 291 such changes, and the top's hold
# buffers stand beside their registers, so they stay as the repair put them.
report_worst_slack -max -digits 1
hold_budgets
report_worst_slack -min -digits 1
setup_budgets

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
# the repairs' nets again on their legal places
report_worst_slack -max -digits 1
hold_budgets
report_worst_slack -min -digits 1
setup_budgets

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
# Nets that the input stage's detailed route left in violation are routed
# again with new guides: with the range at M7, the rebuild of cd386cf ended
# its detailed route with 3 violations at u_lane0's east pins.
set in_report [expr {$in_stage eq "5_2_route" ? "$out_dir/5_route_drc.rpt" : "$out_dir/${in_stage}_drc.rpt"}]
if {[file exists $in_report]} {
  set violating [report_violation_nets $in_report]
  puts "eco: [llength $violating] nets in violation in $in_report"
  foreach net $violating {
    dict set touched [$net getName] $net
  }
} else {
  puts "eco: $in_report does not exist"
}
dict for {name net} $moved_leaf_nets {
  dict set touched $name $net
}
puts "eco: $changed instances added, resized or moved, [dict size $touched] nets to route again"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# clock wires beside the partitions
# In the rebuild at 288a730 the second round took up
# clknet_5_16__leaf_clk_register_root_net_regs, which no edit had touched,
# because its clean first-round wire was cut on a cell line over one of its
# loads 40 um south-east of u_lane2. Its driver stands 1.6 um west of
# u_lane2's west edge and its loads lie south of the lane, so its wire runs
# 50 um down that edge (M3, 0.21 um outside it), and every route of it again
# left M6 line-ends 0.003 to 0.07 um outside the edge, within spacing of the
# lane's M6, through 64 iterations and two routes again. A clock net that
# this round did not touch and whose kept wire comes within 0.5 um of a
# partition's edge therefore keeps its wire: it is marked special while the
# cut wires are cleared, which passes over special nets.
proc clock_wires_beside_partitions {touched margin_um} {
  set block [ord::get_db_block]
  set margin [dbu $margin_um]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {cmp_lane cmp_chain}} continue
    set box [$inst getBBox]
    lappend edges [list [$inst getName] \
      [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] \
      [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
      [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
  }
  if {![llength $edges]} {
    error "eco: the top has no partition instance"
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    if {[dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set beside ""
    $paths begin $wire
    while {$beside eq "" && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        foreach edge $edges {
          lassign $edge name ox0 oy0 ox1 oy1 ix0 iy0 ix1 iy1
          # within the box grown by the margin, and not inside the box
          # shrunk by it
          if {$x1 < $ox0 || $x0 > $ox1 || $y1 < $oy0 || $y0 > $oy1} continue
          if {$x0 > $ix0 && $x1 < $ix1 && $y0 > $iy0 && $y1 < $iy1} continue
          set beside $name
          break
        }
        if {$beside ne ""} break
      }
    }
    if {$beside eq ""} continue
    puts "eco: [$net getName] keeps its wire beside $beside"
    lappend kept $net
  }
  puts "eco: [llength $kept] clock nets beside a partition keep their wires"
  return $kept
}
set kept_clock_nets [clock_wires_beside_partitions $touched 0.5]
foreach net $kept_clock_nets {
  $net setSpecial
}
clear_wires_cut_on_pins
foreach net $kept_clock_nets {
  $net clearSpecial
}

# keep-outs beside the partitions
# The detailed router took the first M3 and M5 tracks outside u_lane0's east
# edge for three nets and left their jogs on M4 and M6 within spacing of the
# lane's blocked layers, through 64 iterations and two routes again (route
# stage and this stage's first round). Blockages on M3 and M5 beside the east
# and west edges of every partition keep the ECO's routes off those tracks.
# With them, two stream nets of merge queue 1 dropped from M7 just inside the
# lane's edge and shorted their M6 landing to the lane's blocked M6, so M7 is
# blocked over the outer 0.5 um of those edges too.
# They are removed again before the database is written, since the layout
# under them is judged against the partitions' real shapes.
proc partition_keepouts {width_um} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set width [dbu $width_um]
  set inner [dbu 0.5]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {cmp_lane cmp_chain}} continue
    set box [$inst getBBox]
    foreach layer_name {M3 M5} {
      set layer [$tech findLayer $layer_name]
      lappend keepouts [odb::dbObstruction_create $block $layer \
        [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
      lappend keepouts [odb::dbObstruction_create $block $layer \
        [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
    }
    set layer [$tech findLayer M7]
    lappend keepouts [odb::dbObstruction_create $block $layer \
      [$box xMin] [$box yMin] [expr {[$box xMin] + $inner}] [$box yMax]]
    lappend keepouts [odb::dbObstruction_create $block $layer \
      [expr {[$box xMax] - $inner}] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "eco: [llength $keepouts] keep-outs beside the partitions"
  return $keepouts
}
set keepouts [partition_keepouts 0.16]

# The rebuilt top's first round left its incremental route congested
# (GRT-0116) after 867 nets were taken up, though the route stage had no
# overflow. The detailed router is left to clear the few edges over.
global_route -end_incremental -allow_congestion
# The database keeps the router's layer range, and the detailed router takes
# its top layer from there: with M8 left in, it put 53 nets on M8 (whole run
# at af26673). The range goes back to M7 before the detailed route; the
# guides use no M8.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
# A net that the routes again leave in violation is routed once more with
# the violations' areas blocked on their layers, 0.3 um round each: in the
# rebuild at 288a730 the second round left clknet_5_16's M6 line-ends 0.003
# to 0.07 um outside u_lane2's west edge, within spacing of the lane's M6,
# through its two routes again (and with M6 kept out beside the edges, at
# 1ecf578, inside that keep-out). The stage still fails on any violation
# after that. On that round, at 4dffa4b, the routes again left one and then
# two violations on the net, and this last route went from 232 violations to
# 4 that stayed through its next 20 iterations, where the run was stopped:
# the net still has no clean route beside that edge.
if {[catch {detailed_route_incremental $out_dir/${out_stage}_drc.rpt 64} message]} {
  puts "eco: $message"
  set channel [open $out_dir/${out_stage}_drc.rpt]
  set text [read $channel]
  close $channel
  set tech [[ord::get_db] getTech]
  set areas {}
  foreach {match x0 y0 x1 y1 layer_name} [regexp -all -inline \
      {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "$out_dir/${out_stage}_drc.rpt names layer $layer_name, which the kit does not have"
    }
    lappend areas [odb::dbObstruction_create $block_db $layer [dbu [expr {$x0 - 0.3}]] \
      [dbu [expr {$y0 - 0.3}]] [dbu [expr {$x1 + 0.3}]] [dbu [expr {$y1 + 0.3}]]]
  }
  set nets [report_violation_nets $out_dir/${out_stage}_drc.rpt]
  if {![llength $areas] || ![llength $nets]} {
    error "eco: the route failed with no violation area to block: $message"
  }
  puts "eco: [llength $nets] nets routed again with [llength $areas] violation areas blocked"
  set_routing_layers -signal M2-$router_top_layer -clock M4-$router_top_layer
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  detailed_route_incremental $out_dir/${out_stage}_drc.rpt 64
  foreach area $areas {
    odb::dbObstruction_destroy $area
  }
}
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
global_connect
write_db $out_dir/$out_stage.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$out_stage.spef
read_spef $out_dir/$out_stage.spef
eco_figures "after the ECO"
