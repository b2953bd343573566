# Timing ECO on the routed block.
# The routed design is timed on wires extracted from its own layout, which is
# what the sign-off's extraction reads, and the repairs are made on those
# figures: slew first, then setup, then hold. What has changed is placed
# legally, and only its nets are routed again.
source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/timing.tcl
source flow/lib/eco_route.tcl
set block $::env(BLOCK)
set out_dir build/$block
source flow/$block/setup.tcl
source flow/$block/clock.tcl
# A round reads a routed stage and the SPEF extracted from it, and writes the
# next. Repairs in one round time the nets that they create without wires
# (EST-0027), so a second round repairs on the first round's extracted wires.
set in_stage $::env(ECO_IN)
set out_stage $::env(ECO_OUT)

read_libs $macros
read_db $out_dir/$in_stage.odb
read_tree_constraints constraints/$block.func.sdc
set_wire_parasitics
set_dont_use $dont_use_cells
set rcx_rules $platform_dir/rcx_patterns.rules

proc eco_figures {label} {
  puts [format "eco %s: setup %.1f ps, hold %.1f ps" $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  report_check_types -max_slew -max_capacitance -violators -digits 1
}

# Extraction alone leaves the timer without wires: they reach it through SPEF.
proc extract_wires {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}
# The routed wires were extracted in a session of their own (or after the
# last detailed route of the round before), because the detailed router reads
# wires extracted earlier in its own session as millions of violations.
read_spef $out_dir/$in_stage.spef
eco_figures "as routed"

# each instance's master and place before the repair
set block_db [ord::get_db_block]
set before [dict create]
foreach inst [$block_db getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# layers as in the route stage
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
if {![info exists route_adjustment]} {
  set route_adjustment 0.25
}
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
set_global_routing_layer_adjustment M2 0.4

# The global router follows every change from here on, so that only the nets
# of new, resized or moved cells get new guides.
global_route -start_incremental


# Long nets that the router laid on M3 are far more resistive than the
# estimates that the earlier repairs used (one chain net of 150 um carried
# 10.5 kOhm and reached 0.79 ns of slew at its loads). Each net whose extracted
# slew is over the target gets a repeater halfway between its driver and its
# loads' centre, so that each half carries a quarter of the delay.
set slew_target_ps 280
set_max_transition $slew_target_ps [current_design]
# A repeater takes every load of its net, so a net of many loads takes a
# strong one: a BUFx4f on the lane's 118-load net behind a BUFx10 raised its
# slew from just over the target to 439 ps.
set repeater_cell BUFx4f_ASAP7_75t_L
set strong_repeater_cell BUFx12f_ASAP7_75t_L
set slow_nets [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} continue
  # the property is in the library's unit (ps) or in seconds
  set slew_ps [expr {$slew < 1e-6 ? $slew * 1e12 : $slew}]
  if {$slew_ps <= $slew_target_ps} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  if {[string match clknet* [get_full_name $net]]} continue
  dict set slow_nets [get_full_name $net] 1
}
puts "eco: [dict size $slow_nets] nets over $slew_target_ps ps of slew"
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { return "" }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set repeaters 0
foreach name [dict keys $slow_nets] {
  set net [get_nets $name]
  set loads {}
  set driver ""
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} { lappend loads $pin } else { set driver $pin }
  }
  if {$driver eq "" || [llength $loads] == 0} continue
  set dl [pin_location $driver]
  if {$dl eq ""} continue
  set sx 0; set sy 0; set n 0
  foreach pin $loads {
    set ll [pin_location $pin]
    if {$ll eq ""} continue
    set sx [expr {$sx + [lindex $ll 0]}]; set sy [expr {$sy + [lindex $ll 1]}]; incr n
  }
  if {$n == 0} continue
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {([lindex $dl 0] + $sx / $n) / 2.0 / $dbu}]
  set y [expr {([lindex $dl 1] + $sy / $n) / 2.0 / $dbu}]
  set cell [expr {[llength $loads] > 16 ? $strong_repeater_cell : $repeater_cell}]
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name eco_repeater_$repeaters -net_name eco_repeater_net_$repeaters
  incr repeaters
}
puts "eco: $repeaters repeaters inserted"

