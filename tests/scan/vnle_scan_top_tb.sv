`timescale 1ns/1ps
`default_nettype none

module vnle_scan_top_tb;

    wire clk;
    wire [vnle_scan_chains::CHAINS-1:0] scan_in;
    wire [vnle_scan_chains::CHAINS-1:0] scan_out;

    vnle_scan_check check (
        .clk(clk),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // in shift the chip drives both clock pins with the shift clock
    vnle_top dut (
        .clk(clk),
        .rst_n(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .cr_valid(1'b0),
        .cr_sym_a(64'd0),
        .cr_sym_b(64'd0),
        .cr_phase_valid(),
        .cr_phase_err_a(),
        .cr_phase_err_b(),
        .dm_valid(),
        .dm_sym_a(),
        .dm_sym_b(),
        .s_axil_aclk(clk),
        .s_axil_aresetn(1'b1),
        .s_axil_awaddr(8'd0),
        .s_axil_awvalid(1'b0),
        .s_axil_awready(),
        .s_axil_wdata(32'd0),
        .s_axil_wstrb(4'd0),
        .s_axil_wvalid(1'b0),
        .s_axil_wready(),
        .s_axil_bresp(),
        .s_axil_bvalid(),
        .s_axil_bready(1'b0),
        .s_axil_araddr(8'd0),
        .s_axil_arvalid(1'b0),
        .s_axil_arready(),
        .s_axil_rdata(),
        .s_axil_rresp(),
        .s_axil_rvalid(),
        .s_axil_rready(1'b0)
    );

endmodule

`default_nettype wire
