# Encoder tile, functional mode

# Core clock, 1.125 GHz
create_clock -name core_clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en low, since scan shift is a mode of its own
set_case_analysis 0 [get_ports scan_en]

# Drive and load at the tile edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets: 400 ps inside the tile on inputs, 350 ps on outputs
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 463 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 513 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