# Setup and hold on the extracted wires, where the repairs can see them. A
# net that the ECO creates or changes has no extracted wire; the resizer then
# warns (EST-0027) and times it without one. The chain partition's rounds
# then read 7.1, 14.9 and 10.2 ps below the repair's own figure once routed
# and extracted (rebuild at a94a9a1), and its last round missed by 5.1 ps.
# Repairing to 15 ps, the rebuild at b2f6bab ended its second round at
# -0.01 ps, and to 25 ps at -2.6 ps (1947767), both on the path from
# u_lane1_wr/busy_q to u_lane0_rd0/blocked_q[1]: the more a round changes, the
# further its routed figure falls below its own. The chain repairs to 20 ps.
# The lane's second round read 1.6 ps below and keeps 5.
set setup_margin [expr {$block eq "cmp_chain" ? 20 : 5}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin 2

# The resizer leaves a few hold endpoints when it cannot repair them within
# its margin (RSZ-0064), most of them SRAM inputs. The lane's second round
# left u_head/g_bank[1].u_head.u_macro/wmask_in[0] at -6.2 ps, and the
# sign-off read -3.5 ps there at FF. Each such endpoint with setup to spare
# gets a hold buffer of its own in front of it.
proc in_ps {value} {
  return [expr {abs($value) < 1e-6 ? $value * 1e12 : $value}]
}
#
# The input budgets count from the register that the constraints chose with
# both corners loaded and before the wires were read, while sign-off chooses
# the one nearest the registers' mean at each corner alone. Where the chosen
# one is clocked after the mean, inputs arrive later here than in sign-off:
# the chain partition read +10.0 ps of hold here and -0.7 ps in sign-off at
# FF (lane0_rd1_ptr[1]). Paths from inputs keep the difference as margin.
lassign [::clock_arrival::measure core_clk] clock_name clock_pins clock_means
set input_offset 0.0
foreach key [array names ::clock_arrival::chosen "$clock_name,*"] {
  set times [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
  dict for {corner time} [dict get $times $clock_name] {
    set input_offset [expr {max($input_offset, ($time - [dict get $clock_means $corner]) * 1e12)}]
  }
}
puts [format "eco: input budgets up to %.1f ps after the registers' mean" $input_offset]

# Paths are read before any buffer goes in, since an edit drops them.
set residual {}
foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_margin + $input_offset}] -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
  set margin $hold_margin
  if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
    set margin [expr {$hold_margin + $input_offset}]
  }
  if {[in_ps [get_property $path slack]] < $margin} {
    lappend residual [get_full_name [get_property $path endpoint]]
  }
}
set residual_buffers 0
unset_dont_use [get_lib_cells */HB2xp67_ASAP7_75t_L]
foreach name [lsort -unique $residual] {
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup eq "INF" || [in_ps $setup] < 50.0} continue
  insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins $pin \
    -buffer_name eco_hold_$residual_buffers -net_name eco_hold_net_$residual_buffers
  incr residual_buffers
}
set_dont_use [get_lib_cells */HB2xp67_ASAP7_75t_L]
puts "eco: $residual_buffers hold buffers in front of endpoints that the repair left"

# The repairs time a new net without its wire, so a hold buffer put in front
# of a spread net looks harmless: one in the lane drove six buffers at 615 ps
# of slew and took setup to -279 ps. A new hold buffer whose loads spread
# over more than 20 um becomes a plain buffer, which drives the wire.
set weak_hold_buffers 0
foreach inst [$block_db getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  if {![string match HB* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[microns $span] <= 20.0} continue
  replace_cell [$inst getName] BUFx4f_ASAP7_75t_L
  incr weak_hold_buffers
}
puts "eco: $weak_hold_buffers hold buffers over spread nets made plain buffers"

# legalize
# Cells that the repairs left alone are locked, so that only new and resized
# cells move and the rest of the route stands.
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

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

destroy_wires [dict values $touched]
clear_wires_cut_on_pins
global_route -end_incremental
detailed_route_incremental $out_dir/${out_stage}_drc.rpt 64
global_connect
write_db $out_dir/$out_stage.odb

# After the last detailed route of the round, extraction in this session is
# safe; the next round reads this SPEF.
extract_wires $rcx_rules $out_dir/$out_stage.spef
eco_figures "after the ECO"
