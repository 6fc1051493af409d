`default_nettype none

module vnle_phase_sum (
    input wire clk,
    input wire scan_en,
    input wire en,
    input wire core_rst,
    input wire word_valid,
    input wire marker,
    input wire [63:0] pe_term_a,
    input wire [63:0] pe_term_b,
    output reg [11:0] cr_phase_err_a,
    output reg [11:0] cr_phase_err_b,
    output reg cr_phase_valid
);

    // phase-term input registers
    wire term_clk;
    reg [63:0] terms_a;
    reg [63:0] terms_b;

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

    // four-tile sums
    wire [17:0] sum_a = {{2{terms_a[15]}}, terms_a[15:0]} + {{2{terms_a[31]}}, terms_a[31:16]} + {{2{terms_a[47]}}, terms_a[47:32]} + {{2{terms_a[63]}}, terms_a[63:48]} + 18'd32;
    wire [17:0] sum_b = {{2{terms_b[15]}}, terms_b[15:0]} + {{2{terms_b[31]}}, terms_b[31:16]} + {{2{terms_b[47]}}, terms_b[47:32]} + {{2{terms_b[63]}}, terms_b[63:48]} + 18'd32;

    wire error_clk;

    vnle_clock_gate u_error_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(error_clk)
    );

    always @(posedge error_clk) begin
        cr_phase_err_a <= sum_a[17:6];
        cr_phase_err_b <= sum_b[17:6];
    end

    always @(posedge clk) begin
        if (core_rst) begin
            cr_phase_valid <= 1'b0;
        end else begin
            cr_phase_valid <= word_valid & marker;
        end
    end

endmodule

`default_nettype wire
