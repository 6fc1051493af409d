`default_nettype none

module vnle_intensity (
    input wire clk,
    input wire scan_en,
    input wire en,
    input wire [63:0] square_sums,
    output wire [35:0] next_intensities,
    output reg [35:0] intensities
);

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_position
            wire [15:0] rounded = square_sums[16*p +: 16] + 16'd32;

            // bit 15 is set only for sums of 32736 and above
            assign next_intensities[9*p +: 9] = rounded[15] ? 9'd511 : rounded[14:6];
        end
    endgenerate

    wire intensity_clk;

    vnle_clock_gate u_intensity_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(intensity_clk)
    );

    always @(posedge intensity_clk) begin
        intensities <= next_intensities;
    end

endmodule

`default_nettype wire
