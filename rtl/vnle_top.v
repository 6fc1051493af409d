`default_nettype none

module vnle_top (
    input wire clk,
    input wire rst_n,
    input wire scan_en,
    input wire [35:0] scan_in,
    output wire [35:0] scan_out,
    input wire cr_valid,
    input wire [63:0] cr_sym_a,
    input wire [63:0] cr_sym_b,
    output wire cr_phase_valid,
    output wire [11:0] cr_phase_err_a,
    output wire [11:0] cr_phase_err_b,
    output wire dm_valid,
    output wire [63:0] dm_sym_a,
    output wire [63:0] dm_sym_b,
    input wire s_axil_aclk,
    input wire s_axil_aresetn,
    input wire [7:0] s_axil_awaddr,
    input wire s_axil_awvalid,
    output wire s_axil_awready,
    input wire [31:0] s_axil_wdata,
    input wire [3:0] s_axil_wstrb,
    input wire s_axil_wvalid,
    output wire s_axil_wready,
    output wire [1:0] s_axil_bresp,
    output wire s_axil_bvalid,
    input wire s_axil_bready,
    input wire [7:0] s_axil_araddr,
    input wire s_axil_arvalid,
    output wire s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0] s_axil_rresp,
    output wire s_axil_rvalid,
    input wire s_axil_rready
);

    // the hardened tile is built with its own default, so this must equal it
    localparam SECOND_ORDER_TERMS = 8;
    localparam PARTS = 2 * SECOND_ORDER_TERMS + 4;
    localparam SIGNS = 2 * SECOND_ORDER_TERMS + 4;

    // resets
    wire rst_early;
    wire rst_delay;
    wire core_rst;
    wire slave_rst;

    vnle_reset_control u_reset_control (
        .clk(clk),
        .rst_n(rst_n),
        .aclk(s_axil_aclk),
        .aresetn(s_axil_aresetn),
        .rst_early(rst_early),
        .rst_delay(rst_delay),
        .core_rst(core_rst),
        .slave_rst(slave_rst)
    );

    // port registers and squares, cycles 0 and 1
    wire [3:0] en_column;
    wire en_top;
    wire word_valid;
    wire [63:0] symbols_a;
    wire [63:0] symbols_b;
    wire [63:0] square_sums_a;
    wire [63:0] square_sums_b;

    vnle_input_stage u_input_stage (
        .clk(clk),
        .scan_en(scan_en),
        .rst_delay(rst_delay),
        .cr_valid(cr_valid),
        .cr_sym_a(cr_sym_a),
        .cr_sym_b(cr_sym_b),
        .en_column(en_column),
        .en_top(en_top),
        .word_valid(word_valid),
        .symbols_a(symbols_a),
        .symbols_b(symbols_b),
        .square_sums_a(square_sums_a),
        .square_sums_b(square_sums_b)
    );

    wire [16:1] marker;

    vnle_marker_chain u_marker_chain (
        .clk(clk),
        .scan_en(scan_en),
        .en(en_top),
        .core_rst(core_rst),
        .marker(marker)
    );

    // carrier A: intensities, delay lines and window sums, cycles 2 to 4
    wire [35:0] next_intensities_a;
    wire [35:0] intensities_a;

    vnle_intensity u_intensity_a (
        .clk(clk),
        .scan_en(scan_en),
        .en(en_top),
        .square_sums(square_sums_a),
        .next_intensities(next_intensities_a),
        .intensities(intensities_a)
    );

    wire line_clk_a;
    wire line_write_a;
    wire [4:0] short_write_address_a;
    wire [4:0] short_read_address_a;
    wire [45:0] short_write_data_a;
    wire [45:0] short_read_data_a;
    wire [6:0] long_write_address_a;
    wire [6:0] long_read_address_a;
    wire [63:0] long_write_data_a;
    wire [63:0] long_read_data_a;
    wire [35:0] leaving_short_a;
    wire [35:0] leaving_long_a;

    vnle_delay_lines u_delay_lines_a (
        .clk(clk),
        .scan_en(scan_en),
        .en(en_top),
        .core_rst(core_rst),
        .marker(marker[1]),
        .next_intensities(next_intensities_a),
        .line_clk(line_clk_a),
        .write_enable(line_write_a),
        .short_write_address(short_write_address_a),
        .short_read_address(short_read_address_a),
        .short_write_data(short_write_data_a),
        .short_read_data(short_read_data_a),
        .long_write_address(long_write_address_a),
        .long_read_address(long_read_address_a),
        .long_write_data(long_write_data_a),
        .long_read_data(long_read_data_a),
        .leaving_short(leaving_short_a),
        .leaving_long(leaving_long_a)
    );

    vnle_sram_32x46 u_line_short_a (
        .clk(line_clk_a),
        .read_address(short_read_address_a),
        .read_data(short_read_data_a),
        .write_address(short_write_address_a),
        .write_data(short_write_data_a),
        .write_enable(line_write_a)
    );

    vnle_sram_128x64 u_line_long_a (
        .clk(line_clk_a),
        .read_address(long_read_address_a),
        .read_data(long_read_data_a),
        .write_address(long_write_address_a),
        .write_data(long_write_data_a),
        .write_enable(line_write_a)
    );

    wire [35:0] means_short_a;
    wire [35:0] means_long_a;

    vnle_window_sums u_window_sums_a (
        .clk(clk),
        .scan_en(scan_en),
        .en(en_top),
        .core_rst(core_rst),
        .marker(marker[3]),
        .intensities(intensities_a),
        .leaving_short(leaving_short_a),
        .leaving_long(leaving_long_a),
        .means_short(means_short_a),
        .means_long(means_long_a)
    );

    // carrier B: intensities, delay lines and window sums, cycles 2 to 4
    wire [35:0] next_intensities_b;
    wire [35:0] intensities_b;

    vnle_intensity u_intensity_b (
        .clk(clk),
        .scan_en(scan_en),
        .en(en_top),
        .square_sums(square_sums_b),
        .next_intensities(next_intensities_b),
        .intensities(intensities_b)
    );

    wire line_clk_b;
    wire line_write_b;
    wire [4:0] short_write_address_b;
    wire [4:0] short_read_address_b;
    wire [45:0] short_write_data_b;
    wire [45:0] short_read_data_b;
    wire [6:0] long_write_address_b;
    wire [6:0] long_read_address_b;
    wire [63:0] long_write_data_b;
    wire [63:0] long_read_data_b;
    wire [35:0] leaving_short_b;
    wire [35:0] leaving_long_b;

    vnle_delay_lines u_delay_lines_b (
        .clk(clk),
        .scan_en(scan_en),
        .en(en_top),
        .core_rst(core_rst),
        .marker(marker[1]),
        .next_intensities(next_intensities_b),
        .line_clk(line_clk_b),
        .write_enable(line_write_b),
        .short_write_address(short_write_address_b),
        .short_read_address(short_read_address_b),
        .short_write_data(short_write_data_b),
        .short_read_data(short_read_data_b),
        .long_write_address(long_write_address_b),
        .long_read_address(long_read_address_b),
        .long_write_data(long_write_data_b),
        .long_read_data(long_read_data_b),
        .leaving_short(leaving_short_b),
        .leaving_long(leaving_long_b)
    );

    vnle_sram_32x46 u_line_short_b (
        .clk(line_clk_b),
        .read_address(short_read_address_b),
        .read_data(short_read_data_b),
        .write_address(short_write_address_b),
        .write_data(short_write_data_b),
        .write_enable(line_write_b)
    );

    vnle_sram_128x64 u_line_long_b (
        .clk(line_clk_b),
        .read_address(long_read_address_b),
        .read_data(long_read_data_b),
        .write_address(long_write_address_b),
        .write_data(long_write_data_b),
        .write_enable(line_write_b)
    );

    wire [35:0] means_short_b;
    wire [35:0] means_long_b;

    vnle_window_sums u_window_sums_b (
        .clk(clk),
        .scan_en(scan_en),
        .en(en_top),
        .core_rst(core_rst),
        .marker(marker[3]),
        .intensities(intensities_b),
        .leaving_short(leaving_short_b),
        .leaving_long(leaving_long_b),
        .means_short(means_short_b),
        .means_long(means_long_b)
    );

    // row bus, cycle 5
    // Slot s of a row vector holds symbol position s-1, so slot 0 is the previous word and slot 5 the next.
    wire [95:0] row_symbols_a;
    wire [95:0] row_symbols_b;
    wire [53:0] row_intensities_a;
    wire [53:0] row_intensities_b;
    wire [35:0] row_means_short_a;
    wire [35:0] row_means_long_a;
    wire [35:0] row_means_short_b;
    wire [35:0] row_means_long_b;

    vnle_row_bus u_row_bus (
        .clk(clk),
        .scan_en(scan_en),
        .en(en_top),
        .marker(marker[5]),
        .symbols_a(symbols_a),
        .symbols_b(symbols_b),
        .intensities_a(intensities_a),
        .intensities_b(intensities_b),
        .means_short_a(means_short_a),
        .means_long_a(means_long_a),
        .means_short_b(means_short_b),
        .means_long_b(means_long_b),
        .row_symbols_a(row_symbols_a),
        .row_symbols_b(row_symbols_b),
        .row_intensities_a(row_intensities_a),
        .row_intensities_b(row_intensities_b),
        .row_means_short_a(row_means_short_a),
        .row_means_long_a(row_means_long_a),
        .row_means_short_b(row_means_short_b),
        .row_means_long_b(row_means_long_b)
    );

    // tiles, cycles 6 to 14
    wire [20*SECOND_ORDER_TERMS-1:0] coef_second_a;
    wire [20*SECOND_ORDER_TERMS-1:0] coef_second_b;
    wire [39:0] coef_third_a;
    wire [39:0] coef_third_b;
    wire [63:0] eq_sym_a;
    wire [63:0] eq_sym_b;
    wire [71:0] grad_err_a;
    wire [71:0] grad_err_b;
    wire [4*SIGNS-1:0] grad_sign_a;
    wire [4*SIGNS-1:0] grad_sign_b;
    wire [43:0] pe_term_a;
    wire [43:0] pe_term_b;

    vnle_tile u_tile_a0 (
        .clk(clk),
        .rst(core_rst),
        .en(en_column[0]),
        .feed_x_prev(row_symbols_a[15:0]),
        .feed_x_cur(row_symbols_a[31:16]),
        .feed_x_next(row_symbols_a[47:32]),
        .feed_own_prev(row_intensities_a[8:0]),
        .feed_own_cur(row_intensities_a[17:9]),
        .feed_own_next(row_intensities_a[26:18]),
        .feed_cross_prev(row_intensities_b[8:0]),
        .feed_cross_cur(row_intensities_b[17:9]),
        .feed_cross_next(row_intensities_b[26:18]),
        .feed_own_short(row_means_short_a[8:0]),
        .feed_own_long(row_means_long_a[8:0]),
        .feed_cross_short(row_means_short_b[8:0]),
        .feed_cross_long(row_means_long_b[8:0]),
        .coef_second(coef_second_a),
        .coef_third(coef_third_a),
        .eq_sym(eq_sym_a[15:0]),
        .grad_err(grad_err_a[17:0]),
        .grad_sign(grad_sign_a[SIGNS*1-1:SIGNS*0]),
        .pe_term(pe_term_a[10:0]),
        .scan_en(scan_en),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4])
    );

    vnle_tile u_tile_a1 (
        .clk(clk),
        .rst(core_rst),
        .en(en_column[1]),
        .feed_x_prev(row_symbols_a[31:16]),
        .feed_x_cur(row_symbols_a[47:32]),
        .feed_x_next(row_symbols_a[63:48]),
        .feed_own_prev(row_intensities_a[17:9]),
        .feed_own_cur(row_intensities_a[26:18]),
        .feed_own_next(row_intensities_a[35:27]),
        .feed_cross_prev(row_intensities_b[17:9]),
        .feed_cross_cur(row_intensities_b[26:18]),
        .feed_cross_next(row_intensities_b[35:27]),
        .feed_own_short(row_means_short_a[17:9]),
        .feed_own_long(row_means_long_a[17:9]),
        .feed_cross_short(row_means_short_b[17:9]),
        .feed_cross_long(row_means_long_b[17:9]),
        .coef_second(coef_second_a),
        .coef_third(coef_third_a),
        .eq_sym(eq_sym_a[31:16]),
        .grad_err(grad_err_a[35:18]),
        .grad_sign(grad_sign_a[SIGNS*2-1:SIGNS*1]),
        .pe_term(pe_term_a[21:11]),
        .scan_en(scan_en),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8])
    );

    vnle_tile u_tile_a2 (
        .clk(clk),
        .rst(core_rst),
        .en(en_column[2]),
        .feed_x_prev(row_symbols_a[47:32]),
        .feed_x_cur(row_symbols_a[63:48]),
        .feed_x_next(row_symbols_a[79:64]),
        .feed_own_prev(row_intensities_a[26:18]),
        .feed_own_cur(row_intensities_a[35:27]),
        .feed_own_next(row_intensities_a[44:36]),
        .feed_cross_prev(row_intensities_b[26:18]),
        .feed_cross_cur(row_intensities_b[35:27]),
        .feed_cross_next(row_intensities_b[44:36]),
        .feed_own_short(row_means_short_a[26:18]),
        .feed_own_long(row_means_long_a[26:18]),
        .feed_cross_short(row_means_short_b[26:18]),
        .feed_cross_long(row_means_long_b[26:18]),
        .coef_second(coef_second_a),
        .coef_third(coef_third_a),
        .eq_sym(eq_sym_a[47:32]),
        .grad_err(grad_err_a[53:36]),
        .grad_sign(grad_sign_a[SIGNS*3-1:SIGNS*2]),
        .pe_term(pe_term_a[32:22]),
        .scan_en(scan_en),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12])
    );

    vnle_tile u_tile_a3 (
        .clk(clk),
        .rst(core_rst),
        .en(en_column[3]),
        .feed_x_prev(row_symbols_a[63:48]),
        .feed_x_cur(row_symbols_a[79:64]),
        .feed_x_next(row_symbols_a[95:80]),
        .feed_own_prev(row_intensities_a[35:27]),
        .feed_own_cur(row_intensities_a[44:36]),
        .feed_own_next(row_intensities_a[53:45]),
        .feed_cross_prev(row_intensities_b[35:27]),
        .feed_cross_cur(row_intensities_b[44:36]),
        .feed_cross_next(row_intensities_b[53:45]),
        .feed_own_short(row_means_short_a[35:27]),
        .feed_own_long(row_means_long_a[35:27]),
        .feed_cross_short(row_means_short_b[35:27]),
        .feed_cross_long(row_means_long_b[35:27]),
        .coef_second(coef_second_a),
        .coef_third(coef_third_a),
        .eq_sym(eq_sym_a[63:48]),
        .grad_err(grad_err_a[71:54]),
        .grad_sign(grad_sign_a[SIGNS*4-1:SIGNS*3]),
        .pe_term(pe_term_a[43:33]),
        .scan_en(scan_en),
        .scan_in(scan_in[19:16]),
        .scan_out(scan_out[19:16])
    );

    vnle_tile u_tile_b0 (
        .clk(clk),
        .rst(core_rst),
        .en(en_column[0]),
        .feed_x_prev(row_symbols_b[15:0]),
        .feed_x_cur(row_symbols_b[31:16]),
        .feed_x_next(row_symbols_b[47:32]),
        .feed_own_prev(row_intensities_b[8:0]),
        .feed_own_cur(row_intensities_b[17:9]),
        .feed_own_next(row_intensities_b[26:18]),
        .feed_cross_prev(row_intensities_a[8:0]),
        .feed_cross_cur(row_intensities_a[17:9]),
        .feed_cross_next(row_intensities_a[26:18]),
        .feed_own_short(row_means_short_b[8:0]),
        .feed_own_long(row_means_long_b[8:0]),
        .feed_cross_short(row_means_short_a[8:0]),
        .feed_cross_long(row_means_long_a[8:0]),
        .coef_second(coef_second_b),
        .coef_third(coef_third_b),
        .eq_sym(eq_sym_b[15:0]),
        .grad_err(grad_err_b[17:0]),
        .grad_sign(grad_sign_b[SIGNS*1-1:SIGNS*0]),
        .pe_term(pe_term_b[10:0]),
        .scan_en(scan_en),
        .scan_in(scan_in[23:20]),
        .scan_out(scan_out[23:20])
    );

    vnle_tile u_tile_b1 (
        .clk(clk),
        .rst(core_rst),
        .en(en_column[1]),
        .feed_x_prev(row_symbols_b[31:16]),
        .feed_x_cur(row_symbols_b[47:32]),
        .feed_x_next(row_symbols_b[63:48]),
        .feed_own_prev(row_intensities_b[17:9]),
        .feed_own_cur(row_intensities_b[26:18]),
        .feed_own_next(row_intensities_b[35:27]),
        .feed_cross_prev(row_intensities_a[17:9]),
        .feed_cross_cur(row_intensities_a[26:18]),
        .feed_cross_next(row_intensities_a[35:27]),
        .feed_own_short(row_means_short_b[17:9]),
        .feed_own_long(row_means_long_b[17:9]),
        .feed_cross_short(row_means_short_a[17:9]),
        .feed_cross_long(row_means_long_a[17:9]),
        .coef_second(coef_second_b),
        .coef_third(coef_third_b),
        .eq_sym(eq_sym_b[31:16]),
        .grad_err(grad_err_b[35:18]),
        .grad_sign(grad_sign_b[SIGNS*2-1:SIGNS*1]),
        .pe_term(pe_term_b[21:11]),
        .scan_en(scan_en),
        .scan_in(scan_in[27:24]),
        .scan_out(scan_out[27:24])
    );

    vnle_tile u_tile_b2 (
        .clk(clk),
        .rst(core_rst),
        .en(en_column[2]),
        .feed_x_prev(row_symbols_b[47:32]),
        .feed_x_cur(row_symbols_b[63:48]),
        .feed_x_next(row_symbols_b[79:64]),
        .feed_own_prev(row_intensities_b[26:18]),
        .feed_own_cur(row_intensities_b[35:27]),
        .feed_own_next(row_intensities_b[44:36]),
        .feed_cross_prev(row_intensities_a[26:18]),
        .feed_cross_cur(row_intensities_a[35:27]),
        .feed_cross_next(row_intensities_a[44:36]),
        .feed_own_short(row_means_short_b[26:18]),
        .feed_own_long(row_means_long_b[26:18]),
        .feed_cross_short(row_means_short_a[26:18]),
        .feed_cross_long(row_means_long_a[26:18]),
        .coef_second(coef_second_b),
        .coef_third(coef_third_b),
        .eq_sym(eq_sym_b[47:32]),
        .grad_err(grad_err_b[53:36]),
        .grad_sign(grad_sign_b[SIGNS*3-1:SIGNS*2]),
        .pe_term(pe_term_b[32:22]),
        .scan_en(scan_en),
        .scan_in(scan_in[31:28]),
        .scan_out(scan_out[31:28])
    );

    vnle_tile u_tile_b3 (
        .clk(clk),
        .rst(core_rst),
        .en(en_column[3]),
        .feed_x_prev(row_symbols_b[63:48]),
        .feed_x_cur(row_symbols_b[79:64]),
        .feed_x_next(row_symbols_b[95:80]),
        .feed_own_prev(row_intensities_b[35:27]),
        .feed_own_cur(row_intensities_b[44:36]),
        .feed_own_next(row_intensities_b[53:45]),
        .feed_cross_prev(row_intensities_a[35:27]),
        .feed_cross_cur(row_intensities_a[44:36]),
        .feed_cross_next(row_intensities_a[53:45]),
        .feed_own_short(row_means_short_b[35:27]),
        .feed_own_long(row_means_long_b[35:27]),
        .feed_cross_short(row_means_short_a[35:27]),
        .feed_cross_long(row_means_long_a[35:27]),
        .coef_second(coef_second_b),
        .coef_third(coef_third_b),
        .eq_sym(eq_sym_b[63:48]),
        .grad_err(grad_err_b[71:54]),
        .grad_sign(grad_sign_b[SIGNS*4-1:SIGNS*3]),
        .pe_term(pe_term_b[43:33]),
        .scan_en(scan_en),
        .scan_in(scan_in[35:32]),
        .scan_out(scan_out[35:32])
    );

    assign scan_out[3:0] = 4'd0;

    // output registers, cycle 14
    vnle_output_stage u_output_stage (
        .clk(clk),
        .scan_en(scan_en),
        .en(en_top),
        .core_rst(core_rst),
        .rst_delay(rst_delay),
        .word_valid(word_valid),
        .marker(marker[13]),
        .eq_sym_a(eq_sym_a),
        .eq_sym_b(eq_sym_b),
        .dm_sym_a(dm_sym_a),
        .dm_sym_b(dm_sym_b),
        .dm_valid(dm_valid)
    );

    // phase error, cycles 15 and 16
    wire phase_off;

    vnle_phase_sum u_phase_sum (
        .clk(clk),
        .scan_en(scan_en),
        .en(en_top),
        .core_rst(core_rst),
        .rst_delay(rst_delay),
        .word_valid(word_valid),
        .marker(marker[15]),
        .phase_off(phase_off),
        .pe_term_a(pe_term_a),
        .pe_term_b(pe_term_b),
        .cr_phase_err_a(cr_phase_err_a),
        .cr_phase_err_b(cr_phase_err_b),
        .cr_phase_valid(cr_phase_valid)
    );

    // register interface
    wire write_request;
    wire [7:0] write_address;
    wire [19:0] write_data;
    wire [2:0] write_strobe;
    wire read_request;
    wire [7:0] read_address;
    wire [19:0] read_data;
    wire slave_bvalid;
    wire slave_rvalid;

    vnle_axil_slave #(
        .SECOND_ORDER_TERMS(SECOND_ORDER_TERMS)
    ) u_axil_slave (
        .aclk(s_axil_aclk),
        .slave_rst(slave_rst),
        .rst_early(rst_early),
        .core_rst(core_rst),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_bvalid(slave_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .s_axil_rvalid(slave_rvalid),
        .s_axil_rready(s_axil_rready),
        .write_request(write_request),
        .write_address(write_address),
        .write_data(write_data),
        .write_strobe(write_strobe),
        .read_request(read_request),
        .read_address(read_address),
        .read_data(read_data)
    );

    // Both response valids are low while s_axil_aresetn is low, from its fall, as AXI4 asks of a slave in reset. The
    // slave's registers take the reset on later aclk edges and are clear before a reset of the minimum length ends.
    assign s_axil_bvalid = slave_bvalid & s_axil_aresetn;
    assign s_axil_rvalid = slave_rvalid & s_axil_aresetn;

    wire freeze_a;
    wire freeze_b;
    wire second_step_write_a;
    wire third_step_write_a;
    wire second_step_write_b;
    wire third_step_write_b;
    wire [3:0] second_step_data;
    wire [3:0] third_step_data;
    wire [PARTS-1:0] preload_a;
    wire [PARTS-1:0] preload_b;
    wire [19:0] preload_data;
    wire [2:0] preload_strobe;
    wire [20*PARTS-1:0] coefficients_a;
    wire [20*PARTS-1:0] coefficients_b;
    wire [1:0] status_a;
    wire [1:0] status_b;
    wire [1:0] status_clear_a;
    wire [1:0] status_clear_b;

    vnle_core_registers #(
        .SECOND_ORDER_TERMS(SECOND_ORDER_TERMS)
    ) u_core_registers (
        .clk(clk),
        .core_rst(core_rst),
        .write_request(write_request),
        .write_address(write_address),
        .write_data(write_data),
        .write_strobe(write_strobe),
        .read_request(read_request),
        .read_address(read_address),
        .coefficients_a(coefficients_a),
        .coefficients_b(coefficients_b),
        .status_a(status_a),
        .status_b(status_b),
        .read_data(read_data),
        .freeze_a(freeze_a),
        .freeze_b(freeze_b),
        .phase_off(phase_off),
        .second_step_write_a(second_step_write_a),
        .third_step_write_a(third_step_write_a),
        .second_step_write_b(second_step_write_b),
        .third_step_write_b(third_step_write_b),
        .second_step_data(second_step_data),
        .third_step_data(third_step_data),
        .preload_a(preload_a),
        .preload_b(preload_b),
        .preload_data(preload_data),
        .preload_strobe(preload_strobe),
        .status_clear_a(status_clear_a),
        .status_clear_b(status_clear_b)
    );

    // carrier A coefficients, cycles 15 to 18
    vnle_coef_engine #(
        .SECOND_ORDER_TERMS(SECOND_ORDER_TERMS)
    ) u_coef_engine_a (
        .clk(clk),
        .scan_en(scan_en),
        .en(en_top),
        .core_rst(core_rst),
        .marker(marker[16]),
        .freeze(freeze_a),
        .second_step_write(second_step_write_a),
        .second_step_data(second_step_data),
        .third_step_write(third_step_write_a),
        .third_step_data(third_step_data),
        .grad_err(grad_err_a),
        .grad_sign(grad_sign_a),
        .preload(preload_a),
        .preload_data(preload_data),
        .preload_strobe(preload_strobe),
        .status_clear(status_clear_a),
        .status(status_a),
        .coef_second(coef_second_a),
        .coef_third(coef_third_a),
        .coefficients(coefficients_a)
    );

    // carrier B coefficients, cycles 15 to 18
    vnle_coef_engine #(
        .SECOND_ORDER_TERMS(SECOND_ORDER_TERMS)
    ) u_coef_engine_b (
        .clk(clk),
        .scan_en(scan_en),
        .en(en_top),
        .core_rst(core_rst),
        .marker(marker[16]),
        .freeze(freeze_b),
        .second_step_write(second_step_write_b),
        .second_step_data(second_step_data),
        .third_step_write(third_step_write_b),
        .third_step_data(third_step_data),
        .grad_err(grad_err_b),
        .grad_sign(grad_sign_b),
        .preload(preload_b),
        .preload_data(preload_data),
        .preload_strobe(preload_strobe),
        .status_clear(status_clear_b),
        .status(status_b),
        .coef_second(coef_second_b),
        .coef_third(coef_third_b),
        .coefficients(coefficients_b)
    );

endmodule

`default_nettype wire
