`default_nettype none

// 3.1's input stage (side 0) and the candidate (side 1) on the same inputs, scan_en at 0
module vnle_input_compare_pair (
    input wire clk,
    input wire rst_delay,
    input wire cr_valid,
    input wire [63:0] cr_sym_a,
    input wire [63:0] cr_sym_b
);

    localparam int OUTPUT_BITS = 4 + 1 + 1 + 4 * 64;

    wire [3:0] en_column [0:1];
    wire en_top [0:1];
    wire word_valid [0:1];
    wire [63:0] symbols_a [0:1];
    wire [63:0] symbols_b [0:1];
    wire [63:0] square_sums_a [0:1];
    wire [63:0] square_sums_b [0:1];
    wire [OUTPUT_BITS-1:0] outputs [0:1];

    vnle_input_stage_r31 u_reference (
        .clk, .scan_en(1'b0), .rst_delay, .cr_valid, .cr_sym_a, .cr_sym_b,
        .en_column(en_column[0]), .en_top(en_top[0]), .word_valid(word_valid[0]), .symbols_a(symbols_a[0]),
        .symbols_b(symbols_b[0]), .square_sums_a(square_sums_a[0]), .square_sums_b(square_sums_b[0])
    );

    vnle_input_stage u_candidate (
        .clk, .scan_en(1'b0), .rst_delay, .cr_valid, .cr_sym_a, .cr_sym_b,
        .en_column(en_column[1]), .en_top(en_top[1]), .word_valid(word_valid[1]), .symbols_a(symbols_a[1]),
        .symbols_b(symbols_b[1]), .square_sums_a(square_sums_a[1]), .square_sums_b(square_sums_b[1])
    );

    for (genvar side = 0; side < 2; side++) begin : side_outputs
        assign outputs[side] = {en_column[side], en_top[side], word_valid[side], symbols_a[side], symbols_b[side],
                                square_sums_a[side], square_sums_b[side]};
    end

endmodule

`default_nettype wire
