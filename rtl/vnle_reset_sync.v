`default_nettype none

module vnle_reset_sync (
    input wire clk,
    input wire reset_n,
    output wire synced_reset_n
);

    reg [1:0] stages;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    assign synced_reset_n = stages[1];

endmodule

`default_nettype wire
