source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/timing.tcl
source flow/lib/eco_route.tcl
source eco/patch.tcl
set block cmp_chain
source flow/$block/setup.tcl
set base_db [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/$block/6_final.odb"}]
set out_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco/$block"}]
set patch_netlist $out_dir/patch.v

read_libs $macros
read_db $base_db
set block_db [ord::get_db_block]

set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
remove_fillers

# base timing
# The base's own extracted wires are read where they lie beside its database.
# The newest extraction is taken, since a build with fewer ECO rounds than an
# earlier one leaves that build's later rounds behind, and they sort last.
read_tree_constraints constraints/$block.func.sdc
set base_spef ""
foreach file [glob -nocomplain [file dirname $base_db]/5_*_eco.spef] {
  if {$base_spef eq "" || [file mtime $file] > [file mtime $base_spef]} {
    set base_spef $file
  }
}
if {$base_spef ne ""} {
  read_spef $base_spef
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}
puts [format "eco: base setup %.1f ps, hold %.1f ps (%s)" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] $base_spef]

# layers as in the route stage
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
set_global_routing_layer_adjustment M2 0.4
global_route -start_incremental

# copies of a net behind its repeaters, each as {net inverted slack driver}
proc net_copies {net} {
  set copies {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry candidate inverted
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack eq "" || $slack eq "INF"} {
          set slack 1e6
        }
        lappend copies [list $candidate $inverted $slack $inst]
      } elseif {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inverted ^ [is_inverter $inst]}]]
        }
      }
    }
  }
  return $copies
}

proc best_copy {copies inverted} {
  set best ""
  foreach copy $copies {
    if {[lindex $copy 1] != $inverted} continue
    if {$best eq "" || [lindex $copy 2] > [lindex $best 2]} {
      set best $copy
    }
  }
  return $best
}

# taps
# The offers come from the read queues' own valid_q and blocked_q, which
# reach the crossbar only through the offer logic, so no crossbar net is
# loaded. Each register is read from its copy with the most setup slack,
# mostly a scan or hold branch. Where only the other polarity has a copy with
# tap_slack to spare, a tap inverter is hung on that copy.
set cells [read_patch $patch_netlist]
set tap_slack 100.0
set ports [dict create]
set touched {}
set new_insts {}
set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
set tap_inverters 0
for {set lane 0} {$lane < 4} {incr lane} {
  for {set queue 0} {$queue < 2} {incr queue} {
    set port [expr {2 * $lane + $queue}]
    for {set entry 0} {$entry < 4} {incr entry} {
      set index [expr {4 * $port + $entry}]
      foreach {name register inverted} [list "valid\[$index\]" valid_q 1 "blocked_n\[$index\]" blocked_q 0] {
        set flop [find_inst "u_lane${lane}_rd${queue}/${register}\[$entry\]_reg"]
        set copies [net_copies [[$flop findITerm QN] getNet]]
        set direct [best_copy $copies $inverted]
        set other [best_copy $copies [expr {!$inverted}]]
        if {$direct ne "" && ([lindex $direct 2] >= $tap_slack || $other eq "" || [lindex $other 2] < $tap_slack)} {
          dict set ports $name [lindex $direct 0]
          puts [format "eco: %s from %s, %.1f ps of slack" $name [[lindex $direct 0] getName] [lindex $direct 2]]
          continue
        }
        set inverter [odb::dbInst_create $block_db $inverter_master [escaped "u_arbiter/eco_tap_$name"]]
        set net [odb::dbNet_create $block_db [escaped "u_arbiter/eco_tap_net_$name"]]
        [$inverter findITerm A] connect [lindex $other 0]
        [$inverter findITerm Y] connect $net
        lappend new_insts $inverter
        lappend touched [[lindex $other 0] getName]
        dict set ports $name $net
        incr tap_inverters
        puts [format "eco: %s through an inverter on %s, %.1f ps of slack" $name [[lindex $other 0] getName] [lindex $other 2]]
      }
    }
  }
}
puts "eco: $tap_inverters tap inverters"

# Each grant is read through two buffers of their own beside the OR gate that
# drives read_granted, so that neither that x1 gate nor the read queue's
# buffer behind it carries the long wires to the patch. One serves the lane's
# own count and starved gates, the other the copies beside the other lanes'
# order gates, since one buffer for both took 57 ps to drive 23 fF. They are
# SLVT, because the grants come late. The buffers are legalized at once, with
# every other cell locked.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set tap_buffers {}
for {set port 0} {$port < 8} {incr port} {
  set source [find_net "read_granted\[$port\]"]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lappend touched [$source getName]
  foreach {name suffix} {granted "" granted_copy _copy} {
    set buffer [odb::dbInst_create $block_db $buffer_master [escaped "u_arbiter/eco_tap_granted$suffix\[$port\]"]]
    set net [odb::dbNet_create $block_db [escaped "u_arbiter/eco_tap_net_granted$suffix\[$port\]"]]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    lappend tap_buffers $buffer
    lappend touched [$net getName]
    dict set ports "$name\[$port\]" $net
  }
}
set locked {}
foreach inst [$block_db getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $tap_buffers} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $tap_buffers] grant buffers"

