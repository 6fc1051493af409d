# clk
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# The clock-pin slew limit holds at every corner, so the tree is built to meet it at SS.
set_max_transition -clock_path 60 [get_clocks clk]

# scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# top-level drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Each budget keeps its 1.125 GHz share of the period, as the chip's neighbours keep theirs: 400 and 450 ps of
# 889 become 360 and 405 ps of 800 (specification, "Tile port budgets").

# row-bus and scan inputs
set row_inputs [get_ports {feed_* coef_* rst scan_in*}]
set_input_delay {*}$outside -max 360 $row_inputs
set_input_delay {*}$outside -min 0 $row_inputs

# stall, which reaches the clock-gate enables inside the cycle
set_input_delay {*}$outside -max 405 [get_ports en]
set_input_delay {*}$outside -min 0 [get_ports en]

# symbol, gradient, phase and scan outputs
set row_outputs [get_ports {eq_sym* grad_* pe_term* scan_out*}]
set_output_delay {*}$outside -max 360 $row_outputs
set_output_delay {*}$outside -min 0 $row_outputs
