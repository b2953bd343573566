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

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# apart from the registers. They leave the net here and are hung on the
# register tree afterwards, at a tap ahead of the leaves.
set sram_clock_pins [detach_sram_clocks]
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# clock gates
# The wrapper's ICGx1 drove its gated branch through a long wire, which left
# that branch 130 ps late once routed, so the tree gets a stronger gate.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
  }
}

# tree
# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
set ndr_option [expr {[info exists clock_ndr] ? [list -apply_ndr $clock_ndr] : {}}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter {*}$ndr_option
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMs back on the tree
attach_sram_clocks $sram_clock_pins $sram_clock_lead $sram_clock_buffer
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
if {[relocate_clock_leaves 15.0]} {
  detailed_placement
}
estimate_parasitics -placement

# gated branches, with the SRAMs' load in place and the tree legalized
balance_clock_gates $gate_delay_buffer $gate_tolerance
detailed_placement
estimate_parasitics -placement
report_sram_clocks $sram_clock_pins
write_db $out_dir/4_1_tree.odb

# Port budgets now count from the registers' mean clock arrival.
read_tree_constraints constraints/$block.func.sdc

# repair
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 10
set buffers_before [llength [get_cells -quiet hold*]]
repair_hold $hold_margin 15
set hold_buffers [expr {[llength [get_cells -quiet hold*]] - $buffers_before}]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

write_db $out_dir/4_cts.odb

# figures
estimate_parasitics -placement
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
