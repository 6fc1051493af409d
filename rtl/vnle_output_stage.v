`default_nettype none

module vnle_output_stage (
    input wire clk,
    input wire scan_en,
    input wire en,
    input wire core_rst,
    input wire rst_delay,
    input wire word_valid,
    input wire marker,
    input wire [63:0] eq_sym_a,
    input wire [63:0] eq_sym_b,
    output reg [63:0] dm_sym_a,
    output reg [63:0] dm_sym_b,
    output reg dm_valid
);

    wire output_clk;

    vnle_clock_gate u_output_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk) begin
        dm_sym_a <= eq_sym_a;
        dm_sym_b <= eq_sym_b;
    end

    // a word that advances as the reset comes in shows no valid
    always @(posedge clk) begin
        if (core_rst) begin
            dm_valid <= 1'b0;
        end else begin
            dm_valid <= word_valid & marker & ~rst_delay;
        end
    end

endmodule

`default_nettype wire
