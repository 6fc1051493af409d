# clk
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# aclk
# Both clocks start at 0, so every crossing is timed as a one-cycle path of 800 ps.
create_clock -name aclk -period 1600 [get_ports s_axil_aclk]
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

# scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The delay-line SRAMs have only a typical view, so their own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]

# chip drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# carrier recovery, west
set carrier_inputs [get_ports {cr_valid cr_sym_a* cr_sym_b*}]
set_input_delay {*}$clk_outside -max 520 $carrier_inputs
set_input_delay {*}$clk_outside -min 0 $carrier_inputs
set carrier_outputs [get_ports {cr_phase_valid cr_phase_err_a* cr_phase_err_b*}]
set_output_delay {*}$clk_outside -max 520 $carrier_outputs
set_output_delay {*}$clk_outside -min 0 $carrier_outputs

# demapper, east
set demapper_outputs [get_ports {dm_valid dm_sym_a* dm_sym_b*}]
set_output_delay {*}$clk_outside -max 360 $demapper_outputs
set_output_delay {*}$clk_outside -min 0 $demapper_outputs

# axi4-lite, north
set axi_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready
    s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_input_delay {*}$aclk_outside -max 720 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata*
    s_axil_rresp* s_axil_rvalid}]
set_output_delay {*}$aclk_outside -max 720 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# scan ports, idle in this mode
# The chains carry data only in shift, which the shift constraints time, so their paths are not timed here. Chain 3
# holds the aclk flops, so its ports sit on aclk and no crossing is left unbounded.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain != 3} {
        lappend clk_scan_inputs "scan_in\[$chain\]"
        lappend clk_scan_outputs "scan_out\[$chain\]"
    }
}
set_input_delay {*}$clk_outside -max 520 [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_outside -max 520 [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$aclk_outside -max 720 [get_ports {scan_in[3]}]
set_input_delay {*}$aclk_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$aclk_outside -max 720 [get_ports {scan_out[3]}]
set_output_delay {*}$aclk_outside -min 0 [get_ports {scan_out[3]}]
set_false_path -from [get_ports {scan_in*}]
set_false_path -to [get_ports {scan_out*}]

# asynchronous resets
# Each reset is asserted at its port without a clock and released through a synchronizer. The assertion is bounded
# to one clk period at the synchronizer flops, and removal is not checked because the release is resynchronized.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n s_axil_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]

# response valids in slave reset
# s_axil_aresetn gates s_axil_bvalid and s_axil_rvalid without a register. The fall is timed as if it arrived with the
# AXI4-Lite inputs' budget, 720 ps after an aclk edge, and the master samples the valids at the next edge, so the bound
# is the rest of the cycle. The timer subtracts the outputs' own 720 ps from it, which leaves 160 ps from pin to pin.
set_max_delay 880 -ignore_clock_latency -from [get_ports s_axil_aresetn] -to [get_ports {s_axil_bvalid s_axil_rvalid}]

# tile boundary
# The tiles are timed through their own views, which carry each input pin's setup. Their constraints take the
# coefficient inputs 360 ps after the mean clock arrival, and those inputs reach clock-gate enables through a compare
# inside the tiles, so the top holds their arrival to that budget as well. A path delay to a block pin would count
# the pin's setup too, so the budget is not an exception here: the layout's setup repairs hold it
# (flow/top/coefficient_budget.tcl), and flat timing of the assembled macro checks it (flow/flat_timing.tcl).
