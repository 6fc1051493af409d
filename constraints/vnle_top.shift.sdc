# clk
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# aclk
# The chip drives s_axil_aclk with the shift clock in this mode, because chain 3 holds the aclk flops.
create_clock -name aclk -period 5000 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 27 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# clock-pin slew
# The limit holds at every corner, so both trees are built to meet it at SS.
set_max_transition -clock_path 60 [get_clocks {clk aclk}]

# crossings between clk and aclk
# The integration notes ("Clocks") allow 30 ps of skew between the two clock pins either way, so every crossing
# carries 30 ps more.
set_clock_uncertainty -setup 57 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 57 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks aclk] -to [get_clocks clk]

# scan shift is on in this mode
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The delay-line SRAMs have only a typical view, so their own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]

# tester drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# every clk port
set clk_inputs {cr_valid cr_sym_a* cr_sym_b*}
set clk_outputs {cr_phase_valid cr_phase_err_a* cr_phase_err_b* dm_valid dm_sym_a* dm_sym_b*}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain != 3} {
        lappend clk_inputs "scan_in\[$chain\]"
        lappend clk_outputs "scan_out\[$chain\]"
    }
}
set_input_delay {*}$clk_outside -max 2000 [get_ports $clk_inputs]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_inputs]
set_output_delay {*}$clk_outside -max 2000 [get_ports $clk_outputs]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_outputs]

# every aclk port
# Chain 3 holds the aclk flops, so its ports are timed on aclk.
set aclk_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready
    s_axil_araddr* s_axil_arvalid s_axil_rready scan_in[3]}]
set aclk_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata*
    s_axil_rresp* s_axil_rvalid scan_out[3]}]
set_input_delay {*}$aclk_outside -max 2000 $aclk_inputs
set_input_delay {*}$aclk_outside -min 0 $aclk_inputs
set_output_delay {*}$aclk_outside -max 2000 $aclk_outputs
set_output_delay {*}$aclk_outside -min 0 $aclk_outputs

# asynchronous resets
# Each reset is asserted at its port without a clock and released through a synchronizer. The assertion is bounded
# to one clk period at the synchronizer flops, and removal is not checked because the release is resynchronized.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n s_axil_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]

# response valids in slave reset
# s_axil_aresetn gates s_axil_bvalid and s_axil_rvalid without a register. As in the func constraints, the fall is
# timed as if it arrived with the inputs' budget, 2000 ps after an aclk edge here, and the bound is the rest of the
# cycle, from which the timer subtracts the outputs' 2000 ps.
set_max_delay 3000 -ignore_clock_latency -from [get_ports s_axil_aresetn] -to [get_ports {s_axil_bvalid s_axil_rvalid}]
