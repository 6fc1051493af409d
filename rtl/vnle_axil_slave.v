`default_nettype none

module vnle_axil_slave #(
    parameter SECOND_ORDER_TERMS = 8
) (
    input wire aclk,
    input wire slave_rst,
    input wire rst_early,
    input wire core_rst,
    input wire [7:0] s_axil_awaddr,
    input wire s_axil_awvalid,
    output wire s_axil_awready,
    input wire [31:0] s_axil_wdata,
    input wire [3:0] s_axil_wstrb,
    input wire s_axil_wvalid,
    output wire s_axil_wready,
    output reg [1:0] s_axil_bresp,
    output reg s_axil_bvalid,
    input wire s_axil_bready,
    input wire [7:0] s_axil_araddr,
    input wire s_axil_arvalid,
    output wire s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output reg [1:0] s_axil_rresp,
    output reg s_axil_rvalid,
    input wire s_axil_rready,
    output reg write_request,
    output reg [7:0] write_address,
    output reg [19:0] write_data,
    output reg [2:0] write_strobe,
    output reg read_request,
    output reg [7:0] read_address,
    input wire [19:0] read_data
);

    localparam integer COEFFICIENT_END = 32 + 8 * SECOND_ORDER_TERMS;

    // core reset seen on aclk
    // The ready outputs are masked by this register, so that no clk flop reaches an AXI4-Lite port.
    reg core_busy;

    always @(posedge aclk) begin
        core_busy <= rst_early | core_rst;
    end

    // address decode
    wire [6:0] write_offset = s_axil_awaddr[6:0];
    wire write_coefficient = (write_offset >= 7'h20) && (write_offset < COEFFICIENT_END[6:0]) && (write_offset[1:0] == 2'b00);
    wire write_third = (write_offset[6:4] == 3'b110) && (write_offset[1:0] == 2'b00);
    wire write_mapped = (write_offset == 7'h00) || (write_offset == 7'h04) || (write_offset == 7'h0C) || write_coefficient || write_third;

    wire [6:0] read_offset = s_axil_araddr[6:0];
    wire read_coefficient = (read_offset >= 7'h20) && (read_offset < COEFFICIENT_END[6:0]) && (read_offset[1:0] == 2'b00);
    wire read_third = (read_offset[6:4] == 3'b110) && (read_offset[1:0] == 2'b00);
    wire read_mapped = (read_offset == 7'h00) || (read_offset == 7'h04) || (read_offset == 7'h08) || (read_offset == 7'h0C) || read_coefficient || read_third;

    // write channel
    reg write_ready;
    wire write_open = write_ready & ~core_busy & ~slave_rst;
    wire write_handshake = write_open & s_axil_awvalid & s_axil_wvalid;
    wire write_idle = ~write_ready & ~s_axil_bvalid;

    assign s_axil_awready = write_open;
    assign s_axil_wready = write_open;

    always @(posedge aclk) begin
        if (slave_rst) begin
            write_ready <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_bresp <= 2'b00;
            write_request <= 1'b0;
        end else begin
            write_request <= write_handshake & write_mapped;
            if (write_handshake) begin
                write_ready <= 1'b0;
                s_axil_bvalid <= 1'b1;
                s_axil_bresp <= write_mapped ? 2'b00 : 2'b10;
            end else begin
                if (write_idle && s_axil_awvalid && s_axil_wvalid) begin
                    write_ready <= 1'b1;
                end
                if (s_axil_bvalid && s_axil_bready) begin
                    s_axil_bvalid <= 1'b0;
                end
            end
        end
    end

    always @(posedge aclk) begin
        if (write_handshake) begin
            write_address <= s_axil_awaddr;
            write_data <= s_axil_wdata[19:0];
            write_strobe <= s_axil_wstrb[2:0];
        end
    end

    // read channel
    reg read_ready;
    reg read_wait;
    reg [19:0] read_value;
    wire read_open = read_ready & ~core_busy & ~slave_rst;
    wire read_handshake = read_open & s_axil_arvalid;
    wire read_idle = ~read_ready & ~read_request & ~read_wait & ~s_axil_rvalid;

    assign s_axil_arready = read_open;
    assign s_axil_rdata = {{12{read_value[19]}}, read_value};

    always @(posedge aclk) begin
        if (slave_rst) begin
            read_ready <= 1'b0;
            read_request <= 1'b0;
            read_wait <= 1'b0;
            s_axil_rvalid <= 1'b0;
            s_axil_rresp <= 2'b00;
        end else begin
            read_request <= read_handshake;
            read_wait <= read_request;
            if (read_handshake) begin
                read_ready <= 1'b0;
                s_axil_rresp <= read_mapped ? 2'b00 : 2'b10;
            end else if (read_idle && s_axil_arvalid) begin
                read_ready <= 1'b1;
            end
            if (read_wait) begin
                s_axil_rvalid <= 1'b1;
            end else if (s_axil_rvalid && s_axil_rready) begin
                s_axil_rvalid <= 1'b0;
            end
        end
    end

    always @(posedge aclk) begin
        if (read_handshake) begin
            read_address <= s_axil_araddr;
        end
        if (read_wait) begin
            read_value <= read_data;
        end
    end

endmodule

`default_nettype wire
