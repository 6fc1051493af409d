`default_nettype none

// The proof pairs the two tiles by the flattened names of these wrappers, so each wrapper gives the candidate's
// extra correspondences a wire under the same escaped name on both sides.
module vnle_compare_reference #(
    parameter K = 8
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
    input wire [20*K-1:0] coef_second,
    input wire [39:0] coef_third,
    output wire [15:0] eq_sym,
    output wire [17:0] grad_err,
    output wire [2*K+3:0] grad_sign,
    output wire [10:0] pe_term,
    output wire [3:0] scan_out
);

    vnle_tile_r30 #(
        .SECOND_ORDER_TERMS(K)
    ) u (
        .clk(clk),
        .rst(rst),
        .en(en),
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
        .coef_second(coef_second),
        .coef_third(coef_third),
        .eq_sym(eq_sym),
        .grad_err(grad_err),
        .grad_sign(grad_sign),
        .pe_term(pe_term),
        .scan_en(1'b0),
        .scan_in(4'b0000),
        .scan_out(scan_out)
    );

    // pair k as the sum of products 2k and 2k+1
    (* keep *) wire [21*(K/2)-1:0] \u.u_second_order.pairs_real ;
    (* keep *) wire [21*(K/2)-1:0] \u.u_second_order.pairs_imag ;

    genvar k;
    generate
        for (k = 0; k < K / 2; k = k + 1) begin : pair
            wire [19:0] first_real = u.u_second_order.products_real[40*k +: 20];
            wire [19:0] second_real = u.u_second_order.products_real[40*k+20 +: 20];
            wire [19:0] first_imag = u.u_second_order.products_imag[40*k +: 20];
            wire [19:0] second_imag = u.u_second_order.products_imag[40*k+20 +: 20];

            assign \u.u_second_order.pairs_real [21*k +: 21] = {first_real[19], first_real} + {second_real[19], second_real};
            assign \u.u_second_order.pairs_imag [21*k +: 21] = {first_imag[19], first_imag} + {second_imag[19], second_imag};
        end
    endgenerate

endmodule

module vnle_compare_candidate #(
    parameter K = 8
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
    input wire [20*K-1:0] coef_second,
    input wire [39:0] coef_third,
    output wire [15:0] eq_sym,
    output wire [17:0] grad_err,
    output wire [2*K+3:0] grad_sign,
    output wire [10:0] pe_term,
    output wire [3:0] scan_out
);

    vnle_tile #(
        .SECOND_ORDER_TERMS(K)
    ) u (
        .clk(clk),
        .rst(rst),
        .en(en),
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
        .coef_second(coef_second),
        .coef_third(coef_third),
        .eq_sym(eq_sym),
        .grad_err(grad_err),
        .grad_sign(grad_sign),
        .pe_term(pe_term),
        .scan_en(1'b0),
        .scan_in(4'b0000),
        .scan_out(scan_out)
    );

endmodule

// C2 alone: the second-order blocks on the same coefficients and terms
module vnle_compare_second_reference #(
    parameter K = 8
) (
    input wire clk,
    input wire en,
    input wire [20*K-1:0] coefficients,
    input wire [10*K-1:0] terms,
    output wire [15:0] sum_real,
    output wire [15:0] sum_imag
);

    vnle_tile_second_order_r30 #(
        .SECOND_ORDER_TERMS(K)
    ) u (
        .clk(clk),
        .en(en),
        .scan_en(1'b0),
        .coefficients(coefficients),
        .terms(terms),
        .sum_real(sum_real),
        .sum_imag(sum_imag)
    );

    // pair k as the sum of products 2k and 2k+1, and an odd K's last product as the register that holds it alone
    (* keep *) wire [21*(K/2)-1:0] \u.pairs_real ;
    (* keep *) wire [21*(K/2)-1:0] \u.pairs_imag ;
    (* keep *) wire [19:0] \u.unpaired.product_real ;
    (* keep *) wire [19:0] \u.unpaired.product_imag ;

    genvar k;
    generate
        for (k = 0; k < K / 2; k = k + 1) begin : pair
            wire [19:0] first_real = u.products_real[40*k +: 20];
            wire [19:0] second_real = u.products_real[40*k+20 +: 20];
            wire [19:0] first_imag = u.products_imag[40*k +: 20];
            wire [19:0] second_imag = u.products_imag[40*k+20 +: 20];

            assign \u.pairs_real [21*k +: 21] = {first_real[19], first_real} + {second_real[19], second_real};
            assign \u.pairs_imag [21*k +: 21] = {first_imag[19], first_imag} + {second_imag[19], second_imag};
        end
    endgenerate

    assign \u.unpaired.product_real = u.products_real[20*K-1 -: 20];
    assign \u.unpaired.product_imag = u.products_imag[20*K-1 -: 20];

endmodule

module vnle_compare_second_candidate #(
    parameter K = 8
) (
    input wire clk,
    input wire en,
    input wire [20*K-1:0] coefficients,
    input wire [10*K-1:0] terms,
    output wire [15:0] sum_real,
    output wire [15:0] sum_imag
);

    vnle_tile_second_order #(
        .SECOND_ORDER_TERMS(K)
    ) u (
        .clk(clk),
        .en(en),
        .scan_en(1'b0),
        .coefficients(coefficients),
        .terms(terms),
        .sum_real(sum_real),
        .sum_imag(sum_imag)
    );

endmodule

`default_nettype wire
