`default_nettype none

module vnle_tile_rounding (
    input wire clk,
    input wire en,
    input wire scan_en,
    input wire [15:0] total_real,
    input wire [15:0] total_imag,
    output reg [8:0] wide_real,
    output reg [8:0] wide_imag,
    output reg [15:0] narrow
);

    // round_shift(Z, 19) from Z[33:18], ties up
    wire signed [14:0] rounded_real = total_real[15:1] + {14'd0, total_real[0]};
    wire signed [14:0] rounded_imag = total_imag[15:1] + {14'd0, total_imag[0]};

    // z9 and z
    reg [8:0] wide_real_next;
    reg [8:0] wide_imag_next;
    reg [7:0] narrow_real_next;
    reg [7:0] narrow_imag_next;

    always @(*) begin
        if (rounded_real > 15'sd255) begin
            wide_real_next = 9'd255;
        end else if (rounded_real < -15'sd256) begin
            wide_real_next = 9'h100;
        end else begin
            wide_real_next = rounded_real[8:0];
        end

        if (rounded_imag > 15'sd255) begin
            wide_imag_next = 9'd255;
        end else if (rounded_imag < -15'sd256) begin
            wide_imag_next = 9'h100;
        end else begin
            wide_imag_next = rounded_imag[8:0];
        end

        if (rounded_real > 15'sd127) begin
            narrow_real_next = 8'd127;
        end else if (rounded_real < -15'sd128) begin
            narrow_real_next = 8'h80;
        end else begin
            narrow_real_next = rounded_real[7:0];
        end

        if (rounded_imag > 15'sd127) begin
            narrow_imag_next = 8'd127;
        end else if (rounded_imag < -15'sd128) begin
            narrow_imag_next = 8'h80;
        end else begin
            narrow_imag_next = rounded_imag[7:0];
        end
    end

    // cycle 13 registers, z drives eq_sym
    wire symbol_clock;

    vnle_clock_gate u_symbol_gate (
        .clk(clk),
        .enable(en),
        .test_enable(scan_en),
        .gated_clk(symbol_clock)
    );

    always @(posedge symbol_clock) begin
        wide_real <= wide_real_next;
        wide_imag <= wide_imag_next;
        narrow <= {narrow_real_next, narrow_imag_next};
    end

endmodule

`default_nettype wire
