# nets of the released top that the ports of the added logic meet

set patch_binding [dict create]

proc bind {port net} {
    dict set ::patch_binding $port $net
}

# accumulators and deltas of each part: c_k parts first, real before imaginary, then d_0 and d_1
foreach carrier {a b} {
    for {set part 0} {$part < 20} {incr part} {
        for {set bit 0} {$bit < 20} {incr bit} {
            set register [register "u_coef_engine_$carrier.g_part\[$part\].value\[$bit\]"]
            bind "value_${carrier}_n\[[expr {20 * $part + $bit}]\]" [pin_net $register QN]
        }
        set delta [expr {$part % 2 ? "imag_delta" : "real_delta"}]
        for {set bit 0} {$bit < 12} {incr bit} {
            set register [register "u_coef_engine_$carrier.g_coefficient\[[expr {$part / 2}]\].$delta\[$bit\]"]
            bind "delta_${carrier}_n\[[expr {12 * $part + $bit}]\]" [pin_net $register QN]
        }
    }
}

# stall, marker, freeze and reset, each from its copy nearest the accumulators
lassign [[register "u_coef_engine_a.g_part\[0\].value\[19\]"] getLocation] engine_x engine_y
bind en_n [nearest_copy [pin_net [register u_input_stage.en_top] QN] $engine_x $engine_y]
bind marker_n [nearest_copy [pin_net [register "u_marker_chain.marker\[16\]"] QN] $engine_x $engine_y]
bind freeze_a_n [pin_net [register u_core_registers.freeze_a] QN]
bind freeze_b_n [pin_net [register u_core_registers.freeze_b] QN]
bind core_rst_n [nearest_copy [pin_net [register u_reset_control.core_rst] QN] $engine_x $engine_y]

# core side of the register crossing
foreach name {write_request_sampled write_request_previous read_request_sampled read_request_previous} {
    bind ${name}_n [pin_net [register u_core_registers.$name] QN]
}
for {set bit 0} {$bit < 8} {incr bit} {
    bind "write_address_sampled_n\[$bit\]" [pin_net [register "u_core_registers.write_address_sampled\[$bit\]"] QN]
    bind "read_address_sampled_n\[$bit\]" [pin_net [register "u_core_registers.read_address_sampled\[$bit\]"] QN]
}
for {set bit 0} {$bit < 2} {incr bit} {
    bind "write_data_sampled_n\[$bit\]" [pin_net [register "u_core_registers.write_data_sampled\[$bit\]"] QN]
}
for {set bit 0} {$bit < 3} {incr bit} {
    bind "write_strobe_sampled_n\[$bit\]" [pin_net [register "u_core_registers.write_strobe_sampled\[$bit\]"] QN]
}

# AXI4-Lite ports, as the slave's logic sees them
for {set bit 0} {$bit < 7} {incr bit} {
    bind "awaddr\[$bit\]" [input_net "s_axil_awaddr\[$bit\]"]
    bind "araddr\[$bit\]" [input_net "s_axil_araddr\[$bit\]"]
}
bind awvalid [input_net s_axil_awvalid]
bind wvalid [input_net s_axil_wvalid]
bind arvalid [input_net s_axil_arvalid]
bind awready [output_net s_axil_awready]
bind arready [output_net s_axil_arready]

# changed registers: their released next state into the added logic, and the patched one back
# each as register, pin, next state in, patched next state out
set patch_loads {}
foreach {name next patched} {
    "u_core_registers.read_data\[0\]" "read_data_next\[0\]" "read_data_patched\[0\]"
    "u_core_registers.read_data\[1\]" "read_data_next\[1\]" "read_data_patched\[1\]"
    "u_axil_slave.s_axil_rresp\[1\]" rresp_next rresp_patched
    "u_axil_slave.s_axil_bresp\[1\]" bresp_next bresp_patched
    u_axil_slave.write_request write_request_next write_request_patched
} {
    bind $next [pin_net [register $name] D]
    lappend patch_loads $name D $patched
}

# new registers, as named by synthesis of the patched RTL, each pair on the clock leaf and in the chain of a
# free-running register at the middle of its carrier's accumulators
# each as register, next state, inverted output, anchor
set status_flops {
    "u_coef_engine_a.status[0]$_SDFF_PP0_" "status_a_next[0]" "status_a_n[0]" "u_coef_engine_a.g_coefficient[7].real_shift[0]"
    "u_coef_engine_a.status[1]$_SDFF_PP0_" "status_a_next[1]" "status_a_n[1]" "u_coef_engine_a.g_coefficient[7].real_shift[0]"
    "u_coef_engine_b.status[0]$_SDFF_PP0_" "status_b_next[0]" "status_b_n[0]" "u_coef_engine_b.g_coefficient[9].half[4]"
    "u_coef_engine_b.status[1]$_SDFF_PP0_" "status_b_next[1]" "status_b_n[1]" "u_coef_engine_b.g_coefficient[9].half[4]"
}
