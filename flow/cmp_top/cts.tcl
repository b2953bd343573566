# Clock tree of the top.
# The partitions are hardened with trees of their own: a lane's registers
# are clocked about 510 ps after its clk pin at the slow corner, and the chain
# partition's about 280 ps after (their views' clock tree paths). The top's
# tree reaches each partition's clk pin that much ahead of its own registers,
# so that the registers on both sides of every partition port share one edge.
#
# The clock mux drives two buffers beside it: one starts the partitions'
# branch, repeaters along the channels to their clk pins, and
# the other starts the top's register tree, which is then delayed at its root
# until the top's registers meet the partitions' registers. The chain
# partition, whose own tree is shorter, is delayed at its pin.
source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/timing.tcl
set block $::env(BLOCK)
set out_dir build/$block
source flow/$block/setup.tcl
source flow/$block/clock.tcl

read_libs $macros
read_db $out_dir/3_place.odb
read_constraints constraints/$block.func.sdc
set_wire_parasitics
set_dont_use $dont_use_cells
free_scan_enable
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Each register's clock gate before the tree, to prove after it that no
# register has left or joined a gated branch. A leaf of the estimator's gated
# branch that was moved up the register tree took 187 registers off their
# gate (run at 2baf67c), which the RTL comparison caught.
proc register_gates {} {
  set gates [dict create]
  dict for {gate pins} [clock_gate_groups] {
    foreach pin $pins {
      dict set gates $pin $gate
    }
  }
  return $gates
}
set gates_before [register_gates]

# SRAM clock pins go back on the register tree after it is built.
set sram_clock_pins [detach_sram_clocks]
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# clock gates, as in the partitions
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
  }
}

# partitions
# {instance mean insertion} at the slow corner: the mean clock arrival at the
# partition's registers that its view was written with. The midpoint of the
# view's shortest and longest clock path read 37 ps low for the chain.
proc partition_insertion {inst} {
  set master [[$inst getMaster] getName]
  set file build/$master/abstract/${master}_slow.insertion
  if {![file exists $file]} {
    error "$file is missing"
  }
  set channel [open $file]
  set value [string trim [read $channel]]
  close $channel
  if {![string is double -strict $value]} {
    error "$file: no insertion in ps"
  }
  return $value
}

set partitions {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} continue
  lappend partitions [list [$inst getName] [partition_insertion $inst]]
}
if {[llength $partitions] != 5} {
  error "expected five partitions with a clk pin, found [llength $partitions]"
}
# the clock mux: the gate that drives the partitions' clk pins
set partition_iterms {}
foreach entry $partitions {
  lappend partition_iterms [[$block_db findInst [lindex $entry 0]] findITerm clk]
}
set mux_net [[lindex $partition_iterms 0] getNet]
set mux ""
foreach iterm [$mux_net getITerms] {
  if {[$iterm isOutputSignal]} { set mux [$iterm getInst] }
}
if {$mux eq "" || [[$mux getMaster] isBlock]} {
  error "no gate drives the partitions' clk pins"
}
foreach iterm $partition_iterms {
  if {[$iterm getNet] ne $mux_net} {
    error "[[$iterm getInst] getName]/clk is not on the clock mux's net"
  }
}
# The mux moves under the clock ports, above the chain partition.
set clock_port [$block_db findBTerm core_clk]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set mux_x [expr {[microns $port_x] - 2.0}]
set mux_y [expr {[microns $port_y] - 10.0}]
$mux setLocation [dbu $mux_x] [dbu $mux_y]
foreach iterm [$mux getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL"} continue
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[$other isOutputSignal] && ![[$inst getMaster] isBlock] && [llength [$net getITerms]] == 2} {
      $inst setLocation [dbu [expr {$mux_x - 1.0}]] [dbu $mux_y]
    }
  }
}