# sinks of a net behind its buffers and inverters, with the number of
# inversions on the way; a hold buffer counts as a sink, so that it moves
# with the scan input behind it
proc order_sinks {net {inverted 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend sinks {*}[order_sinks $next [expr {$inverted ^ [is_inverter $inst]}]]
      }
      continue
    }
    lappend sinks [list $iterm $inverted]
  }
  return $sinks
}

# bank order
# funded_q feeds both the lane's credit update and the port order at every
# bank, and only the order takes the new ahead term. The register's output
# net stays with the order logic and is driven by the patch from here on. The
# sinks whose cone reaches no register but the lane's own credit_q and
# funded_q move to a new net on the register's output pin, as does its scan
# path.
set repeaters {}
for {set lane 0} {$lane < 4} {incr lane} {
  set flop [find_inst "u_arbiter/funded_q\[$lane\]_reg"]
  set keep [list [$flop getName]]
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend keep [escaped "u_arbiter/credit_q\[[expr {$lane * 6 + $bit}]\]_reg"]
  }
  set output [$flop findITerm QN]
  set order_net [$output getNet]
  set sinks [order_sinks $order_net]
  lappend repeaters {*}[tree_repeaters $order_net]
  set funded_net [odb::dbNet_create $block_db [escaped "u_arbiter/eco_funded_n\[$lane\]"]]
  $output disconnect
  $output connect $funded_net
  set true_net ""
  set moved 0
  foreach sink $sinks {
    lassign $sink iterm inverted
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      set credit [expr {[[$iterm getMTerm] getName] eq "SI" || [$inst getName] in $keep}]
    } else {
      set credit [reaches_only $iterm $keep]
    }
    if {!$credit} continue
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
    if {!$inverted} {
      $iterm connect $funded_net
    } else {
      if {$true_net eq ""} {
        set true_net [odb::dbNet_create $block_db [escaped "u_arbiter/eco_funded_q\[$lane\]"]]
        set inverter [odb::dbInst_create $block_db $inverter_master [escaped "u_arbiter/eco_funded_inv\[$lane\]"]]
        [$inverter findITerm A] connect $funded_net
        [$inverter findITerm Y] connect $true_net
        lappend new_insts $inverter
      }
      $iterm connect $true_net
    }
    incr moved
  }
  # The chain checks follow the first repeater on a register's output, which
  # must be the hold buffer in front of the scan input, not the new inverter.
  foreach iterm [$funded_net getITerms] {
    if {[string match HB* [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
      $iterm connect $funded_net
    }
  }
  puts "eco: lane $lane, $moved of [llength $sinks] sinks of [$order_net getName] stay on funded_q"
  lappend touched [$order_net getName] [$funded_net getName]
  dict set ports "funded_n\[$lane\]" $funded_net
  dict set ports "ahead_n\[$lane\]" $order_net
}

# Repeaters left without a load by the move are removed.
set removed 0
foreach inst [lreverse $repeaters] {
  set net [output_net $inst]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
  set input_net [[$inst findITerm A] getNet]
  puts "eco: [$inst getName] removed"
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  lappend touched [$input_net getName]
  incr removed
}
puts "eco: $removed repeaters without a load removed"

# patch ports
set arbiter_center [inst_center [find_inst "u_arbiter/funded_q\[0\]_reg"]]
dict set ports rst_n [nearest_copy [find_net rst_n] $arbiter_center]
dict set ports clk ""
puts "eco: reset from [[dict get $ports rst_n] getName]"

set patch_insts [create_patch $cells $ports u_arbiter/]
lappend new_insts {*}$patch_insts
puts "eco: [expr {[llength $new_insts] + [llength $tap_buffers]}] cells added"

# worst slew at the sinks of a net
proc sink_slew {name} {
  set worst 0.0
  foreach iterm [[$::block_db findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# placement
# Each lane's order registers start at its funded_q register, beside which its
# order gate stands, so that their outputs stay short.
place_patch $new_insts
set flops {}
foreach inst $new_insts {
  if {[is_flop $inst]} {
    lappend flops $inst
  }
}
set order_flops {}
set moved_flops {}
for {set lane 0} {$lane < 4} {incr lane} {
  set location [[find_inst "u_arbiter/funded_q\[$lane\]_reg"] getLocation]
  foreach name [list starved_q no_other_starved_q no_lower_starved_q] {
    set flop [$block_db findInst [escaped "u_arbiter/$name\[$lane\]_reg"]]
    if {$flop eq "NULL"} continue
    $flop setLocation {*}$location
    lappend order_flops $flop
    lappend moved_flops $flop
  }
}

# clock
# Each new flop joins a leaf of the funded_q registers' tree near one of that
# leaf's sinks, the closest pairs first. A leaf that takes a flop is routed
# again, and a long leaf went from 37.6 to 93.5 ps of slew at TT that way
# (the limit is 60), so only compact leaves take new flops: at most 22 sinks
# and a slew at SS before the ECO of at most leaf_slew_limit, which leaves out
# the long ones. The risk lies in the new route more than in the added pins,
# so a leaf takes up to five new flops and fewer leaves are routed again. The
# order registers choose first, since they drive the order gates beside
# funded_q. A flop left more than 5 um from every sink of its leaf moves
# beside the nearest one.
set leaf_flops 5
set leaf_slew_limit 42.0
set leaves [clock_leaves [find_inst "u_arbiter/funded_q\[0\]_reg"]]
set leaf_slew [dict create]
foreach leaf $leaves {
  dict set leaf_slew [$leaf getName] [sink_slew [$leaf getName]]
}
set pairs {}
foreach flop [concat $order_flops [lmap flop $flops {expr {$flop in $order_flops ? [continue] : $flop}}]] {
  set point [inst_center $flop]
  foreach leaf $leaves {
    if {[llength [$leaf getITerms]] > 23 || [dict get $leaf_slew [$leaf getName]] > $leaf_slew_limit} continue
    set nearest 1e18
    set nearest_point ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink_point [inst_center [$iterm getInst]]
      set span [distance $sink_point $point]
      if {$span < $nearest} {
        set nearest $span
        set nearest_point $sink_point
      }
    }
    lappend pairs [list $flop $leaf $nearest $nearest_point]
  }
}
set taken [dict create]
set flop_leaf [dict create]
foreach pair [lsort -real -index 2 $pairs] {
  lassign $pair flop leaf span sink_point
  if {[dict exists $flop_leaf [$flop getName]]} continue
  if {[dict exists $taken [$leaf getName]] && [dict get $taken [$leaf getName]] >= $leaf_flops} continue
  dict incr taken [$leaf getName]
  set clock_pin [$flop findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect $leaf
  dict set flop_leaf [$flop getName] $leaf
  lappend touched [$leaf getName]
  puts [format "eco: %s on %s (slew %.1f ps before), %.1f um from its nearest sink" [$flop getName] [$leaf getName] \
    [dict get $leaf_slew [$leaf getName]] [microns $span]]
  if {$span > [dbu 5]} {
    lassign $sink_point x y
    $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] [expr {$y - [[$flop getMaster] getHeight] / 2}]
    if {$flop ni $moved_flops} {
      lappend moved_flops $flop
    }
  }
}
if {[dict size $flop_leaf] != [llength $flops]} {
  error "no clock leaf left for some new flops"
}
if {[llength $moved_flops]} {
  set locked {}
  foreach inst [$block_db getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved_flops} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $moved_flops] flops moved"
}

# The gate that loads each order register sits beside it, since the grants
# reach it from their own buffers, which drive a long wire better than these
# gates do.
set beside {}
foreach flop $order_flops {
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $inst setLocation {*}[$flop getLocation]
      lappend beside $inst
    }
  }
}
set locked {}
foreach inst [$block_db getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $beside} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
place_patch [lmap inst $new_insts {expr {[is_flop $inst] || $inst in $beside ? [continue] : $inst}}]

