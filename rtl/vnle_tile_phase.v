`default_nettype none

module vnle_tile_phase (
    input wire clk,
    input wire en,
    input wire scan_en,
    input wire [15:0] narrow,
    input wire [7:0] decision_real,
    input wire [7:0] decision_imag,
    output reg [15:0] pe_term
);

    // q = z_im * D(z9_re) - z_re * D(z9_im)
    wire signed [7:0] narrow_real = narrow[15:8];
    wire signed [7:0] narrow_imag = narrow[7:0];
    wire signed [15:0] phase_next = narrow_imag * $signed(decision_real) - narrow_real * $signed(decision_imag);

    // cycle 14 register
    wire phase_clock;

    vnle_clock_gate u_phase_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(phase_clock)
    );

    always @(posedge phase_clock) begin
        pe_term <= phase_next;
    end

endmodule

`default_nettype wire
