`default_nettype none

module vnle_window_sums (
    input wire clk,
    input wire scan_en,
    input wire en,
    input wire core_rst,
    input wire marker,
    input wire [35:0] intensities,
    input wire [35:0] leaving_short,
    input wire [35:0] leaving_long,
    output wire [35:0] means_short,
    output wire [35:0] means_long
);

    // differences and partial prefix sums
    wire [10:0] a0 = {2'b00, intensities[8:0]};
    wire [10:0] a1 = {2'b00, intensities[17:9]};
    wire [10:0] a2 = {2'b00, intensities[26:18]};
    wire [10:0] a3 = {2'b00, intensities[35:27]};
    wire [10:0] s0 = {2'b00, leaving_short[8:0]};
    wire [10:0] s1 = {2'b00, leaving_short[17:9]};
    wire [10:0] s2 = {2'b00, leaving_short[26:18]};
    wire [10:0] s3 = {2'b00, leaving_short[35:27]};
    wire [10:0] l0 = {2'b00, leaving_long[8:0]};
    wire [10:0] l1 = {2'b00, leaving_long[17:9]};
    wire [10:0] l2 = {2'b00, leaving_long[26:18]};
    wire [10:0] l3 = {2'b00, leaving_long[35:27]};

    wire prefix_clk;
    reg [9:0] short_part0;
    reg [10:0] short_part01;
    reg [9:0] short_part2;
    reg [10:0] short_part23;
    reg [9:0] long_part0;
    reg [10:0] long_part01;
    reg [9:0] long_part2;
    reg [10:0] long_part23;

    vnle_clock_gate u_prefix_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(prefix_clk)
    );

    always @(posedge prefix_clk) begin
        short_part0 <= {1'b0, intensities[8:0]} - {1'b0, leaving_short[8:0]};
        short_part01 <= a0 + a1 - s0 - s1;
        short_part2 <= {1'b0, intensities[26:18]} - {1'b0, leaving_short[26:18]};
        short_part23 <= a2 + a3 - s2 - s3;
        long_part0 <= {1'b0, intensities[8:0]} - {1'b0, leaving_long[8:0]};
        long_part01 <= a0 + a1 - l0 - l1;
        long_part2 <= {1'b0, intensities[26:18]} - {1'b0, leaving_long[26:18]};
        long_part23 <= a2 + a3 - l2 - l3;
    end

    // running sums
    wire [15:0] short_add0 = {{6{short_part0[9]}}, short_part0};
    wire [15:0] short_add01 = {{5{short_part01[10]}}, short_part01};
    wire [15:0] short_add2 = {{6{short_part2[9]}}, short_part2};
    wire [15:0] short_add23 = {{5{short_part23[10]}}, short_part23};
    wire [17:0] long_add0 = {{8{long_part0[9]}}, long_part0};
    wire [17:0] long_add01 = {{7{long_part01[10]}}, long_part01};
    wire [17:0] long_add2 = {{8{long_part2[9]}}, long_part2};
    wire [17:0] long_add23 = {{7{long_part23[10]}}, long_part23};

    reg [15:0] short_sum;
    reg [17:0] long_sum;
    wire [15:0] short_next0 = short_sum + short_add0;
    wire [15:0] short_next1 = short_sum + short_add01;
    wire [15:0] short_next2 = short_sum + short_add01 + short_add2;
    wire [15:0] short_next3 = short_sum + short_add01 + short_add23;
    wire [17:0] long_next0 = long_sum + long_add0;
    wire [17:0] long_next1 = long_sum + long_add01;
    wire [17:0] long_next2 = long_sum + long_add01 + long_add2;
    wire [17:0] long_next3 = long_sum + long_add01 + long_add23;

    // positions 0 to 2 keep only the bits that the rounded mean uses
    wire sum_clk;
    reg [29:0] short_upper;
    reg [29:0] long_upper;

    vnle_clock_gate u_sum_gate (
        .clk(clk),
        .enable(en | core_rst),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    always @(posedge sum_clk) begin
        if (core_rst) begin
            short_sum <= 16'd0;
            long_sum <= 18'd0;
            short_upper <= 30'd0;
            long_upper <= 30'd0;
        end else if (marker) begin
            short_sum <= short_next3;
            long_sum <= long_next3;
            short_upper <= {short_next2[15:6], short_next1[15:6], short_next0[15:6]};
            long_upper <= {long_next2[17:8], long_next1[17:8], long_next0[17:8]};
        end
    end

    // rounded means, (S + 64) >>> 7 and (S + 256) >>> 9
    wire [9:0] short_round0 = short_upper[9:0] + 10'd1;
    wire [9:0] short_round1 = short_upper[19:10] + 10'd1;
    wire [9:0] short_round2 = short_upper[29:20] + 10'd1;
    wire [9:0] short_round3 = short_sum[15:6] + 10'd1;
    wire [9:0] long_round0 = long_upper[9:0] + 10'd1;
    wire [9:0] long_round1 = long_upper[19:10] + 10'd1;
    wire [9:0] long_round2 = long_upper[29:20] + 10'd1;
    wire [9:0] long_round3 = long_sum[17:8] + 10'd1;

    assign means_short = {short_round3[9:1], short_round2[9:1], short_round1[9:1], short_round0[9:1]};
    assign means_long = {long_round3[9:1], long_round2[9:1], long_round1[9:1], long_round0[9:1]};

endmodule

`default_nettype wire
