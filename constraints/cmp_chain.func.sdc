# core_clk
create_clock -name core_clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank views are typical only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan shift is timed in its own mode, so the enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# boundary
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# Every partition output comes straight from a flop, and every input meets at
# most a few gates before its first register. The driving side therefore needs
# about 250 ps (clock to output, buffer, wire) and the receiving side the rest:
# 300 ps lie outside an input and 600 ps outside an output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set data_inputs [delete_from_list $inputs [get_ports rst_n]]
set_input_delay {*}$outside -max 300 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# reset
# The top drives rst_n from a reset-tree register beside this pin, so 150 ps
# lie outside and the rest of the cycle is left for the fan-out inside.
set_input_delay {*}$outside -max 150 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
