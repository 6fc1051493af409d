`default_nettype none

module fakeregfile_32x46 (
    output reg [45:0] rdata_out,
    input wire [4:0] raddr_in,
    input wire ren_in,
    input wire [45:0] wdata_in,
    input wire [4:0] waddr_in,
    input wire wen_in,
    input wire [45:0] wmask_in,
    input wire rclk,
    input wire wclk
);

    reg [45:0] words [0:31];

    // masked bits replace the stored bits
    always @(posedge wclk) begin
        if (wen_in) begin
            words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= words[raddr_in];
        end else begin
            rdata_out <= {46{1'bx}};
        end
    end

endmodule

`default_nettype wire
