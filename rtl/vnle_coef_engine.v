`default_nettype none

module vnle_coef_engine #(
    parameter SECOND_ORDER_TERMS = 6
) (
    input wire clk,
    input wire scan_en,
    input wire en,
    input wire core_rst,
    input wire marker,
    input wire freeze,
    input wire [3:0] second_step,
    input wire [3:0] third_step,
    input wire [71:0] grad_err,
    input wire [8*SECOND_ORDER_TERMS+15:0] grad_sign,
    input wire [2*SECOND_ORDER_TERMS+3:0] preload,
    input wire [19:0] preload_data,
    input wire [2:0] preload_strobe,
    output wire [20*SECOND_ORDER_TERMS-1:0] coef_second,
    output wire [39:0] coef_third,
    output wire [40*SECOND_ORDER_TERMS+79:0] coefficients
);

    localparam PARTS = 2 * SECOND_ORDER_TERMS + 4;
    localparam SIGNS = 2 * SECOND_ORDER_TERMS + 4;

    // gradient input registers
    wire gradient_clk;
    reg [71:0] errors;
    reg [4*SIGNS-1:0] signs;

    vnle_clock_gate u_gradient_gate (
        .clk(clk),
        .enable(en | core_rst),
        .test_enable(scan_en),
        .gated_clk(gradient_clk)
    );

    always @(posedge gradient_clk) begin
        if (core_rst) begin
            errors <= 72'd0;
            signs <= {4*SIGNS{1'b0}};
        end else begin
            errors <= grad_err;
            signs <= grad_sign;
        end
    end

    // error parts, sign-extended to the sum width
    wire [47:0] error_real;
    wire [47:0] error_imag;

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : g_tile
            assign error_real[12*t +: 12] = {{3{errors[18*t+8]}}, errors[18*t +: 9]};
            assign error_imag[12*t +: 12] = {{3{errors[18*t+17]}}, errors[18*t+9 +: 9]};
        end
    endgenerate

    wire sum_clk;
    wire part_update = marker & ~freeze;

    vnle_clock_gate u_sum_gate (
        .clk(clk),
        .enable(en | core_rst),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    wire broadcast_clk;

    vnle_clock_gate u_broadcast_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(broadcast_clk)
    );

    wire [12*PARTS-1:0] sums;
    wire [10*PARTS-1:0] broadcast;

    genvar j;
    generate
        for (j = 0; j < PARTS / 2; j = j + 1) begin : g_coefficient
            wire [3:0] sr = {signs[3*SIGNS+2*j], signs[2*SIGNS+2*j], signs[SIGNS+2*j], signs[2*j]};
            wire [3:0] si = {signs[3*SIGNS+2*j+1], signs[2*SIGNS+2*j+1], signs[SIGNS+2*j+1], signs[2*j+1]};

            // g_re = sr*e_re + si*e_im and g_im = sr*e_im - si*e_re, negation as inversion plus a carry
            wire [11:0] real_next = (error_real[11:0] ^ {12{sr[0]}}) + (error_imag[11:0] ^ {12{si[0]}})
                                  + (error_real[23:12] ^ {12{sr[1]}}) + (error_imag[23:12] ^ {12{si[1]}})
                                  + (error_real[35:24] ^ {12{sr[2]}}) + (error_imag[35:24] ^ {12{si[2]}})
                                  + (error_real[47:36] ^ {12{sr[3]}}) + (error_imag[47:36] ^ {12{si[3]}})
                                  + {11'd0, sr[0]} + {11'd0, si[0]} + {11'd0, sr[1]} + {11'd0, si[1]}
                                  + {11'd0, sr[2]} + {11'd0, si[2]} + {11'd0, sr[3]} + {11'd0, si[3]};
            wire [11:0] imag_next = (error_imag[11:0] ^ {12{sr[0]}}) + (error_real[11:0] ^ {12{~si[0]}})
                                  + (error_imag[23:12] ^ {12{sr[1]}}) + (error_real[23:12] ^ {12{~si[1]}})
                                  + (error_imag[35:24] ^ {12{sr[2]}}) + (error_real[35:24] ^ {12{~si[2]}})
                                  + (error_imag[47:36] ^ {12{sr[3]}}) + (error_real[47:36] ^ {12{~si[3]}})
                                  + {11'd0, sr[0]} + {11'd0, ~si[0]} + {11'd0, sr[1]} + {11'd0, ~si[1]}
                                  + {11'd0, sr[2]} + {11'd0, ~si[2]} + {11'd0, sr[3]} + {11'd0, ~si[3]};

            // four-tile sums
            reg [11:0] real_sum;
            reg [11:0] imag_sum;

            always @(posedge sum_clk) begin
                if (core_rst) begin
                    real_sum <= 12'd0;
                    imag_sum <= 12'd0;
                end else begin
                    real_sum <= real_next;
                    imag_sum <= imag_next;
                end
            end

            assign sums[24*j +: 24] = {imag_sum, real_sum};
        end
    endgenerate

    genvar i;
    generate
        for (i = 0; i < PARTS; i = i + 1) begin : g_part
            wire [3:0] step = (i < 2 * SECOND_ORDER_TERMS) ? second_step : third_step;
            wire [11:0] gradient = sums[12*i +: 12];
            reg [19:0] value;

            // round_shift(sum, mu) equals ((2*sum >>> mu) + 1) >>> 1, so the rounding one enters as the low bit of 2c+1
            wire signed [12:0] doubled = {gradient, 1'b0};
            wire signed [12:0] shifted = doubled >>> step;
            wire [21:0] total = {value[19], value, 1'b1} + {{9{shifted[12]}}, shifted};
            wire [19:0] saturated = (total[21] == total[20]) ? total[20:1] : {total[21], {19{~total[21]}}};

            wire [19:0] merged = {preload_strobe[2] ? preload_data[19:16] : value[19:16],
                                  preload_strobe[1] ? preload_data[15:8] : value[15:8],
                                  preload_strobe[0] ? preload_data[7:0] : value[7:0]};

            // accumulator, with its own gate so that a preload lands during a stall
            wire value_clk;

            vnle_clock_gate u_value_gate (
                .clk(clk),
                .enable(en | core_rst | preload[i]),
                .test_enable(scan_en),
                .gated_clk(value_clk)
            );

            always @(posedge value_clk) begin
                if (core_rst) begin
                    value <= 20'd0;
                end else if (preload[i]) begin
                    value <= merged;
                end else if (part_update) begin
                    value <= saturated;
                end
            end

            // broadcast register
            reg [9:0] upper;

            always @(posedge broadcast_clk) begin
                upper <= value[19:10];
            end

            assign broadcast[10*i +: 10] = upper;
            assign coefficients[20*i +: 20] = value;
        end
    endgenerate

    assign coef_second = broadcast[20*SECOND_ORDER_TERMS-1:0];
    assign coef_third = broadcast[10*PARTS-1:20*SECOND_ORDER_TERMS];

endmodule

`default_nettype wire
