`default_nettype none

module vnle_core_registers #(
    parameter SECOND_ORDER_TERMS = 8
) (
    input wire clk,
    input wire core_rst,
    input wire write_request,
    input wire [7:0] write_address,
    input wire [19:0] write_data,
    input wire [2:0] write_strobe,
    input wire read_request,
    input wire [7:0] read_address,
    input wire [40*SECOND_ORDER_TERMS+79:0] coefficients_a,
    input wire [40*SECOND_ORDER_TERMS+79:0] coefficients_b,
    input wire [1:0] status_a,
    input wire [1:0] status_b,
    output reg [19:0] read_data,
    output reg freeze_a,
    output reg freeze_b,
    output reg phase_off,
    output wire second_step_write_a,
    output wire third_step_write_a,
    output wire second_step_write_b,
    output wire third_step_write_b,
    output wire [3:0] second_step_data,
    output wire [3:0] third_step_data,
    output wire [2*SECOND_ORDER_TERMS+3:0] preload_a,
    output wire [2*SECOND_ORDER_TERMS+3:0] preload_b,
    output wire [19:0] preload_data,
    output wire [2:0] preload_strobe,
    output wire [1:0] status_clear_a,
    output wire [1:0] status_clear_b
);

    localparam PARTS = 2 * SECOND_ORDER_TERMS + 4;

    // crossing registers
    // The slave side holds address and data from the handshake on, so they are sampled every cycle.
    reg write_request_sampled;
    reg write_request_previous;
    reg read_request_sampled;
    reg read_request_previous;
    reg [7:0] write_address_sampled;
    reg [19:0] write_data_sampled;
    reg [2:0] write_strobe_sampled;
    reg [7:0] read_address_sampled;

    always @(posedge clk) begin
        if (core_rst) begin
            write_request_sampled <= 1'b0;
            write_request_previous <= 1'b0;
        end else begin
            write_request_sampled <= write_request;
            write_request_previous <= write_request_sampled;
        end
    end

    // A read handshake can meet the edge at which core_rst rises, so the read side is not reset. The read then
    // returns the register values after the reset, as for any read.
    always @(posedge clk) begin
        read_request_sampled <= read_request;
        read_request_previous <= read_request_sampled;
    end

    always @(posedge clk) begin
        write_address_sampled <= write_address;
        write_data_sampled <= write_data;
        write_strobe_sampled <= write_strobe;
        read_address_sampled <= read_address;
    end

    wire write_fire = write_request_sampled & ~write_request_previous;
    wire read_fire = read_request_sampled & ~read_request_previous;

    // write decode
    wire [6:0] write_offset = write_address_sampled[6:0];
    wire write_a = write_fire & ~write_address_sampled[7];
    wire write_b = write_fire & write_address_sampled[7];
    wire control_hit = write_offset == 7'h00;
    wire step_hit = write_offset == 7'h04;
    wire part_strobe = |write_strobe_sampled;

    assign second_step_write_a = write_a & step_hit & write_strobe_sampled[0];
    assign third_step_write_a = write_a & step_hit & write_strobe_sampled[1];
    assign second_step_write_b = write_b & step_hit & write_strobe_sampled[0];
    assign third_step_write_b = write_b & step_hit & write_strobe_sampled[1];
    assign second_step_data = write_data_sampled[3:0];
    assign third_step_data = write_data_sampled[11:8];

    reg [3:0] second_step_a;
    reg [3:0] third_step_a;
    reg [3:0] second_step_b;
    reg [3:0] third_step_b;

    always @(posedge clk) begin
        if (core_rst) begin
            freeze_a <= 1'b1;
            freeze_b <= 1'b1;
            phase_off <= 1'b0;
            second_step_a <= 4'd0;
            third_step_a <= 4'd0;
            second_step_b <= 4'd0;
            third_step_b <= 4'd0;
        end else begin
            if (write_a && control_hit && write_strobe_sampled[0]) begin
                freeze_a <= write_data_sampled[0];
                phase_off <= write_data_sampled[1];
            end
            if (write_b && control_hit && write_strobe_sampled[0]) begin
                freeze_b <= write_data_sampled[0];
            end
            if (second_step_write_a) begin
                second_step_a <= second_step_data;
            end
            if (third_step_write_a) begin
                third_step_a <= third_step_data;
            end
            if (second_step_write_b) begin
                second_step_b <= second_step_data;
            end
            if (third_step_write_b) begin
                third_step_b <= third_step_data;
            end
        end
    end

    // saturation status, cleared by writing ones
    wire status_hit = write_offset == 7'h0C;

    assign status_clear_a = (write_a & status_hit & write_strobe_sampled[0]) ? write_data_sampled[1:0] : 2'b00;
    assign status_clear_b = (write_b & status_hit & write_strobe_sampled[0]) ? write_data_sampled[1:0] : 2'b00;

    assign preload_data = write_data_sampled;
    assign preload_strobe = write_strobe_sampled;

    // revision field
    // A metal revision moves the bit nets in the layout, and this value is changed with it to keep the RTL equal.
    localparam [3:0] REVISION = 4'd5;
    wire [3:0] revision;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_revision
            vnle_revision_bit #(
                .VALUE(REVISION[i])
            ) u_revision_bit (
                .value(revision[i])
            );
        end
    endgenerate

    // read decode
    wire [6:0] read_offset = read_address_sampled[6:0];
    wire read_carrier = read_address_sampled[7];
    wire freeze_selected = read_carrier ? freeze_b : freeze_a;
    wire [3:0] second_step_selected = read_carrier ? second_step_b : second_step_a;
    wire [3:0] third_step_selected = read_carrier ? third_step_b : third_step_a;
    wire [1:0] status_selected = read_carrier ? status_b : status_a;
    wire [20*PARTS-1:0] coefficients_selected = read_carrier ? coefficients_b : coefficients_a;
    wire [19:0] control_value = (read_offset == 7'h00) ? {18'd0, phase_off, freeze_selected} : 20'd0;
    wire [19:0] step_value = (read_offset == 7'h04) ? {8'd0, third_step_selected, 4'd0, second_step_selected} : 20'd0;
    localparam integer TERMS = SECOND_ORDER_TERMS;
    wire [19:0] info_value = (read_offset == 7'h08) ? {12'd0, revision, TERMS[3:0]} : 20'd0;
    wire [19:0] status_value = (read_offset == 7'h0C) ? {18'd0, status_selected} : 20'd0;

    // coefficient parts, C_RE(k) and C_IM(k) from 0x20, then D0 and D1 from 0x60
    wire [20*PARTS+19:0] part_values;

    assign part_values[19:0] = control_value | step_value | info_value | status_value;

    generate
        for (i = 0; i < PARTS; i = i + 1) begin : g_part
            localparam integer OFFSET = (i < 2 * SECOND_ORDER_TERMS) ? 32 + 4 * i : 96 + 4 * (i - 2 * SECOND_ORDER_TERMS);
            wire write_hit = write_offset == OFFSET[6:0];
            wire read_hit = read_offset == OFFSET[6:0];

            assign preload_a[i] = write_a & write_hit & part_strobe;
            assign preload_b[i] = write_b & write_hit & part_strobe;
            assign part_values[20*i+39:20*i+20] = part_values[20*i+19:20*i] | (read_hit ? coefficients_selected[20*i +: 20] : 20'd0);
        end
    endgenerate

    always @(posedge clk) begin
        if (read_fire) begin
            read_data <= part_values[20*PARTS+19:20*PARTS];
        end
    end

endmodule

`default_nettype wire