# Each lane's order gate goes beside its funded_q register, where the order
# net began, so that the register's output and the gate's own net stay short.
set order_gates {}
for {set lane 0} {$lane < 4} {incr lane} {
  set inst [find_inst "u_arbiter/eco_u_ahead$lane"]
  $inst setLocation {*}[[find_inst "u_arbiter/funded_q\[$lane\]_reg"] getLocation]
  lappend order_gates $inst
}
set locked {}
foreach inst [$block_db getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $order_gates} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# earliest clock arrival at a leaf's buffer, in ps
proc leaf_arrival {leaf} {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    }
  }
  return 0
}

# scan
# The new flops form one run of a chain, from the latest clock leaf to the
# earliest, so that no shift path between them meets a later capture clock.
# The run goes into the link between two existing scan flops on the same tree,
# within 40 um of the new flops, whose clocks suit the run's ends best, since
# the ECO repairs no hold. The link's net must have tap_slack to spare, as it
# takes the first new flop. Each new flop then takes the enable of the nearest
# existing scan flop, two at most on one net, and only from a net whose driver
# has enable_slack to spare. A new load slows its net's driver for every sink
# behind it, and the slack at the driver covers those, the bank clock gates'
# enables behind further buffers among them.
set run {}
foreach flop $flops {
  lappend run [list $flop [leaf_arrival [dict get $flop_leaf [$flop getName]]]]
}
set run [lmap entry [lsort -real -decreasing -index 1 $run] {lindex $entry 0}]
set first_arrival [leaf_arrival [dict get $flop_leaf [[lindex $run 0] getName]]]
set last_arrival [leaf_arrival [dict get $flop_leaf [[lindex $run end] getName]]]

