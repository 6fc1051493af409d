`default_nettype none

module vnle_tile #(
    parameter SECOND_ORDER_TERMS = 8
) (
    input wire clk,
    input wire rst,
    input wire en,
    input wire [15:0] feed_x_prev,
    input wire [15:0] feed_x_cur,
    input wire [15:0] feed_x_next,
    input wire [8:0] feed_own_prev,
    input wire [8:0] feed_own_cur,
    input wire [8:0] feed_own_next,
    input wire [8:0] feed_cross_prev,
    input wire [8:0] feed_cross_cur,
    input wire [8:0] feed_cross_next,
    input wire [8:0] feed_own_short,
    input wire [8:0] feed_own_long,
    input wire [8:0] feed_cross_short,
    input wire [8:0] feed_cross_long,
    input wire [20*SECOND_ORDER_TERMS-1:0] coef_second,
    input wire [39:0] coef_third,
    output wire [15:0] eq_sym,
    output wire [17:0] grad_err,
    output wire [2*SECOND_ORDER_TERMS+3:0] grad_sign,
    output wire [10:0] pe_term,
    input wire scan_en,
    input wire [3:0] scan_in,
    output wire [3:0] scan_out
);

    localparam SIGNS = 2 * SECOND_ORDER_TERMS + 4;

    // registered reset, free-running clock
    reg reset;

    always @(posedge clk) begin
        reset <= rst;
    end

    // coefficient input registers, one clock gate per term
    // A term is clocked only at an enabled edge where its input differs from its register, so the register always
    // holds what loading it at every enabled edge would hold. The first two enabled edges after reset load every
    // term whatever its compare gives: the top's broadcast registers have no reset and hold unknown values until
    // their first enabled edge, so the second edge loads known values and the compares are known from the third.
    localparam COEFFICIENT_TERMS = SECOND_ORDER_TERMS + 2;

    reg [1:0] coefficient_edges;
    wire coefficient_force = !coefficient_edges[1];

    always @(posedge clk) begin
        if (reset) begin
            coefficient_edges <= 2'b00;
        end else if (en) begin
            coefficient_edges <= {coefficient_edges[0], 1'b1};
        end
    end

    wire [20*COEFFICIENT_TERMS-1:0] coefficient_inputs = {coef_third, coef_second};
    wire [20*COEFFICIENT_TERMS-1:0] coefficient_values;
    wire [COEFFICIENT_TERMS-1:0] coefficient_loads;
    wire [20*SECOND_ORDER_TERMS-1:0] second_coefficients = coefficient_values[20*SECOND_ORDER_TERMS-1:0];
    wire [39:0] third_coefficients = coefficient_values[20*COEFFICIENT_TERMS-1:20*SECOND_ORDER_TERMS];

    genvar k;
    generate
        for (k = 0; k < COEFFICIENT_TERMS; k = k + 1) begin : coefficient
            wire clock;
            reg [19:0] value;

            assign coefficient_loads[k] = coefficient_inputs[20*k +: 20] != value || coefficient_force;

            vnle_clock_gate u_gate (
                .clk(clk),
                .enable(en & coefficient_loads[k]),
                .test_enable(scan_en),
                .gated_clk(clock)
            );

            always @(posedge clock) begin
                value <= coefficient_inputs[20*k +: 20];
            end

            assign coefficient_values[20*k +: 20] = value;
        end
    endgenerate

    // input registers and terms
    wire [10*SECOND_ORDER_TERMS-1:0] terms_7;
    wire [16:0] prev_real_7;
    wire [16:0] prev_imag_7;
    wire [16:0] next_real_7;
    wire [16:0] next_imag_7;
    wire [SIGNS-1:0] signs_7;
    wire [15:0] symbol_7;

    vnle_tile_terms #(
        .SECOND_ORDER_TERMS(SECOND_ORDER_TERMS)
    ) u_terms (
        .clk(clk),
        .en(en),
        .scan_en(scan_en),
        .feed_x_prev(feed_x_prev),
        .feed_x_cur(feed_x_cur),
        .feed_x_next(feed_x_next),
        .feed_own_prev(feed_own_prev),
        .feed_own_cur(feed_own_cur),
        .feed_own_next(feed_own_next),
        .feed_cross_prev(feed_cross_prev),
        .feed_cross_cur(feed_cross_cur),
        .feed_cross_next(feed_cross_next),
        .feed_own_short(feed_own_short),
        .feed_own_long(feed_own_long),
        .feed_cross_short(feed_cross_short),
        .feed_cross_long(feed_cross_long),
        .terms(terms_7),
        .prev_real(prev_real_7),
        .prev_imag(prev_imag_7),
        .next_real(next_real_7),
        .next_imag(next_imag_7),
        .signs(signs_7),
        .symbol(symbol_7)
    );

    // second-order products and sum
    wire [15:0] sum_real_9;
    wire [15:0] sum_imag_9;

    vnle_tile_second_order #(
        .SECOND_ORDER_TERMS(SECOND_ORDER_TERMS)
    ) u_second_order (
        .clk(clk),
        .en(en),
        .scan_en(scan_en),
        .coefficients(second_coefficients),
        .terms(terms_7),
        .sum_real(sum_real_9),
        .sum_imag(sum_imag_9)
    );

    // third-order products and sum
    wire [27:0] third_real_10;
    wire [27:0] third_imag_10;

    vnle_tile_third_order u_third_order (
        .clk(clk),
        .en(en),
        .scan_en(scan_en),
        .coefficients(third_coefficients),
        .prev_real(prev_real_7),
        .prev_imag(prev_imag_7),
        .next_real(next_real_7),
        .next_imag(next_imag_7),
        .third_real(third_real_10),
        .third_imag(third_imag_10)
    );

    // gain and total
    wire [15:0] total_real_12;
    wire [15:0] total_imag_12;

    vnle_tile_gain u_gain (
        .clk(clk),
        .en(en),
        .scan_en(scan_en),
        .symbol(symbol_7),
        .sum_real(sum_real_9),
        .sum_imag(sum_imag_9),
        .third_real(third_real_10),
        .third_imag(third_imag_10),
        .total_real(total_real_12),
        .total_imag(total_imag_12)
    );

    // rounding and saturation
    wire [8:0] wide_real_13;
    wire [8:0] wide_imag_13;

    vnle_tile_rounding u_rounding (
        .clk(clk),
        .en(en),
        .scan_en(scan_en),
        .total_real(total_real_12),
        .total_imag(total_imag_12),
        .wide_real(wide_real_13),
        .wide_imag(wide_imag_13),
        .narrow(eq_sym)
    );

    // decisions
    wire [7:0] decision_real;
    wire [7:0] decision_imag;

    vnle_tile_slicer u_real_slicer (
        .value(wide_real_13),
        .decision(decision_real)
    );

    vnle_tile_slicer u_imag_slicer (
        .value(wide_imag_13),
        .decision(decision_imag)
    );

    // error and regressor signs
    vnle_tile_gradient #(
        .SIGNS(SIGNS)
    ) u_gradient (
        .clk(clk),
        .en(en),
        .reset(reset),
        .scan_en(scan_en),
        .wide_real(wide_real_13),
        .wide_imag(wide_imag_13),
        .decision_real(decision_real),
        .decision_imag(decision_imag),
        .signs(signs_7),
        .grad_err(grad_err),
        .grad_sign(grad_sign)
    );

    // phase term
    vnle_tile_phase u_phase (
        .clk(clk),
        .en(en),
        .scan_en(scan_en),
        .narrow(eq_sym),
        .level_real(decision_real[7:5]),
        .level_imag(decision_imag[7:5]),
        .pe_term(pe_term)
    );

    // chains are stitched in layout
    assign scan_out = 4'b0000;

endmodule

`default_nettype wire