# The partitions' pins leave the net until the register tree is built. The
# registers and clock gates hang on a root buffer of their own beside the mux.
proc branch_buffer {name source x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}
foreach iterm $partition_iterms {
  $iterm disconnect
}
set register_net [branch_buffer clk_register_root $mux_net [expr {$mux_x + 1.0}] [expr {$mux_y - 2.0}]]
foreach iterm [$mux_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [$inst getName] eq "clk_register_root"} continue
  $iterm disconnect
  $iterm connect $register_net
}
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Each lane's reset leaf stands beside the lane's rst_n pin. When those pins
# stood at the die's ends, the tree builder hung two leaves on an upper level
# buffer 220 and 285 um away, which clocked them 250 ps late. They are held
# off the tree and later clocked from the partitions' branch beside them.
set reset_leaves {}
foreach inst [$block_db getInsts] {
  if {![regexp {^u_reset_tree/g_lane\\?\[([0-9])\\?\]\.u_leaf/} [$inst getName] -> lane]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lappend reset_leaves [list [$inst getName]/CLK u_lane$lane]
  $iterm disconnect
}
if {[llength $reset_leaves] != 4} {
  error "expected four lane reset leaves, found [llength $reset_leaves]"
}

# tree
# The partitions are off the net here; their insertion delay is matched by
# hand below.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[expr {[info exists clock_ndr] ? [list -apply_ndr $clock_ndr] : {}}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder's clusters can take a register far from the rest of its
# leaf. In the run of b2f6bab a BUFx8 leaf of the estimator's gated branch at
# (22, 39) um drove 18 registers within 10 um of it and two e2_count
# registers 85 um away: its wire made the leaf 76 ps slow at FF, so that
# u_estimator/clear_addr[0][1] stood 74.5 ps after the registers' mean (port
# skew), and the far pins slewed 70.4 ps at TT. A register more than limit
# um from its leaf moves to the nearest leaf under the same clock gate, if
# that leaf is less than half as far.
proc gather_stray_sinks {limit} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set registers {}
    set gate ""
    foreach iterm [$net getITerms] {
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $::gates_before $key]} {
        set gate [dict get $::gates_before $key]
        lappend registers $iterm
      }
    }
    if {![llength $registers]} continue
    lassign [$output getAvgXY] found x y
    lappend leaves [list $net $gate $x $y $registers]
  }
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net gate x y registers
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance <= [dbu $limit]} continue
      set best ""
      set best_distance [expr {$distance / 2}]
      foreach other $leaves {
        lassign $other other_net other_gate other_x other_y
        if {$other_net eq $net || $other_gate ne $gate} continue
        set other_distance [expr {abs($pin_x - $other_x) + abs($pin_y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best eq ""} continue
      puts [format "clock tree: %s/%s moves from %s (%.1f um) to %s (%.1f um)" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [microns $distance] \
        [$best getName] [microns $best_distance]]
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  return $moved
}
puts "clock tree: [gather_stray_sinks $stray_sink_limit] registers moved to a nearer leaf of their gate"
estimate_parasitics -placement

# registers' mean arrival, and each partition's registers' (pin plus view)
proc partition_offsets {corner} {
  set mean [mean_register_arrival $corner]
  set offsets {}
  foreach entry $::partitions {
    lassign $entry name insertion
    set pin [clock_arrival_at $name/clk $corner]
    if {$pin eq ""} {
      error "$name/clk has no clock arrival"
    }
    lappend offsets [list $name $pin [expr {$pin + $insertion - $mean}]]
  }
  return [list $mean $offsets]
}

proc report_partition_clocks {label} {
  lassign [partition_offsets slow] mean offsets
  puts [format "clock tree %s: registers' mean %.1f ps at the slow corner" $label $mean]
  foreach entry $offsets {
    lassign $entry name pin offset
    puts [format "  %-8s clk pin at %.1f ps, its registers %+.1f ps from the top's" $name $pin $offset]
  }
}
# SRAMs back on the tree
# The estimator's SRAMs stand at the die's west end, 200 um from their clock
# gate, so each takes a buffer of its own beside its pin, fed from the tap of
# the tree whose arrival, with about 25 ps for the buffer and 1 ps for each um
# of wire to the pin, comes nearest to lead ps ahead of its registers. (Hung
# straight on the gate's output, the pins' wire made the whole gated branch
# 500 ps late.)
proc attach_srams_by_distance {detached lead buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set index 0
  set trees {}
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    if {![dict exists $trees $net_name]} {
      dict set trees $net_name [clock_subtree $net_name]
    }
    lassign [dict get $trees $net_name] taps mean
    set target [expr {$mean - $lead}]
    set sram [$block findInst $inst_name]
    set iterm [$sram findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [microns $pin_x]
    set y [microns $pin_y]
    set box [$sram getBBox]
    if {abs($pin_x - [microns [$box xMin]]) < abs($pin_x - [microns [$box xMax]])} {
      set x [expr {[microns [$box xMin]] - 3.0}]
    } else {
      set x [expr {[microns [$box xMax]] + 3.0}]
    }
    set best ""
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y driver
      set cost [expr {abs($arrival + 25.0 + 1.0 * (abs($tap_x - $x) + abs($tap_y - $y)) - $target)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "no tap for $inst_name/$pin_name under $net_name"
    }
    set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    incr index
  }
}
attach_srams_by_distance $sram_clock_pins $sram_clock_lead $sram_clock_buffer
global_connect
detailed_placement
if {[relocate_clock_leaves 15.0]} {
  detailed_placement
}
estimate_parasitics -placement

# partitions' branch
# A root buffer beside the mux drives repeaters along the channels, about
# 60 um apart: north of the chain partition to the channel beside it, and
# down that channel to each lane's clk pin, which faces the chain partition.
# The chain partition's clk pin faces north, a few um from the root.
set repeater_spacing 60.0
set trunk_index 0
proc repeater {source x y {prefix clk_trunk}} {
  set net [branch_buffer ${prefix}_$::trunk_index $source $x $y]
  incr ::trunk_index
  return $net
}
# repeaters along a path of points, the first point being the source's
proc trunk_path {source points {prefix clk_trunk}} {
  set net $source
  lassign [lindex $points 0] px py
  set carried 0.0
  foreach point [lrange $points 1 end] {
    lassign $point x y
    set length [expr {abs($x - $px) + abs($y - $py)}]
    set at 0.0
    while {$carried + $length - $at > $::repeater_spacing} {
      set at [expr {$at + $::repeater_spacing - $carried}]
      set carried 0.0
      set f [expr {$at / $length}]
      set net [repeater $net [expr {$px + $f * ($x - $px)}] [expr {$py + $f * ($y - $py)}] $prefix]
    }
    set carried [expr {$carried + $length - $at}]
    lassign $point px py
  }
  # a last repeater at the end of the path drives the pins there
  return [repeater $net $px $py $prefix]
}
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
lassign [box_of [lindex [lsearch -inline -index 0 $partitions u_chain*] 0]] chain_x0 chain_y0 chain_x1 chain_y1
set partition_root [branch_buffer clk_partition_root $mux_net [expr {$mux_x + 1.0}] [expr {$mux_y - 1.0}]]
set trunk_y [expr {($chain_y1 + $core_y1) / 2}]
foreach side {west east} {
  set lanes_here {}
  foreach iterm $partition_iterms {
    set inst [$iterm getInst]
    if {![string match u_lane* [$inst getName]]} continue
    lassign [box_of [$inst getName]] x0 y0 x1 y1
    if {($side eq "west") == (($x0 + $x1) / 2 < $mux_x)} {
      lappend lanes_here [list $iterm $x0 $y0 $x1 $y1]
    }
  }
  if {[llength $lanes_here] != 2} {
    error "expected two lanes on the $side side"
  }
  if {$side eq "west"} {
    set column_x [expr {([lindex [lindex $lanes_here 0] 3] + $chain_x0) / 2}]
  } else {
    set column_x [expr {($chain_x1 + [lindex [lindex $lanes_here 0] 1]) / 2}]
  }
  set column_net [trunk_path $partition_root [list [list $mux_x $mux_y] [list $mux_x $trunk_y] [list $column_x $trunk_y]]]
  foreach entry $lanes_here {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set net [trunk_path $column_net [list [list $column_x $trunk_y] [list $column_x [microns $pin_y]]]]
    $iterm connect $net
  }
}
foreach iterm $partition_iterms {
  if {[string match u_chain* [[$iterm getInst] getName]]} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set net [repeater $partition_root [microns $pin_x] [expr {[microns $pin_y] + 3.0}]]
    $iterm connect $net
  }
}
foreach iterm $partition_iterms {
  if {[$iterm getNet] eq "NULL"} {
    error "[[$iterm getInst] getName]/clk left without a clock"
  }
}
puts "clock tree: $trunk_index repeaters on the partitions' branch"
# register tree's root wire
# The tree builder put the register tree's first buffers by the strip, 180
# and 300 um from the root buffer beside the mux, which drove both wires
# alone (558 ps of slew at clkbuf_0_clk_register_root_net). Each load of the
# root net gets repeaters along the channel beside the chain partition on its
# side.
set column_west [expr {([lindex [box_of u_lane0] 2] + $chain_x0) / 2}]
set column_east [expr {($chain_x1 + [lindex [box_of u_lane2] 0]) / 2}]
set root_repeaters $trunk_index
lassign [[[$block_db findInst clk_register_root] findITerm Y] getAvgXY] found root_x root_y
set root_x [microns $root_x]
set root_y [microns $root_y]
foreach iterm [$register_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  if {abs($x - $root_x) + abs($y - $root_y) <= $repeater_spacing} continue
  set column [expr {$x < ($chain_x0 + $chain_x1) / 2 ? $column_west : $column_east}]
  $iterm disconnect
  $iterm connect [trunk_path $register_net [list [list $root_x $root_y] [list $column $root_y] \
    [list $column $y] [list $x $y]] clk_root]
}
puts "clock tree: [expr {$trunk_index - $root_repeaters}] repeaters on the register tree's root wire"

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_partition_clocks "as built"

# Delay goes in front of the register tree's root buffer, and in front of
# each partition pin whose registers are still early, one buffer of about
# 22 ps at a time.
proc register_tree_roots {} {
  return [list clk_register_root/A]
}

set clock_delay_index 0
proc add_clock_delay {load_pin count} {
  set iterm [sta::sta_to_db_pin [get_pins $load_pin]]
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::gate_delay_buffer -load_pins [get_pins $load_pin] \
      -location [list [microns $x] [microns $y]] \
      -buffer_name clk_delay_$::clock_delay_index -net_name clk_delay_net_$::clock_delay_index
    incr ::clock_delay_index
  }
}

set delay_step 22.0
proc balance_partitions {tolerance} {
  set added 0
  foreach round {1 2 3 4} {
    lassign [partition_offsets slow] mean offsets
    set latest [tcl::mathfunc::max {*}[lmap entry $offsets {lindex $entry 2}]]
    set changed 0
    # the registers wait for the latest partition
    if {$latest > $tolerance} {
      set count [expr {int($latest / $::delay_step + 0.5)}]
      if {$count > 0} {
        foreach root [register_tree_roots] {
          add_clock_delay $root $count
          incr added $count
        }
        incr changed
      }
    }
    # each partition whose registers come early waits for the registers
    foreach entry $offsets {
      lassign $entry name pin offset
      set early [expr {max(0.0, $latest) - $offset}]
      set count [expr {int($early / $::delay_step + 0.5)}]
      if {$early > $tolerance && $count > 0} {
        add_clock_delay $name/clk $count
        incr added $count
        incr changed
      }
    }
    if {!$changed} break
    estimate_parasitics -placement
  }
  return $added
}
set partition_delay [balance_partitions $gate_tolerance]
puts "clock tree: $partition_delay delay buffers ahead of the registers and the partitions"
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_partition_clocks "with the partitions' insertion"

# gated branches, once the register tree's root is delayed: a gate that is
# late moves up the tree, into that delay if it must
# A round moves a gate one buffer, and the estimator's gate may need more
# than one call's rounds.
foreach pass {1 2} {
  balance_clock_gates $gate_delay_buffer $gate_tolerance
  detailed_placement
  estimate_parasitics -placement
}

# port registers
# The tree builder's branch points fall on the partitions and are legalized
# into the channel east of the chain partition, so the leaves of the parser's
# input registers in the strip hang on a wire of about 190 um and arrive
# about 110 ps after the registers' mean, while the merge's output registers
# arrive 40 ps before it (a trial at 867a7e4). Sign-off counts port skew from
# the mean of all registers, and the partitions' registers are balanced to
# that mean too, so the registers at the partitions' data pins are treated
# like those at the ports (the dispatcher's stood 48 ps after the mean in the
# run of f328664). An early leaf is delayed to that mean, and a
# late one takes its clock from the latest tap of the register tree within
# 150 um whose arrival, with about 1 ps for each um of wire, is early enough,
# and is then delayed to the mean like the early ones. A move that leaves the
# leaf later than before is undone: aimed at the mean on the estimate alone,
# such moves had left leaves 95 to 136 ps late.
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {*DFF*} $master] || [string match {SDF*} $master]}]
}

