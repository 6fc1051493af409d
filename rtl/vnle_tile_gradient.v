`default_nettype none

module vnle_tile_gradient #(
    parameter SIGNS = 16
) (
    input wire clk,
    input wire en,
    input wire reset,
    input wire scan_en,
    input wire [8:0] wide_real,
    input wire [8:0] wide_imag,
    input wire [7:0] decision_real,
    input wire [7:0] decision_imag,
    input wire [SIGNS-1:0] signs,
    output reg [17:0] grad_err,
    output reg [SIGNS-1:0] grad_sign
);

    // sign bits for cycles 8 to 13
    wire sign_clock;
    reg [SIGNS-1:0] signs_8;
    reg [SIGNS-1:0] signs_9;
    reg [SIGNS-1:0] signs_10;
    reg [SIGNS-1:0] signs_11;
    reg [SIGNS-1:0] signs_12;
    reg [SIGNS-1:0] signs_13;

    vnle_clock_gate u_sign_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(sign_clock)
    );

    always @(posedge sign_clock) begin
        signs_8 <= signs;
        signs_9 <= signs_8;
        signs_10 <= signs_9;
        signs_11 <= signs_10;
        signs_12 <= signs_11;
        signs_13 <= signs_12;
    end

    // e = D(z9) - z9
    wire signed [8:0] error_real = $signed(decision_real) - $signed(wide_real);
    wire signed [8:0] error_imag = $signed(decision_imag) - $signed(wide_imag);

    // cycle 14 outputs, cleared while reset is high
    wire output_clock;

    vnle_clock_gate u_output_gate (
        .clk(clk),
        .enable(en | reset),
        .test_enable(scan_en),
        .gated_clk(output_clock)
    );

    always @(posedge output_clock) begin
        if (reset) begin
            grad_err <= 18'd0;
            grad_sign <= {SIGNS{1'b0}};
        end else begin
            grad_err <= {error_imag, error_real};
            grad_sign <= signs_13;
        end
    end

endmodule

`default_nettype wire
