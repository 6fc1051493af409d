`default_nettype none

// The logic that release 1.1 adds to the routed top, between nets of the released netlist. Every register of
// that netlist has only an inverted output, so register inputs come in as their inverted outputs (*_n). The
// next states of changed registers are their released next states combined with the new terms.
module vnle_status_logic (
    input wire [399:0] value_a_n,
    input wire [239:0] delta_a_n,
    input wire [399:0] value_b_n,
    input wire [239:0] delta_b_n,
    input wire en_n,
    input wire marker_n,
    input wire freeze_a_n,
    input wire freeze_b_n,
    input wire core_rst_n,
    input wire write_request_sampled_n,
    input wire write_request_previous_n,
    input wire [7:0] write_address_sampled_n,
    input wire [1:0] write_data_sampled_n,
    input wire [2:0] write_strobe_sampled_n,
    input wire read_request_sampled_n,
    input wire read_request_previous_n,
    input wire [7:0] read_address_sampled_n,
    input wire [1:0] status_a_n,
    input wire [1:0] status_b_n,
    input wire [1:0] read_data_next,
    input wire [6:0] awaddr,
    input wire awvalid,
    input wire wvalid,
    input wire awready,
    input wire [6:0] araddr,
    input wire arvalid,
    input wire arready,
    input wire rresp_next,
    input wire bresp_next,
    input wire write_request_next,
    output wire [1:0] status_a_next,
    output wire [1:0] status_b_next,
    output wire [1:0] read_data_patched,
    output wire rresp_patched,
    output wire bresp_patched,
    output wire write_request_patched
);

    localparam PARTS = 20;
    localparam SECOND_PARTS = 16;

    // core write decode, as the core registers sample it
    wire write_fire = ~write_request_sampled_n & write_request_previous_n;
    wire [7:0] write_address = ~write_address_sampled_n;
    wire [2:0] write_strobe = ~write_strobe_sampled_n;
    wire [1:0] write_data = ~write_data_sampled_n;
    wire write_a = write_fire & ~write_address[7];
    wire write_b = write_fire & write_address[7];
    wire part_strobe = |write_strobe;
    wire status_write = (write_address[6:0] == 7'h0C) & write_strobe[0];
    wire [1:0] clear_a = (write_a & status_write) ? write_data : 2'b00;
    wire [1:0] clear_b = (write_b & status_write) ? write_data : 2'b00;

    // clamp of each part's update, with its preload taking the part
    wire update_a = ~en_n & ~marker_n & freeze_a_n;
    wire update_b = ~en_n & ~marker_n & freeze_b_n;
    wire [PARTS-1:0] clamped_a;
    wire [PARTS-1:0] clamped_b;

    genvar i;
    generate
        for (i = 0; i < PARTS; i = i + 1) begin : g_part
            localparam integer OFFSET = (i < SECOND_PARTS) ? 32 + 4 * i : 96 + 4 * (i - SECOND_PARTS);

            wire [19:0] value_a = ~value_a_n[20*i +: 20];
            wire [11:0] delta_a = ~delta_a_n[12*i +: 12];
            wire [20:0] total_a = {value_a[19], value_a} + {{9{delta_a[11]}}, delta_a};
            wire [19:0] value_b = ~value_b_n[20*i +: 20];
            wire [11:0] delta_b = ~delta_b_n[12*i +: 12];
            wire [20:0] total_b = {value_b[19], value_b} + {{9{delta_b[11]}}, delta_b};
            wire write_hit = write_address[6:0] == OFFSET[6:0];

            assign clamped_a[i] = (total_a[20] != total_a[19]) & ~(write_a & write_hit & part_strobe);
            assign clamped_b[i] = (total_b[20] != total_b[19]) & ~(write_b & write_hit & part_strobe);
        end
    endgenerate

    // sticky bits, set at an enabled edge whose update clamps, the set winning over a clear
    wire [1:0] set_a = {update_a & (|clamped_a[PARTS-1:SECOND_PARTS]), update_a & (|clamped_a[SECOND_PARTS-1:0])};
    wire [1:0] set_b = {update_b & (|clamped_b[PARTS-1:SECOND_PARTS]), update_b & (|clamped_b[SECOND_PARTS-1:0])};

    assign status_a_next = core_rst_n ? (set_a | (~status_a_n & ~clear_a)) : 2'b00;
    assign status_b_next = core_rst_n ? (set_b | (~status_b_n & ~clear_b)) : 2'b00;

    // core read data, where 0x0C read zero before
    wire read_fire = ~read_request_sampled_n & read_request_previous_n;
    wire [7:0] read_address = ~read_address_sampled_n;
    wire status_read = read_fire & (read_address[6:0] == 7'h0C);
    wire [1:0] status_selected = read_address[7] ? ~status_b_n : ~status_a_n;

    assign read_data_patched = read_data_next | (status_read ? status_selected : 2'b00);

    // AXI4-Lite responses and the write request, where 0x0C answered SLVERR before
    wire write_status = awready & awvalid & wvalid & (awaddr == 7'h0C);
    wire read_status = arready & arvalid & (araddr == 7'h0C);

    assign write_request_patched = write_request_next | write_status;
    assign bresp_patched = bresp_next & ~write_status;
    assign rresp_patched = rresp_next & ~read_status;

endmodule

`default_nettype wire
