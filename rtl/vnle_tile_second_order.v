`default_nettype none

module vnle_tile_second_order #(
    parameter SECOND_ORDER_TERMS = 8
) (
    input wire clk,
    input wire en,
    input wire scan_en,
    input wire [20*SECOND_ORDER_TERMS-1:0] coefficients,
    input wire [10*SECOND_ORDER_TERMS-1:0] terms,
    output reg [15:0] sum_real,
    output reg [15:0] sum_imag
);

    // cycle 8 products
    wire product_clock;
    wire [20*SECOND_ORDER_TERMS-1:0] products_real_next;
    wire [20*SECOND_ORDER_TERMS-1:0] products_imag_next;
    reg [20*SECOND_ORDER_TERMS-1:0] products_real;
    reg [20*SECOND_ORDER_TERMS-1:0] products_imag;

    genvar k;
    generate
        for (k = 0; k < SECOND_ORDER_TERMS; k = k + 1) begin : product
            wire signed [9:0] term = terms[10*k+9:10*k];
            wire signed [9:0] coefficient_real = coefficients[20*k+9:20*k];
            wire signed [9:0] coefficient_imag = coefficients[20*k+19:20*k+10];

            assign products_real_next[20*k+19:20*k] = coefficient_real * term;
            assign products_imag_next[20*k+19:20*k] = coefficient_imag * term;
        end
    endgenerate

    vnle_clock_gate u_product_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(product_clock)
    );

    always @(posedge product_clock) begin
        products_real <= products_real_next;
        products_imag <= products_imag_next;
    end

    // cycle 9 term sum, kept as S >>> 7
    wire sum_clock;
    reg [22:0] sum_real_next;
    reg [22:0] sum_imag_next;
    integer i;

    always @(*) begin
        sum_real_next = 23'd0;
        sum_imag_next = 23'd0;
        for (i = 0; i < SECOND_ORDER_TERMS; i = i + 1) begin
            sum_real_next = sum_real_next + {{3{products_real[20*i+19]}}, products_real[20*i+:20]};
            sum_imag_next = sum_imag_next + {{3{products_imag[20*i+19]}}, products_imag[20*i+:20]};
        end
    end

    vnle_clock_gate u_sum_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(sum_clock)
    );

    always @(posedge sum_clock) begin
        sum_real <= sum_real_next[22:7];
        sum_imag <= sum_imag_next[22:7];
    end

endmodule

`default_nettype wire
