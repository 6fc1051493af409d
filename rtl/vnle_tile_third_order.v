`default_nettype none

module vnle_tile_third_order (
    input wire clk,
    input wire en,
    input wire scan_en,
    input wire [39:0] coefficients,
    input wire [16:0] prev_real,
    input wire [16:0] prev_imag,
    input wire [16:0] next_real,
    input wire [16:0] next_imag,
    output reg [27:0] third_real,
    output reg [27:0] third_imag
);

    // cycle 8 regressors and delayed coefficients
    // d_j is held one enabled cycle longer than c_k, so that every product of a word uses one coefficient set
    wire regressor_clock;
    reg [16:0] prev_real_8;
    reg [16:0] prev_imag_8;
    reg [16:0] next_real_8;
    reg [16:0] next_imag_8;
    reg [39:0] coefficients_delayed;

    vnle_clock_gate u_regressor_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(regressor_clock)
    );

    always @(posedge regressor_clock) begin
        prev_real_8 <= prev_real;
        prev_imag_8 <= prev_imag;
        next_real_8 <= next_real;
        next_imag_8 <= next_imag;
        coefficients_delayed <= coefficients;
    end

    // cycle 9 products d_j * u_j
    wire signed [9:0] first_real = coefficients_delayed[9:0];
    wire signed [9:0] first_imag = coefficients_delayed[19:10];
    wire signed [9:0] second_real = coefficients_delayed[29:20];
    wire signed [9:0] second_imag = coefficients_delayed[39:30];
    wire signed [16:0] prev_real_signed = prev_real_8;
    wire signed [16:0] prev_imag_signed = prev_imag_8;
    wire signed [16:0] next_real_signed = next_real_8;
    wire signed [16:0] next_imag_signed = next_imag_8;

    // u_j lies in -65408..64897, so every product fits 26 bits
    wire product_clock;
    reg [25:0] first_real_real;
    reg [25:0] first_imag_imag;
    reg [25:0] first_real_imag;
    reg [25:0] first_imag_real;
    reg [25:0] second_real_real;
    reg [25:0] second_imag_imag;
    reg [25:0] second_real_imag;
    reg [25:0] second_imag_real;

    vnle_clock_gate u_product_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(product_clock)
    );

    always @(posedge product_clock) begin
        first_real_real <= first_real * prev_real_signed;
        first_imag_imag <= first_imag * prev_imag_signed;
        first_real_imag <= first_real * prev_imag_signed;
        first_imag_real <= first_imag * prev_real_signed;
        second_real_real <= second_real * next_real_signed;
        second_imag_imag <= second_imag * next_imag_signed;
        second_real_imag <= second_real * next_imag_signed;
        second_imag_real <= second_imag * next_real_signed;
    end

    // cycle 10 Y3
    wire third_clock;
    wire [27:0] first_real_real_wide = {{2{first_real_real[25]}}, first_real_real};
    wire [27:0] first_imag_imag_wide = {{2{first_imag_imag[25]}}, first_imag_imag};
    wire [27:0] first_real_imag_wide = {{2{first_real_imag[25]}}, first_real_imag};
    wire [27:0] first_imag_real_wide = {{2{first_imag_real[25]}}, first_imag_real};
    wire [27:0] second_real_real_wide = {{2{second_real_real[25]}}, second_real_real};
    wire [27:0] second_imag_imag_wide = {{2{second_imag_imag[25]}}, second_imag_imag};
    wire [27:0] second_real_imag_wide = {{2{second_real_imag[25]}}, second_real_imag};
    wire [27:0] second_imag_real_wide = {{2{second_imag_real[25]}}, second_imag_real};
    wire [27:0] third_real_next = first_real_real_wide - first_imag_imag_wide + second_real_real_wide - second_imag_imag_wide;
    wire [27:0] third_imag_next = first_real_imag_wide + first_imag_real_wide + second_real_imag_wide + second_imag_real_wide;

    vnle_clock_gate u_third_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(third_clock)
    );

    always @(posedge third_clock) begin
        third_real <= third_real_next;
        third_imag <= third_imag_next;
    end

endmodule

`default_nettype wire
