`default_nettype none

module vnle_tile_gain (
    input wire clk,
    input wire en,
    input wire scan_en,
    input wire [15:0] symbol,
    input wire [15:0] sum_real,
    input wire [15:0] sum_imag,
    input wire [27:0] third_real,
    input wire [27:0] third_imag,
    output reg [15:0] total_real,
    output reg [15:0] total_imag
);

    // x(n) for cycles 8 and 9
    wire delay_clock;
    reg [15:0] symbol_8;
    reg [15:0] symbol_9;

    vnle_clock_gate u_delay_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(delay_clock)
    );

    always @(posedge delay_clock) begin
        symbol_8 <= symbol;
        symbol_9 <= symbol_8;
    end

    // cycle 10 gain G
    wire gain_clock;
    wire signed [15:0] scaled_real = sum_real;
    wire signed [15:0] scaled_imag = sum_imag;
    reg [15:0] gain_real;
    reg [15:0] gain_imag;
    reg [15:0] symbol_10;

    vnle_clock_gate u_gain_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(gain_clock)
    );

    always @(posedge gain_clock) begin
        gain_real <= scaled_real + 16'sd4096;
        gain_imag <= scaled_imag;
        symbol_10 <= symbol_9;
    end

    // cycle 11 partial products of x(n) * G
    wire partial_clock;
    wire signed [7:0] symbol_real = symbol_10[15:8];
    wire signed [7:0] symbol_imag = symbol_10[7:0];
    wire signed [15:0] gain_real_signed = gain_real;
    wire signed [15:0] gain_imag_signed = gain_imag;
    reg [23:0] real_real;
    reg [23:0] imag_imag;
    reg [23:0] real_imag;
    reg [23:0] imag_real;
    reg [27:0] third_real_11;
    reg [27:0] third_imag_11;

    vnle_clock_gate u_partial_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(partial_clock)
    );

    always @(posedge partial_clock) begin
        real_real <= symbol_real * gain_real_signed;
        imag_imag <= symbol_imag * gain_imag_signed;
        real_imag <= symbol_real * gain_imag_signed;
        imag_real <= symbol_imag * gain_real_signed;
        third_real_11 <= third_real;
        third_imag_11 <= third_imag;
    end

    // cycle 12 Z = Y1 * 128 + Y3
    // only bits 33:18 are kept, because the rounding reads nothing below bit 18
    wire total_clock;
    wire [33:0] real_real_wide = {{10{real_real[23]}}, real_real};
    wire [33:0] imag_imag_wide = {{10{imag_imag[23]}}, imag_imag};
    wire [33:0] real_imag_wide = {{10{real_imag[23]}}, real_imag};
    wire [33:0] imag_real_wide = {{10{imag_real[23]}}, imag_real};
    wire [33:0] third_real_wide = {{6{third_real_11[27]}}, third_real_11};
    wire [33:0] third_imag_wide = {{6{third_imag_11[27]}}, third_imag_11};
    wire [33:0] total_real_next = ((real_real_wide - imag_imag_wide) << 7) + third_real_wide;
    wire [33:0] total_imag_next = ((real_imag_wide + imag_real_wide) << 7) + third_imag_wide;

    vnle_clock_gate u_total_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(total_clock)
    );

    always @(posedge total_clock) begin
        total_real <= total_real_next[33:18];
        total_imag <= total_imag_next[33:18];
    end

endmodule

`default_nettype wire
