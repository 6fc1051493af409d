`default_nettype none

module vnle_tile_terms #(
    parameter SECOND_ORDER_TERMS = 8
) (
    input wire clk,
    input wire en,
    input wire scan_en,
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
    output reg [10*SECOND_ORDER_TERMS-1:0] terms,
    output reg [16:0] prev_real,
    output reg [16:0] prev_imag,
    output reg [16:0] next_real,
    output reg [16:0] next_imag,
    output reg [2*SECOND_ORDER_TERMS+3:0] signs,
    output reg [15:0] symbol
);

    // cycle 6 input registers
    wire input_clock;
    reg [15:0] x_prev;
    reg [15:0] x_cur;
    reg [15:0] x_next;
    reg [8:0] own_prev;
    reg [8:0] own_cur;
    reg [8:0] cross_prev;
    reg [8:0] cross_cur;
    reg [8:0] own_short;
    reg [8:0] cross_short;

    vnle_clock_gate u_input_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(input_clock)
    );

    always @(posedge input_clock) begin
        x_prev <= feed_x_prev;
        x_cur <= feed_x_cur;
        x_next <= feed_x_next;
        own_prev <= feed_own_prev;
        own_cur <= feed_own_cur;
        cross_prev <= feed_cross_prev;
        cross_cur <= feed_cross_cur;
        own_short <= feed_own_short;
        cross_short <= feed_cross_short;
    end

    // second-order terms and the signs of t_k * x(n)
    wire [10*SECOND_ORDER_TERMS-1:0] terms_next;
    wire [2*SECOND_ORDER_TERMS+3:0] signs_next;
    wire real_zero = x_cur[15:8] == 8'd0;
    wire imag_zero = x_cur[7:0] == 8'd0;

    genvar k;
    generate
        for (k = 0; k < SECOND_ORDER_TERMS; k = k + 1) begin : term
            wire [8:0] minuend;
            wire [8:0] subtrahend;
            wire [9:0] difference;
            wire zero;

            if (k == 0) begin : own_current
                assign minuend = own_cur;
                assign subtrahend = own_short;
            end else if (k == 1) begin : cross_current
                assign minuend = cross_cur;
                assign subtrahend = cross_short;
            end else if (k == 2) begin : own_previous
                assign minuend = own_prev;
                assign subtrahend = own_short;
            end else if (k == 3) begin : cross_previous
                assign minuend = cross_prev;
                assign subtrahend = cross_short;
            end else if (k == 4) begin : own_following
                reg [8:0] own_next;

                always @(posedge input_clock) begin
                    own_next <= feed_own_next;
                end

                assign minuend = own_next;
                assign subtrahend = own_short;
            end else if (k == 5) begin : cross_following
                reg [8:0] cross_next;

                always @(posedge input_clock) begin
                    cross_next <= feed_cross_next;
                end

                assign minuend = cross_next;
                assign subtrahend = cross_short;
            end else if (k == 6) begin : own_means
                reg [8:0] own_long;

                always @(posedge input_clock) begin
                    own_long <= feed_own_long;
                end

                assign minuend = own_short;
                assign subtrahend = own_long;
            end else begin : cross_means
                reg [8:0] cross_long;

                always @(posedge input_clock) begin
                    cross_long <= feed_cross_long;
                end

                assign minuend = cross_short;
                assign subtrahend = cross_long;
            end

            assign difference = {1'b0, minuend} - {1'b0, subtrahend};
            assign zero = minuend == subtrahend;
            assign terms_next[10*k+9:10*k] = difference;
            assign signs_next[2*k] = !zero && !real_zero && (difference[9] ^ x_cur[15]);
            assign signs_next[2*k+1] = !zero && !imag_zero && (difference[9] ^ x_cur[7]);
        end
    endgenerate

    // third-order regressors u_j and their signs
    wire cross_zero = cross_cur == 9'd0;
    wire signed [9:0] cross_intensity = {1'b0, cross_cur};
    wire signed [16:0] prev_real_next = $signed(x_prev[15:8]) * cross_intensity;
    wire signed [16:0] prev_imag_next = $signed(x_prev[7:0]) * cross_intensity;
    wire signed [16:0] next_real_next = $signed(x_next[15:8]) * cross_intensity;
    wire signed [16:0] next_imag_next = $signed(x_next[7:0]) * cross_intensity;

    assign signs_next[2*SECOND_ORDER_TERMS] = x_prev[15] && !cross_zero;
    assign signs_next[2*SECOND_ORDER_TERMS+1] = x_prev[7] && !cross_zero;
    assign signs_next[2*SECOND_ORDER_TERMS+2] = x_next[15] && !cross_zero;
    assign signs_next[2*SECOND_ORDER_TERMS+3] = x_next[7] && !cross_zero;

    // cycle 7 registers
    wire term_clock;

    vnle_clock_gate u_term_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(term_clock)
    );

    always @(posedge term_clock) begin
        terms <= terms_next;
        prev_real <= prev_real_next;
        prev_imag <= prev_imag_next;
        next_real <= next_real_next;
        next_imag <= next_imag_next;
        signs <= signs_next;
        symbol <= x_cur;
    end

endmodule

`default_nettype wire
