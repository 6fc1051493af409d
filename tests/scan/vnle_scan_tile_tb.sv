`timescale 1ns/1ps
`default_nettype none

module vnle_scan_tile_tb;

    wire clk;
    wire [vnle_scan_chains::CHAINS-1:0] scan_in;
    wire [vnle_scan_chains::CHAINS-1:0] scan_out;

    vnle_scan_check check (
        .clk(clk),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    vnle_tile dut (
        .clk(clk),
        .rst(1'b0),
        .en(1'b0),
        .feed_x_prev('0),
        .feed_x_cur('0),
        .feed_x_next('0),
        .feed_own_prev('0),
        .feed_own_cur('0),
        .feed_own_next('0),
        .feed_cross_prev('0),
        .feed_cross_cur('0),
        .feed_cross_next('0),
        .feed_own_short('0),
        .feed_own_long('0),
        .feed_cross_short('0),
        .feed_cross_long('0),
        .coef_second('0),
        .coef_third('0),
        .eq_sym(),
        .grad_err(),
        .grad_sign(),
        .pe_term(),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule

`default_nettype wire
