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
read_tree_constraints constraints/$block.func.sdc
set base_spef [lindex [lsort [glob -nocomplain [file dirname $base_db]/5_*_eco.spef]] end]
if {[file exists $base_spef]} {
  read_spef $base_spef
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}
puts [format "eco: base setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# layers as in the route stage
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
set_global_routing_layer_adjustment M2 0.4
global_route -start_incremental

# crossbar taps
# request[l][q][b] is the crossbar's bank_read_offer[8b + 2l + q]; grant keeps
# the arbiter's order. These nets lie on the banks' critical paths, and the
# grants come late for the refusal counts, so each signal is read from the
# earliest copy in its repeater tree that keeps tap_margin of setup slack
# after about 0.5 ps for each um of new wire to the arbiter. A signal without
# such a copy gets a buffer of its own beside its driver, those with the least
# slack first, within the 150 cells that the ECO may add.
set cells [read_patch $patch_netlist]
set arbiter_center [inst_center [find_inst "u_arbiter/funded_q\[0\]_reg"]]
set tap_margin 15.0
set choices {}
for {set lane 0} {$lane < 4} {incr lane} {
  for {set port 0} {$port < 2} {incr port} {
    for {set bank 0} {$bank < 8} {incr bank} {
      set index [expr {$lane * 16 + $port * 8 + $bank}]
      foreach {port_name net_name} [list "request\[$index\]" "bank_read_offer\[[expr {$bank * 8 + 2 * $lane + $port}]\]" \
          "grant\[$index\]" "read_grant\[$index\]"] {
        set source [find_net $net_name]
        set earliest ""
        set roomiest ""
        foreach copy [timed_copies $source $arbiter_center] {
          lassign $copy net slack arrival span
          set wire [expr {0.5 * [microns $span]}]
          set headroom [expr {$slack - $wire}]
          if {$roomiest eq "" || $headroom > $most_headroom} {
            set roomiest [list $net $headroom]
            set most_headroom $headroom
          }
          if {$headroom >= $tap_margin && ($earliest eq "" || $arrival + $wire < $earliest_arrival)} {
            set earliest [list $net $headroom]
            set earliest_arrival [expr {$arrival + $wire}]
          }
        }
        lappend choices [list $port_name $source $earliest $roomiest $most_headroom]
      }
    }
  }
}

# The bank order below adds up to four inverters.
set buffer_limit [expr {150 - [llength $cells] - 4}]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ports [dict create]
set touched {}
set tap_buffers {}
foreach choice [lsort -real -index 4 $choices] {
  lassign $choice port_name source earliest roomiest
  if {$earliest ne ""} {
    lassign $earliest net headroom
    puts [format "eco: %s from %s, %.1f ps left" $port_name [$net getName] $headroom]
  } elseif {[llength $tap_buffers] < $buffer_limit} {
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # The net must not take the buffer's name: SPEF would read its nodes
    # (name:1) as pins of the buffer.
    set buffer [odb::dbInst_create $block_db $buffer_master [escaped "u_arbiter/eco_tap_$port_name"]]
    set net [odb::dbNet_create $block_db [escaped "u_arbiter/eco_tap_net_$port_name"]]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tap_buffers $buffer
    lappend touched [$source getName] [$net getName]
    puts "eco: $port_name through a buffer beside [$driver getName] on [$source getName]"
  } else {
    lassign $roomiest net headroom
    puts [format "eco: %s from %s, %.1f ps left, no buffer to spare" $port_name [$net getName] $headroom]
  }
  dict set ports $port_name $net
}

# The tap buffers are legalized with every other cell locked.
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
puts "eco: [llength $tap_buffers] tap buffers"

# bank order
# funded_q feeds both the lane's credit update and the port order at every
# bank, and only the order takes the new ahead term. The register's output
# net stays with the order logic and is driven by the patch from here on. The
# sinks whose cone reaches no register but the lane's own credit_q and
# funded_q move to a new net on the register's output pin, as does its scan
# path.
set new_insts {}
set repeaters {}
for {set lane 0} {$lane < 4} {incr lane} {
  set flop [find_inst "u_arbiter/funded_q\[$lane\]_reg"]
  set keep [list [$flop getName]]
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend keep [escaped "u_arbiter/credit_q\[[expr {$lane * 6 + $bit}]\]_reg"]
  }
  set output [$flop findITerm QN]
  set order_net [$output getNet]
  set sinks [tree_sinks $order_net]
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
        set inverter [odb::dbInst_create $block_db [[ord::get_db] findMaster INVx1_ASAP7_75t_L] \
          [escaped "u_arbiter/eco_funded_inv\[$lane\]"]]
        [$inverter findITerm A] connect $funded_net
        [$inverter findITerm Y] connect $true_net
        lappend new_insts $inverter
      }
      $iterm connect $true_net
    }
    incr moved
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
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  lappend touched [$input_net getName]
  incr removed
}
puts "eco: $removed repeaters without a load removed"

# patch ports
dict set ports rst_n [nearest_copy [find_net rst_n] $arbiter_center]
dict set ports clk ""
puts "eco: reset from [[dict get $ports rst_n] getName]"

lappend new_insts {*}[create_patch $cells $ports u_arbiter/]
puts "eco: [expr {[llength $new_insts] + [llength $tap_buffers]}] cells added"

# placement, clock and scan
place_patch $new_insts
set flops {}
foreach inst $new_insts {
  if {[is_flop $inst]} {
    lappend flops $inst
  }
}
foreach net [attach_clock $flops [clock_leaves [find_inst "u_arbiter/funded_q\[0\]_reg"]]] {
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

# Extraction after the last detailed route of the session is safe.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef
puts [format "eco: setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