# registers a few gates from a net, forward from a driver or back from a load
proc registers_near {net forward} {
  set registers {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      if {$forward != [$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[is_register $inst]} {
        lappend registers [$inst getName]
        continue
      }
      if {$depth >= 6} continue
      foreach other [$inst getITerms] {
        if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
        if {[$other getNet] ne "NULL"} {
          lappend queue [list [$other getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $registers
}

# registers at the stream and scan ports, and at the partitions' data pins,
# whose other side is clocked at the registers' mean
proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact {core_clk scan_clk scan_en scan_mode VDD VSS} $name] >= 0} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set near [registers_near $net [expr {[$bterm getIoType] eq "INPUT"}]]
    lappend registers {*}$near
    if {$name ne "rst_n"} continue

    # The synchronizer's set and reset pins have arcs to its outputs, so the
    # register after it is on a path from rst_n too (u_reset_tree/release_q,
    # 157 ps before the mean at SS in the run on the new views).
    foreach register $near {
      foreach iterm [[$block findInst $register] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend registers {*}[registers_near [$iterm getNet] 1]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getName] in {clk rst_n scan_en} || [string match scan_* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend registers {*}[registers_near $net [$iterm isOutputSignal]]
    }
  }
  return [lsort -unique $registers]
}

proc port_register_leaves {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach name [port_registers] {
    set iterm [[$block findInst $name] findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match clkbuf_leaf_* [$driver getName]]} continue
    dict lappend leaves [$driver getName] $name/CLK
  }
  return $leaves
}

# A port register that the tree builder hung on an upper level buffer has no
# leaf that the alignment below could delay or move: u_reset_tree/release_q
# on clkbuf_4_14_0 stood 119 ps before the registers' mean at SS in the run
# of b2f6bab. Each such register gets a leaf buffer of its own beside it.
proc port_own_leaves {} {
  set block [ord::get_db_block]
  set added 0
  foreach name [port_registers] {
    set iterm [[$block findInst $name] findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [string match clkbuf_leaf_* [$driver getName]]} continue
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $::port_leaf_buffer -load_pins [get_pins $name/CLK] \
      -location [list [microns $x] [microns $y]] \
      -buffer_name clkbuf_leaf_port_$added -net_name clknet_leaf_port_$added
    puts "clock tree: $name/CLK hung on [$driver getName] gets a leaf of its own"
    incr added
  }
  return $added
}

proc retap_clock_leaf {leaf lateness taps} {
  set block [ord::get_db_block]
  set input [[$block findInst $leaf] findITerm A]
  set source [$input getNet]
  lassign [$input getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set arrival [clock_arrival_at $leaf/A slow]
  if {$arrival eq ""} {
    error "$leaf/A has no clock arrival"
  }
  set wanted [expr {$arrival - $lateness}]
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y driver
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$net eq $source || $driver eq "" || $arrival eq "" || $distance > 150.0} continue
    set estimate [expr {$arrival + 1.0 * $distance}]
    if {$estimate > $wanted} continue
    if {$best eq "" || $estimate > $best_estimate} {
      set best $net
      set best_estimate $estimate
    }
  }
  if {$best eq ""} {
    return ""
  }
  $input disconnect
  $input connect $best
  return $source
}

# Takes up to count delay buffers of this stage from in front of a pin, and
# returns how many it took.
proc drop_clock_delay {pin_name count} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set dropped 0
  while {$dropped < $count} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match clk_delay_* [$driver getName]]} break
    if {[llength [$net getITerms]] != 2} break
    set source [[$driver findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $iterm connect $source
    incr dropped
  }
  return $dropped
}

