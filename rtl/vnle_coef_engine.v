`default_nettype none

module vnle_coef_engine #(
    parameter SECOND_ORDER_TERMS = 8
) (
    input wire clk,
    input wire scan_en,
    input wire en,
    input wire core_rst,
    input wire marker,
    input wire freeze,
    input wire second_step_write,
    input wire [3:0] second_step_data,
    input wire third_step_write,
    input wire [3:0] third_step_data,
    input wire [71:0] grad_err,
    input wire [8*SECOND_ORDER_TERMS+15:0] grad_sign,
    input wire [2*SECOND_ORDER_TERMS+3:0] preload,
    input wire [19:0] preload_data,
    input wire [2:0] preload_strobe,
    input wire [1:0] status_clear,
    output reg [1:0] status,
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
    wire [51:0] error_real;
    wire [51:0] error_imag;

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : g_tile
            assign error_real[13*t +: 13] = {{4{errors[18*t+8]}}, errors[18*t +: 9]};
            assign error_imag[13*t +: 13] = {{4{errors[18*t+17]}}, errors[18*t+9 +: 9]};
        end
    endgenerate

    // step copies, loaded at the same edges as STEP
    // Each part keeps its own copy of the shift to keep the select fanout low. The rounding constant 2**(mu-1)
    // stops at 2**11, because a sum of at most 1280 in magnitude rounds to zero for every mu from 12 on.
    wire [11:0] second_half = (second_step_data == 4'd0) ? 12'd0 : (second_step_data >= 4'd12) ? 12'h800 : 12'd1 << (second_step_data - 4'd1);
    wire [11:0] third_half = (third_step_data == 4'd0) ? 12'd0 : (third_step_data >= 4'd12) ? 12'h800 : 12'd1 << (third_step_data - 4'd1);

    wire sum_clk;

    vnle_clock_gate u_sum_gate (
        .clk(clk),
        .enable(en | core_rst),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    wire [12*PARTS-1:0] deltas;

    genvar j;
    generate
        for (j = 0; j < PARTS / 2; j = j + 1) begin : g_coefficient
            wire step_write = (j < SECOND_ORDER_TERMS) ? second_step_write : third_step_write;
            wire [3:0] step_data = (j < SECOND_ORDER_TERMS) ? second_step_data : third_step_data;
            wire [11:0] step_half = (j < SECOND_ORDER_TERMS) ? second_half : third_half;

            (* keep *) reg [3:0] real_shift;
            (* keep *) reg [3:0] imag_shift;
            (* keep *) reg [11:0] half;

            always @(posedge clk) begin
                if (core_rst) begin
                    real_shift <= 4'd0;
                    imag_shift <= 4'd0;
                    half <= 12'd0;
                end else if (step_write) begin
                    real_shift <= step_data;
                    imag_shift <= step_data;
                    half <= step_half;
                end
            end

            wire [3:0] sr = {signs[3*SIGNS+2*j], signs[2*SIGNS+2*j], signs[SIGNS+2*j], signs[2*j]};
            wire [3:0] si = {signs[3*SIGNS+2*j+1], signs[2*SIGNS+2*j+1], signs[SIGNS+2*j+1], signs[2*j+1]};

            // g_re = sr*e_re + si*e_im and g_im = sr*e_im - si*e_re over four tiles, plus the rounding constant
            // negation is inversion plus a carry
            wire [12:0] real_total = (error_real[12:0] ^ {13{sr[0]}}) + (error_imag[12:0] ^ {13{si[0]}})
                                   + (error_real[25:13] ^ {13{sr[1]}}) + (error_imag[25:13] ^ {13{si[1]}})
                                   + (error_real[38:26] ^ {13{sr[2]}}) + (error_imag[38:26] ^ {13{si[2]}})
                                   + (error_real[51:39] ^ {13{sr[3]}}) + (error_imag[51:39] ^ {13{si[3]}})
                                   + {12'd0, sr[0]} + {12'd0, si[0]} + {12'd0, sr[1]} + {12'd0, si[1]}
                                   + {12'd0, sr[2]} + {12'd0, si[2]} + {12'd0, sr[3]} + {12'd0, si[3]}
                                   + {1'b0, half};
            wire [12:0] imag_total = (error_imag[12:0] ^ {13{sr[0]}}) + (error_real[12:0] ^ {13{~si[0]}})
                                   + (error_imag[25:13] ^ {13{sr[1]}}) + (error_real[25:13] ^ {13{~si[1]}})
                                   + (error_imag[38:26] ^ {13{sr[2]}}) + (error_real[38:26] ^ {13{~si[2]}})
                                   + (error_imag[51:39] ^ {13{sr[3]}}) + (error_real[51:39] ^ {13{~si[3]}})
                                   + {12'd0, sr[0]} + {12'd0, ~si[0]} + {12'd0, sr[1]} + {12'd0, ~si[1]}
                                   + {12'd0, sr[2]} + {12'd0, ~si[2]} + {12'd0, sr[3]} + {12'd0, ~si[3]}
                                   + {1'b0, half};

            // step shift, round_shift(sum, mu)
            wire [12:0] real_shifted = $signed(real_total) >>> real_shift;
            wire [12:0] imag_shifted = $signed(imag_total) >>> imag_shift;

            reg [11:0] real_delta;
            reg [11:0] imag_delta;

            always @(posedge sum_clk) begin
                if (core_rst) begin
                    real_delta <= 12'd0;
                    imag_delta <= 12'd0;
                end else begin
                    real_delta <= real_shifted[11:0];
                    imag_delta <= imag_shifted[11:0];
                end
            end

            assign deltas[24*j +: 24] = {imag_delta, real_delta};
        end
    endgenerate

    // saturating accumulate, cycle 17
    wire part_update = marker & ~freeze;

    wire broadcast_clk;

    vnle_clock_gate u_broadcast_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(broadcast_clk)
    );

    wire [10*PARTS-1:0] broadcast;
    wire [PARTS-1:0] part_clamped;

    genvar i;
    generate
        for (i = 0; i < PARTS; i = i + 1) begin : g_part
            wire [11:0] delta = deltas[12*i +: 12];
            reg [19:0] value;

            wire [20:0] total = {value[19], value} + {{9{delta[11]}}, delta};
            wire [19:0] saturated = (total[20] == total[19]) ? total[19:0] : {total[20], {19{~total[20]}}};

            // a preload replaces the update of its part
            assign part_clamped[i] = (total[20] != total[19]) & ~preload[i];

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

    // saturation status, set only at an enabled edge whose update clamps
    // The accumulators and deltas hold in a stall, so a clamp seen on them is qualified by en to set a bit once
    // for each clamped update. The register is not gated, so that a clear lands in a stall.
    wire set_second = en & part_update & (|part_clamped[2*SECOND_ORDER_TERMS-1:0]);
    wire set_third = en & part_update & (|part_clamped[PARTS-1:2*SECOND_ORDER_TERMS]);

    always @(posedge clk) begin
        if (core_rst) begin
            status <= 2'b00;
        end else begin
            status <= {set_third, set_second} | (status & ~status_clear);
        end
    end

    assign coef_second = broadcast[20*SECOND_ORDER_TERMS-1:0];
    assign coef_third = broadcast[10*PARTS-1:20*SECOND_ORDER_TERMS];

endmodule

`default_nettype wire
