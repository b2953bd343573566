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

# scan links across clock leaves
# The patch repairs no hold, and a shift link from a flop on one leaf of the
# gated clock into a flop on another can meet a later capture clock: on the
# rebuilt top of 9bbdd84 the link from min_hits[6] (clknet_leaf_5) into
# min_hits[0] (clknet_leaf_16) read hold -19.6 ps at FF and -7.1 ps at TT in
# the revision's sign-off. Each direct link into or out of a new flop whose
# two flops hang on different leaves gets an HB4xp67 delay cell in front of
# its scan input, placed between them.
set new_flop_names [lmap flop $flops {$flop getName}]
set links {}
foreach flop $flops {
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [is_flop [$iterm getInst]]} {
      lappend links [list $flop $iterm]
    }
  }
  set si [$flop findITerm SI]
  set driver ""
  foreach iterm [[$si getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [is_flop $driver] && [$driver getName] ni $new_flop_names} {
    lappend links [list $driver $si]
  }
}
set hold_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
if {$hold_master eq "NULL"} {
  error "eco: no HB4xp67_ASAP7_75t_L in the database's libraries"
}
set scan_holds {}
foreach link $links {
  lassign $link from si
  set to [$si getInst]
  set from_leaf [[$from findITerm CLK] getNet]
  set to_leaf [[$to findITerm CLK] getNet]
  if {$from_leaf eq $to_leaf} continue
  set index [llength $scan_holds]
  set net [$si getNet]
  set cell [odb::dbInst_create $block_db $hold_master "u_estimator/eco_scan_hold_$index"]
  set out [odb::dbNet_create $block_db "u_estimator/eco_scan_hold_net_$index"]
  $si disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $out
  $si connect $out
  lappend scan_holds $cell
  lappend touched [$net getName] [$out getName]
  puts "eco: [$from getName] ([$from_leaf getName]) to [$to getName] ([$to_leaf getName]) through [$cell getName]"
}
puts "eco: [llength $scan_holds] delay cells on scan links across leaves"
if {[llength $scan_holds]} {
  place_patch $scan_holds
  set new_insts [concat $new_insts $scan_holds]
}

# routing
set nets [patch_nets $new_insts $touched]
puts "eco: [llength $nets] nets to route again"
destroy_wires $nets

# clock wires beside the partitions
# As in the top's ECO stage: a kept clock wire cut on a cell line over one of
# its own pins is taken up by clear_wires_cut_on_pins, and beside a
# partition's edge the router could not route it again. On the top of
# da6f969 this patch's route took up clknet_5_16__leaf_clk_register_root_net_regs
# (driver 1.6 um west of u_lane2, wire down the lane's edge) and left it with
# one violation through 64 iterations. A clock net that the patch does not
# touch keeps its wire when it comes within 0.5 um of a partition's edge: it
# is marked special while the cut wires are cleared, which passes over
# special nets.
proc clock_wires_beside_partitions {patch_nets margin_um} {
  set block [ord::get_db_block]
  set margin [dbu $margin_um]
  set skip [dict create]
  foreach net $patch_nets {
    dict set skip [$net getName] 1
  }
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
    if {[dict exists $skip [$net getName]]} continue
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
set kept_clock_nets [clock_wires_beside_partitions $nets 0.5]
foreach net $kept_clock_nets {
  $net setSpecial
}
clear_wires_cut_on_pins
foreach net $kept_clock_nets {
  $net clearSpecial
}
global_route -end_incremental
detailed_route_incremental $out_dir/6_final_drc.rpt 64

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
