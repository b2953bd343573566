# tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_gate_cell ICGx4_ASAP7_75t_L

# The repair after global routing stopped with a heap underflow in the
# router's 3D maze (GRT-0183, on a net of the merge) with the tree's default
# non-default rules; the partitions' trees keep the plain rule too.
set clock_ndr none

# The SRAMs' hold needs about 50 ps at every corner, so their clock pins are
# tapped that much ahead of the registers that feed them.
set sram_clock_lead 50
set sram_clock_buffer BUFx4_ASAP7_75t_L


# gated branches are set back to the free registers' mean, within the tolerance
set gate_delay_buffer BUFx2_ASAP7_75t_L
set gate_tolerance 8.0

# repair
set hold_margin 10

# Flat timing of the partitions' whole runs (flow of fc1a778) with the top's
# (af26673) read hold -10.3 ps at FF on lane outputs into the merge queues,
# where the top's own timing on the lanes' views had read at least the 10 ps
# margin. The top's hold repairs therefore time paths launched in a lane with
# the early derate of the lanes' views lowered by lane_hold_derate below the
# SDC's 0.95, about 20 ps on a lane's clock-to-output at FF. Only hold paths
# launched in a lane change: the lanes' capture side is in their check arcs.
set lane_hold_derate 0.04
proc repair_hold_top {margin buffer_percent} {
  set lanes [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]
  set_timing_derate -early [expr {0.95 - $::lane_hold_derate}] -cell_delay $lanes
  repair_hold $margin $buffer_percent
  set_timing_derate -early 0.95 -cell_delay $lanes
}
# a register further than this (um, Manhattan) from its leaf moves to a
# nearer leaf of its gate
set stray_sink_limit 50.0
# leaf of a port register that hangs on an upper level tree buffer
set port_leaf_buffer BUFx4_ASAP7_75t_L
