`default_nettype none

module vnle_sram_32x46 (
    input wire clk,
    input wire [4:0] read_address,
    output wire [45:0] read_data,
    input wire [4:0] write_address,
    input wire [45:0] write_data,
    input wire write_enable
);

    fakeregfile_32x46 u_macro (
        .rdata_out(read_data),
        .raddr_in(read_address),
        .ren_in(1'b1),
        .wdata_in(write_data),
        .waddr_in(write_address),
        .wen_in(write_enable),
        .wmask_in({46{1'b1}}),
        .rclk(clk),
        .wclk(clk)
    );

endmodule

`default_nettype wire
