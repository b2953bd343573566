source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/scan.tcl
source flow/lib/pdn.tcl
set block $::env(BLOCK)
set out_dir build/$block
source flow/$block/setup.tcl

read_lefs $macros
read_libs $macros
read_verilog $out_dir/synth/synth.v
link_design $top
read_constraints constraints/$block.func.sdc
set_wire_parasitics
set_dont_use $dont_use_cells

# cell area with scan
set db [ord::get_db]
set synth_area [std_cell_area]
set scan_growth 0.0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + [microns [expr {[$twin getWidth] - [$master getWidth]}]] * $row_height}]
    incr flop_count
  }
}
set planned_area [expr {$synth_area + $scan_growth}]
puts [format "cells: %.0f um2 from synthesis, %.0f um2 with scan on %d flops" $synth_area $planned_area $flop_count]

source flow/$block/floorplan.tcl
check_macros

# scan
set swapped [scan_swap scan_en]
puts "scan: $swapped flops swapped to SDFH"

# ties
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2.0 $library/$cell/$port
}
global_connect
check_supplies

set row_area [row_area]
set cell_area [std_cell_area]
puts [format "utilization: %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" \
  [expr {100.0 * $cell_area / $row_area}] $cell_area $row_area]

write_db $out_dir/2_floorplan.odb
