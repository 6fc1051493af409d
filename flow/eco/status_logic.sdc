# the added logic alone, between registers of the core clock
# The inputs arrive late and the outputs leave early, so that synthesis builds shallow logic and leaves the
# layout the wire delay of the spine between the accumulators and the status registers.
create_clock -name clk -period 889
set_input_delay 450 -clock clk [all_inputs]
set_output_delay 200 -clock clk [all_outputs]
