`default_nettype none

module vnle_tile_slicer (
    input wire [8:0] value,
    output reg [7:0] decision
);

    wire signed [8:0] level = value;

    always @(*) begin
        if (level >= 9'sd64) begin
            decision = 8'd96;
        end else if (level >= 9'sd0) begin
            decision = 8'd32;
        end else if (level >= -9'sd64) begin
            decision = -8'sd32;
        end else begin
            decision = -8'sd96;
        end
    end

endmodule

`default_nettype wire
