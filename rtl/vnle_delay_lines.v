`default_nettype none

module vnle_delay_lines (
    input wire clk,
    input wire scan_en,
    input wire en,
    input wire core_rst,
    input wire marker,
    input wire [35:0] next_intensities,
    output wire line_clk,
    output wire write_enable,
    output wire [4:0] short_write_address,
    output wire [4:0] short_read_address,
    output wire [45:0] short_write_data,
    input wire [45:0] short_read_data,
    output wire [6:0] long_write_address,
    output wire [6:0] long_read_address,
    output wire [63:0] long_write_data,
    input wire [63:0] long_read_data,
    output reg [35:0] leaving_short,
    output reg [35:0] leaving_long
);

    // write pointer and fill count
    wire state_clk;
    reg [6:0] write_pointer;
    reg [7:0] fill_count;
    wire [6:0] read_pointer = write_pointer + 7'd1;
    wire short_filled = |fill_count[7:5];
    wire long_filled = fill_count[7];

    vnle_clock_gate u_state_gate (
        .clk(clk),
        .enable(en | core_rst),
        .test_enable(scan_en),
        .gated_clk(state_clk)
    );

    always @(posedge state_clk) begin
        if (core_rst) begin
            write_pointer <= 7'd0;
            fill_count <= 8'd0;
        end else if (marker) begin
            write_pointer <= read_pointer;
            if (!long_filled) begin
                fill_count <= fill_count + 8'd1;
            end
        end
    end

    // both lines share the pointer, the short one uses its lower five bits
    vnle_clock_gate u_line_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(line_clk)
    );

    assign write_enable = marker;
    assign short_write_address = write_pointer[4:0];
    assign short_read_address = read_pointer[4:0];
    assign short_write_data = {10'd0, next_intensities};
    assign long_write_address = write_pointer;
    assign long_read_address = read_pointer;
    assign long_write_data = {28'd0, next_intensities};

    // masked read data
    wire data_clk;

    vnle_clock_gate u_data_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(data_clk)
    );

    always @(posedge data_clk) begin
        leaving_short <= short_filled ? short_read_data[35:0] : 36'd0;
        leaving_long <= long_filled ? long_read_data[35:0] : 36'd0;
    end

endmodule

`default_nettype wire
