`default_nettype none

module vnle_sram_128x64 (
    input wire clk,
    input wire [6:0] read_address,
    output wire [63:0] read_data,
    input wire [6:0] write_address,
    input wire [63:0] write_data,
    input wire write_enable
);

    fakeregfile_128x64 u_macro (
        .rdata_out(read_data),
        .raddr_in(read_address),
        .ren_in(1'b1),
        .wdata_in(write_data),
        .waddr_in(write_address),
        .wen_in(write_enable),
        .wmask_in({64{1'b1}}),
        .rclk(clk),
        .wclk(clk)
    );

endmodule

`default_nettype wire
