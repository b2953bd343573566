source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/scan.tcl
set block $::env(BLOCK)
set out_dir build/$block
source flow/$block/setup.tcl

read_libs $macros
read_db $out_dir/2_floorplan.odb
read_constraints constraints/$block.func.sdc
set_wire_parasitics
set_dont_use $dont_use_cells

# The flow times shift paths with the functional clock, so the scan enable is
# left free here and sign-off holds it by mode. It switches only between shift
# and capture, so its tree gets the whole cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock [get_clocks core_clk] [get_ports scan_en]

# ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The channel between the two lanes of a column is kept free of logic while
# the cells are spread. With a soft blockage there, the placer still drew a
# dispatcher gate beside an upper lane's in_valid pin, so the gate's input net
# crossed the lower lane with no repeater of its own. The blockages go once
# the cells are placed, and the repairs may then put buffers there. (Blocking
# the channels beside the chain partition as well pushed the merge's FIFOs
# into the strip, where the router then took one FIFO read net 870 um round
# and lost 360 ps.)
set channels {}
foreach {upper lower} $stream_columns {
  set lower_box [[[ord::get_db_block] findInst $lower] getBBox]
  set upper_box [[[ord::get_db_block] findInst $upper] getBBox]
  lappend channels [odb::dbBlockage_create [ord::get_db_block] [$lower_box xMin] [$lower_box yMax] \
    [$lower_box xMax] [$upper_box yMin]]
}

# global placement
set_routing_layers -signal M2-$router_top_layer -clock M4-$router_top_layer
set routability [expr {[info exists place_routability] && $place_routability ? "-routability_driven" : ""}]
# The placer's own timing repair would leave buffers on the stream nets, at
# points over the lower lanes, ahead of the stream repeaters, so its changes
# are not kept.
global_placement -timing_driven {*}$routability -density $place_density -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0
estimate_parasitics -placement
write_db $out_dir/3_1_global.odb
foreach channel $channels {
  odb::dbBlockage_destroy $channel
}

# scan chains
set lengths [scan_stitch $scan_first_chain $scan_chains "scan_in\[%d\]" "scan_out\[%d\]" BUFx2_ASAP7_75t_L]
puts "scan: [llength $lengths] chains of $lengths flops"
global_connect
check_constrained

# stream repeaters
# An upper lane's stream pins face the channel between the two lanes of its
# column, so its nets cross the lower lane, where only M7 is free. Left to
# the resizer, their buffers fell on the lower lane and were legalized into
# the channels beside it, and the routes followed them round the lane: 795 ps
# of slew and -144 ps at the lane's in_data pins. Each such net gets a buffer
# beside the upper lane's pin, which the resizer then drives from the strip.
# (A second buffer below the lower lane, with the wire between the two held
# from the repairs, took the worst path to -260 ps at global route, with 200
# ps on that wire and an unbuffered INVx1 in the strip driving 250 um to the
# buffer below.)
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc stream_repeaters {upper lower cell} {
  set block [ord::get_db_block]
  set lower_box [[$block findInst $lower] getBBox]
  set upper_box [[$block findInst $upper] getBBox]
  set channel_y [expr {[microns [$upper_box yMin]] - $::macro_halo - 1.0}]
  set count 0
  foreach iterm [[$block findInst $upper] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {abs($pin_y - [$upper_box yMin]) > [dbu 1.0]} continue

    # only nets that reach past the lower lane
    set far {}
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      lassign [$other getAvgXY] found x y
      if {$y < [$lower_box yMax]} {
        lappend far $other
      }
    }
    if {![llength $far]} continue
    set x [microns $pin_x]
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]

    # insert_buffer appends a number to the names that it is given, and puts
    # a buffer in the module of its loads, so the new buffer is found as the
    # driver of the net that it now drives. Pins are looked up by their exact
    # names, which get_pins would read as patterns.
    if {[$iterm isInputSignal]} {
      insert_buffer -buffer_cell $cell -load_pins [sta_pin $iterm] -location [list $x $channel_y] \
        -buffer_name stream_near_$::stream_index -net_name stream_pin_net_$::stream_index
      set near [net_driver [$iterm getNet]]
    } else {
      set loads [lmap other [$net getITerms] {
        if {$other eq $iterm} continue
        set other
      }]
      insert_buffer -buffer_cell $cell -load_pins [lmap other $loads {sta_pin $other}] -location [list $x $channel_y] \
        -buffer_name stream_near_$::stream_index -net_name stream_net_$::stream_index
      set near [net_driver [[lindex $loads 0] getNet]]
    }
    if {![string match *stream_near_* [$near getName]]} {
      error "stream repeater for $pin was not inserted"
    }
    incr ::stream_index
    incr count
  }
  return $count
}
set stream_index 0
estimate_parasitics -placement
foreach {upper lower} $stream_columns {
  puts "stream repeaters: [stream_repeaters $upper $lower $stream_repeater_cell] nets from $upper across $lower"
}

# repair
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

# figures
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_design_area
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  incr total
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set row_area [row_area]
set cell_area [std_cell_area]
puts [format "cells: %d placed, %d SLVT (%.1f%%)" $total $slvt [expr {100.0 * $slvt / $total}]]
puts [format "utilization: %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" \
  [expr {100.0 * $cell_area / $row_area}] $cell_area $row_area]

write_db $out_dir/3_place.odb