set center [list 0 0]
foreach flop $flops {
  lassign [inst_center $flop] x y
  set center [list [expr {[lindex $center 0] + $x}] [expr {[lindex $center 1] + $y}]]
}
set center [list [expr {[lindex $center 0] / [llength $flops]}] [expr {[lindex $center 1] / [llength $flops]}]]

set scan_flops {}
foreach inst [$block_db getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $flops} {
    lappend scan_flops $inst
  }
}
set after ""
set best_key ""
foreach inst $scan_flops {
  set span [distance [inst_center $inst] $center]
  if {$span > [dbu 40] || [[$inst findITerm CLK] getNet] ni $leaves} continue
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq "NULL"} continue
  set before [scan_predecessor $si_net]
  if {$before eq "" || ![string match SDFH* [[$before getMaster] getName]] || [[$before findITerm CLK] getNet] ni $leaves} continue
  set driver_slack 1e6
  foreach iterm [$si_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack ne "INF"} {
        set driver_slack $slack
      }
    }
  }
  if {$driver_slack < $tap_slack} continue
  set risk [expr {max($first_arrival - [leaf_arrival [[$before findITerm CLK] getNet]], \
    [leaf_arrival [[$inst findITerm CLK] getNet]] - $last_arrival)}]
  set key [list [expr {max($risk, 0.0)}] $span]
  if {$best_key eq "" || [lindex $key 0] < [lindex $best_key 0] || \
      ([lindex $key 0] == [lindex $best_key 0] && $span < [lindex $best_key 1])} {
    set after $inst
    set best_key $key
  }
}
if {$after eq ""} {
  error "no scan link within 40 um of the new flops"
}
set after_si [$after findITerm SI]
set previous [$after_si getNet]
set before [scan_predecessor $previous]
$after_si disconnect
lappend touched [$previous getName]
foreach flop $run {
  set iterm [$flop findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $previous
  set previous [[$flop findITerm QN] getNet]
  lappend touched [$previous getName]
}
$after_si connect $previous
puts [format "eco: %d flops stitched between %s and %s, clock %.1f ps later at the run's start and %.1f ps at its end" \
  [llength $run] [$before getName] [$after getName] [expr {$first_arrival - [leaf_arrival [[$before findITerm CLK] getNet]]}] \
  [expr {[leaf_arrival [[$after findITerm CLK] getNet]] - $last_arrival}]]

set enable_slack 100.0
set enable_driver_slack [dict create]
foreach other $scan_flops {
  set net [[$other findITerm SE] getNet]
  if {$net eq "NULL" || [dict exists $enable_driver_slack [$net getName]]} continue
  set slack -1e6
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        set slack 1e6
      }
    }
  }
  dict set enable_driver_slack [$net getName] $slack
}
set enable_taken [dict create]
foreach flop $flops {
  set point [inst_center $flop]
  set best ""
  set best_distance 1e18
  foreach other $scan_flops {
    set net [[$other findITerm SE] getNet]
    if {$net eq "NULL" || [dict get $enable_driver_slack [$net getName]] < $enable_slack} continue
    if {[dict exists $enable_taken [$net getName]] && [dict get $enable_taken [$net getName]] >= 2} continue
    set span [distance [inst_center $other] $point]
    if {$span < $best_distance} {
      set best $net
      set best_distance $span
    }
  }
  set enable_pin [$flop findITerm SE]
  if {[$enable_pin getNet] ne "NULL"} {
    $enable_pin disconnect
  }
  if {$best eq ""} {
    error "no scan enable net with $enable_slack ps to spare at its driver for [$flop getName]"
  }
  $enable_pin connect $best
  dict incr enable_taken [$best getName]
  puts [format "eco: %s takes %s, %.1f ps of slack at its driver" [$flop getName] [$best getName] [dict get $enable_driver_slack [$best getName]]]
  lappend touched [$best getName]
}
puts "eco: new flops on [dict size $enable_taken] scan enable nets"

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

# Extraction after the last detailed route of the session is safe.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef
puts [format "eco: setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1

# slew on the clock leaves and enable nets that took new flops
foreach name [lsort -unique [concat [lmap leaf [dict values $flop_leaf] {$leaf getName}] [dict keys $enable_taken]]] {
  puts [format "eco: %s, %d pins, slew %.1f ps" $name [llength [[$block_db findNet $name] getITerms]] [sink_slew $name]]
}
