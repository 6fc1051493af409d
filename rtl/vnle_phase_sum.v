`default_nettype none

module vnle_phase_sum (
    input wire clk,
    input wire scan_en,
    input wire en,
    input wire core_rst,
    input wire rst_delay,
    input wire word_valid,
    input wire marker,
    input wire phase_off,
    input wire [43:0] pe_term_a,
    input wire [43:0] pe_term_b,
    output reg [11:0] cr_phase_err_a,
    output reg [11:0] cr_phase_err_b,
    output reg cr_phase_valid
);

    // phase-term input registers
    wire term_clk;
    reg [43:0] terms_a;
    reg [43:0] terms_b;

    vnle_clock_gate u_term_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(term_clk)
    );

    always @(posedge term_clk) begin
        terms_a <= pe_term_a;
        terms_b <= pe_term_b;
    end

    // four-tile sums, round_shift(h0 + h1 + h2 + h3, 1)
    wire [12:0] sum_a = {{2{terms_a[10]}}, terms_a[10:0]} + {{2{terms_a[21]}}, terms_a[21:11]} + {{2{terms_a[32]}}, terms_a[32:22]} + {{2{terms_a[43]}}, terms_a[43:33]} + 13'd1;
    wire [12:0] sum_b = {{2{terms_b[10]}}, terms_b[10:0]} + {{2{terms_b[21]}}, terms_b[21:11]} + {{2{terms_b[32]}}, terms_b[32:22]} + {{2{terms_b[43]}}, terms_b[43:33]} + 13'd1;

    wire error_clk;

    vnle_clock_gate u_error_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(error_clk)
    );

    always @(posedge error_clk) begin
        cr_phase_err_a <= sum_a[12:1];
        cr_phase_err_b <= sum_b[12:1];
    end

    // a word that advances as the reset comes in shows no valid, and PHASE_OFF holds every valid low
    always @(posedge clk) begin
        if (core_rst) begin
            cr_phase_valid <= 1'b0;
        end else begin
            cr_phase_valid <= word_valid & marker & ~rst_delay & ~phase_off;
        end
    end

endmodule

`default_nettype wire
