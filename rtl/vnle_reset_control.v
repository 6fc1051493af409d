`default_nettype none

module vnle_reset_control (
    input wire clk,
    input wire rst_n,
    input wire aclk,
    input wire aresetn,
    output reg rst_early,
    output reg rst_delay,
    output reg core_rst,
    output reg slave_rst
);

    // core domain
    wire core_synced_n;

    vnle_reset_sync u_core_sync (
        .clk(clk),
        .reset_n(rst_n),
        .synced_reset_n(core_synced_n)
    );

    always @(posedge clk) begin
        rst_early <= ~core_synced_n;
        rst_delay <= rst_early;
        core_rst <= rst_delay;
    end

    // slave domain
    wire slave_synced_n;
    reg slave_rst_early;

    vnle_reset_sync u_slave_sync (
        .clk(aclk),
        .reset_n(aresetn),
        .synced_reset_n(slave_synced_n)
    );

    always @(posedge aclk) begin
        slave_rst_early <= ~slave_synced_n;
        slave_rst <= slave_rst_early;
    end

endmodule

`default_nettype wire
