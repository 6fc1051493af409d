`default_nettype none

module vnle_tile_phase (
    input wire clk,
    input wire en,
    input wire scan_en,
    input wire [15:0] narrow,
    input wire [2:0] level_real,
    input wire [2:0] level_imag,
    output reg [10:0] pe_term
);

    // q / 32 from the decisions over 32, which are -3, -1, 1 or 3
    wire signed [7:0] narrow_real = narrow[15:8];
    wire signed [7:0] narrow_imag = narrow[7:0];
    wire signed [10:0] phase_next = narrow_imag * $signed(level_real) - narrow_real * $signed(level_imag);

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
