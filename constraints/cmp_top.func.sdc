# core_clk
create_clock -name core_clk -period 938 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The estimator SRAM views are typical only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Functional mode selects core_clk at the clock mux and uses the reset
# synchronizer, so scan_mode is held low.
set_case_analysis 0 [get_ports scan_mode]

# Scan shift is timed in its own mode, so the enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# stream ports
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid s_axis_tready}]
set_input_delay {*}$outside -max 420 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 375 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# scan ports
# With scan_en low the chains carry no data, but their ports are still
# constrained. Each scan input goes straight to a partition's scan input,
# whose own configuration counts 300 ps outside it; 200 ps here leave 100 ps
# for the pin on the die edge, its buffer and the wire to the partition. At
# 469 ps the top's placement missed setup by 83 ps on the lanes' scan inputs.
# Each scan output comes from a partition's scan output, which its own
# configuration lets arrive 338 ps after the edge (600 ps outside); 300 ps
# here leave 300 ps for the wire to the die edge. At 469 ps the routed top
# missed setup by 55 ps from the chain partition's scan outputs.
set_input_delay {*}$outside -max 200 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 300 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# reset
# rst_n is asynchronous and reaches the set and reset pins of the synchronizer
# and its hold stages, and through the last stage the gates of s_axis_tready
# and m_axis_tvalid, so it keeps a bound of one cycle and no hold or removal
# check.
set_max_delay 938 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