proc port_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set arrival [clock_arrival_at $pin slow]
    if {$arrival eq ""} {
      error "$pin has no clock arrival"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc align_port_registers {tolerance} {
  set added 0
  set moved 0
  set reverted 0
  foreach round {1 2 3 4} {
    set mean [mean_register_arrival slow]
    set taps [lindex [clock_subtree clk_register_root_net] 0]
    set changed 0

    # late leaves move up the tree, and back if that made them worse
    set moves {}
    dict for {leaf pins} [port_register_leaves] {
      set offset [expr {[port_mean_arrival $pins] - $mean}]
      if {$offset <= $tolerance} continue
      set count [expr {int($offset / $::delay_step + 0.5)}]
      if {$count > 0 && [drop_clock_delay $leaf/A $count]} {
        estimate_parasitics -placement
        incr changed
        # The drop destroys delay nets, which may stand among the taps: with
        # the round's first list, a later leaf of the rebuild on the views of
        # 7f970f5 was put on a destroyed net and lost its clock.
        set taps [lindex [clock_subtree clk_register_root_net] 0]
        continue
      }
      # A leaf behind a clock gate takes a tap under the same gate only.
      set gate [dict get $::gates_before [lindex $pins 0]]
      if {$gate ne ""} {
        set gate_net [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
        set source [retap_clock_leaf $leaf $offset [lindex [clock_subtree [$gate_net getName]] 0]]
      } else {
        set source [retap_clock_leaf $leaf $offset $taps]
      }
      if {$source ne ""} {
        lappend moves [list $leaf $pins $source $offset]
      }
    }
    if {[llength $moves]} {
      estimate_parasitics -placement
      foreach move $moves {
        lassign $move leaf pins source offset
        set now [expr {[port_mean_arrival $pins] - $mean}]
        if {$now <= $tolerance || $now < $offset} {
          incr moved
          incr changed
          continue
        }
        set input [[[ord::get_db_block] findInst $leaf] findITerm A]
        $input disconnect
        $input connect $source
        incr reverted
      }
      estimate_parasitics -placement
    }

    # early leaves wait for the mean
    dict for {leaf pins} [port_register_leaves] {
      set offset [expr {[port_mean_arrival $pins] - $mean}]
      set count [expr {int(-$offset / $::delay_step + 0.5)}]
      if {-$offset > $tolerance && $count > 0} {
        add_clock_delay $leaf/A $count
        incr added $count
        incr changed
      }
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
  }
  set arrivals {}
  dict for {leaf pins} [port_register_leaves] {
    foreach pin $pins {
      lappend arrivals [clock_arrival_at $pin slow]
    }
  }
  set mean [mean_register_arrival slow]
  puts [format "clock tree: %d port registers, %d leaves moved up the tree (%d moves undone), %+.1f to %+.1f ps from the registers' mean" \
    [llength $arrivals] $moved $reverted [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
  return $added
}
puts "clock tree: [port_own_leaves] port registers given a leaf of their own"
estimate_parasitics -placement
puts "clock tree: [align_port_registers $gate_tolerance] delay buffers ahead of the port registers' leaves"

# lane reset leaves
# Each leaf takes the nearest net of the partitions' branch and a string of
# delay buffers that brings it to the top's registers' mean, where the lane's
# own registers are. Hung on its lane's clk pin net instead, one leaf's wire
# made that lane's pin 43 ps late.
proc connect_reset_leaves {leaves} {
  set block [ord::get_db_block]
  set branch {}
  foreach net [$block getNets] {
    if {![string match clk_trunk_*_net [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend branch [list $net $x $y]
      }
    }
  }
  foreach entry $leaves {
    lassign $entry pin lane
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach tap $branch {
      lassign $tap net tap_x tap_y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts [format "clock tree: %s on %s, %.1f um away" $pin [$best getName] [microns $best_distance]]
  }
}

proc align_reset_leaves {leaves tolerance} {
  set added 0
  foreach round {1 2 3} {
    set mean [mean_register_arrival slow]
    set changed 0
    foreach entry $leaves {
      lassign $entry pin lane
      set early [expr {$mean - [clock_arrival_at $pin slow]}]
      set count [expr {int($early / $::delay_step + 0.5)}]
      if {$early > $tolerance && $count > 0} {
        add_clock_delay $pin $count
        incr added $count
        incr changed
      }
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
  }
  set mean [mean_register_arrival slow]
  foreach entry $leaves {
    lassign $entry pin lane
    puts [format "clock tree: %s at %+.1f ps from the registers' mean" $pin [expr {[clock_arrival_at $pin slow] - $mean}]]
  }
  return $added
}
connect_reset_leaves $reset_leaves
estimate_parasitics -placement
puts "clock tree: [align_reset_leaves $reset_leaves $gate_tolerance] delay buffers ahead of the lanes' reset leaves"

# a last trim once everything is legal
set trimmed [balance_partitions $gate_tolerance]
if {$trimmed} {
  detailed_placement
  estimate_parasitics -placement
}
puts "clock tree: $trimmed delay buffers in the last trim"
puts "clock tree: [align_reset_leaves $reset_leaves $gate_tolerance] more delay buffers ahead of the lanes' reset leaves"
puts "clock tree: [align_port_registers $gate_tolerance] more delay buffers ahead of the port registers' leaves"

report_partition_clocks "placed"
report_sram_clocks $sram_clock_pins
set moved {}
dict for {pin gate} [register_gates] {
  if {![dict exists $gates_before $pin] || [dict get $gates_before $pin] ne $gate} {
    lappend moved $pin
  }
}
if {[llength $moved]} {
  error "[llength $moved] registers changed clock gate in the tree stage: [lrange $moved 0 4]"
}
write_db $out_dir/4_1_tree.odb

# Port budgets now count from the registers' mean clock arrival.
read_tree_constraints constraints/$block.func.sdc
# The scan enable kept the plain input delay that it got before the tree,
# 0 ps against registers clocked about 1 ns later, so hold repair took it for
# a 1 ns miss on every scan flop; counted from the mean arrival, setup failed
# on all 784 of its endpoints, since the partitions' scan enable paths were
# budgeted for half the cycle. It is left untimed in this stage's repair
# (unset_input_delay left the delay in place, so its paths are cut here; this
# is the flow's own timing, not the sign-off's), as it is unconstrained in the
# later stages, and sign-off times it in shift mode (0 to 2 ns from the mean
# arrival).
set_false_path -from [get_ports scan_en]

# repair
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 10
set buffers_before [llength [get_cells -quiet hold*]]
repair_hold_top $hold_margin 15
set hold_buffers [expr {[llength [get_cells -quiet hold*]] - $buffers_before}]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

write_db $out_dir/4_cts.odb

# figures
estimate_parasitics -placement
report_partition_clocks "after repair"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 5 -digits 1
}
report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -digits 1
report_sram_clocks $sram_clock_pins
puts "hold buffers: $hold_buffers"
puts "clock buffers: [llength [get_cells -quiet clkbuf*]]"
report_design_area
