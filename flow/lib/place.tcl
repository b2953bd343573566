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

# global placement
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set routability [expr {[info exists place_routability] && $place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
write_db $out_dir/3_1_global.odb

# scan chains
set lengths [scan_stitch $scan_first_chain $scan_chains "scan_in\[%d\]" "scan_out\[%d\]" BUFx2_ASAP7_75t_L]
puts "scan: [llength $lengths] chains of $lengths flops"
global_connect
check_constrained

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
