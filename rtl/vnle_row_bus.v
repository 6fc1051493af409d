`default_nettype none

module vnle_row_bus (
    input wire clk,
    input wire scan_en,
    input wire en,
    input wire marker,
    input wire [63:0] symbols_a,
    input wire [63:0] symbols_b,
    input wire [35:0] intensities_a,
    input wire [35:0] intensities_b,
    input wire [35:0] means_short_a,
    input wire [35:0] means_long_a,
    input wire [35:0] means_short_b,
    input wire [35:0] means_long_b,
    output reg [95:0] row_symbols_a,
    output reg [95:0] row_symbols_b,
    output reg [53:0] row_intensities_a,
    output reg [53:0] row_intensities_b,
    output reg [35:0] row_means_short_a,
    output reg [35:0] row_means_long_a,
    output reg [35:0] row_means_short_b,
    output reg [35:0] row_means_long_b
);

    // symbol and intensity delays, cycles 2 to 4
    wire delay_clk;
    reg [63:0] symbols_a_2;
    reg [63:0] symbols_b_2;
    reg [63:0] symbols_a_3;
    reg [63:0] symbols_b_3;
    reg [63:0] symbols_a_4;
    reg [63:0] symbols_b_4;
    reg [35:0] intensities_a_3;
    reg [35:0] intensities_b_3;
    reg [35:0] intensities_a_4;
    reg [35:0] intensities_b_4;

    vnle_clock_gate u_delay_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(delay_clk)
    );

    always @(posedge delay_clk) begin
        symbols_a_2 <= symbols_a;
        symbols_b_2 <= symbols_b;
        symbols_a_3 <= symbols_a_2;
        symbols_b_3 <= symbols_b_2;
        symbols_a_4 <= symbols_a_3;
        symbols_b_4 <= symbols_b_3;
        intensities_a_3 <= intensities_a;
        intensities_b_3 <= intensities_b;
        intensities_a_4 <= intensities_a_3;
        intensities_b_4 <= intensities_b_3;
    end

    // row-bus registers
    // Slot 0 takes position 3 of the previous word, or zero for the first word after a reset.
    // Slot 5 takes position 0 of the next word, which is still in the cycle 3 registers.
    wire row_clk;

    vnle_clock_gate u_row_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(row_clk)
    );

    always @(posedge row_clk) begin
        row_symbols_a <= {symbols_a_3[15:0], symbols_a_4, marker ? row_symbols_a[79:64] : 16'd0};
        row_symbols_b <= {symbols_b_3[15:0], symbols_b_4, marker ? row_symbols_b[79:64] : 16'd0};
        row_intensities_a <= {intensities_a_3[8:0], intensities_a_4, marker ? row_intensities_a[44:36] : 9'd0};
        row_intensities_b <= {intensities_b_3[8:0], intensities_b_4, marker ? row_intensities_b[44:36] : 9'd0};
        row_means_short_a <= means_short_a;
        row_means_long_a <= means_long_a;
        row_means_short_b <= means_short_b;
        row_means_long_b <= means_long_b;
    end

endmodule

`default_nettype wire
