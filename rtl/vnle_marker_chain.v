`default_nettype none

module vnle_marker_chain (
    input wire clk,
    input wire scan_en,
    input wire en,
    input wire core_rst,
    output reg [16:1] marker
);

    wire marker_clk;

    vnle_clock_gate u_marker_gate (
        .clk(clk),
        .enable(en | core_rst),
        .test_enable(scan_en),
        .gated_clk(marker_clk)
    );

    // a word in the port register while en is high always arrived after the reset
    always @(posedge marker_clk) begin
        if (core_rst) begin
            marker <= 16'd0;
        end else begin
            marker <= {marker[15:1], 1'b1};
        end
    end

endmodule

`default_nettype wire
