`timescale 1ns/1ps

module vnle_tb;

  localparam int MAX_CYCLES = 1 << 17;
  localparam int MAX_OPS = 1 << 12;
  localparam int LATENCY_CYCLES = 14;
  localparam int LOOP_CYCLES = 12;
  localparam int MAX_MISMATCHES = 20;
  localparam int STALL_LIMIT = 4 * LATENCY_CYCLES;
  localparam int AXI_WAIT_LIMIT = 512;
  localparam int WINDOW_MIN = 32;

  // clock, reset and test
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  // carrier recovery
  logic cr_valid = 1'b0;
  logic [63:0] cr_sym_a = '0;
  logic [63:0] cr_sym_b = '0;
  wire cr_phase_valid;
  wire [11:0] cr_phase_err_a;
  wire [11:0] cr_phase_err_b;

  // demapper
  wire dm_valid;
  wire [63:0] dm_sym_a;
  wire [63:0] dm_sym_b;

  // axi4-lite
  logic s_axil_aclk = 1'b0;
  logic s_axil_aresetn = 1'b1;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b1;

  vnle_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cr_valid(cr_valid),
    .cr_sym_a(cr_sym_a),
    .cr_sym_b(cr_sym_b),
    .cr_phase_valid(cr_phase_valid),
    .cr_phase_err_a(cr_phase_err_a),
    .cr_phase_err_b(cr_phase_err_b),
    .dm_valid(dm_valid),
    .dm_sym_a(dm_sym_a),
    .dm_sym_b(dm_sym_b),
    .s_axil_aclk(s_axil_aclk),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // tile alone
  // The testbench may not reach into dut, whose ports never show the tiles' gradient outputs, so a tile of its
  // own is checked at its ports, with rst and en driven as the core drives them and random data and coefficients.
  logic [351:0] tile_inputs = '0;
  wire [15:0] tile_eq_sym;
  wire [17:0] tile_grad_err;
  wire [19:0] tile_grad_sign;
  wire [10:0] tile_pe_term;
  wire [3:0] tile_scan_out;

  vnle_tile u_tile_alone (
    .clk(clk),
    .rst(core_rst),
    .en(en),
    .feed_x_prev(tile_inputs[15:0]),
    .feed_x_cur(tile_inputs[31:16]),
    .feed_x_next(tile_inputs[47:32]),
    .feed_own_prev(tile_inputs[56:48]),
    .feed_own_cur(tile_inputs[65:57]),
    .feed_own_next(tile_inputs[74:66]),
    .feed_cross_prev(tile_inputs[83:75]),
    .feed_cross_cur(tile_inputs[92:84]),
    .feed_cross_next(tile_inputs[101:93]),
    .feed_own_short(tile_inputs[110:102]),
    .feed_own_long(tile_inputs[119:111]),
    .feed_cross_short(tile_inputs[128:120]),
    .feed_cross_long(tile_inputs[137:129]),
    .coef_second(tile_inputs[297:138]),
    .coef_third(tile_inputs[337:298]),
    .eq_sym(tile_eq_sym),
    .grad_err(tile_grad_err),
    .grad_sign(tile_grad_sign),
    .pe_term(tile_pe_term),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(tile_scan_out)
  );

  // case data
  logic [63:0] meta [0:0];
  logic [131:0] stimulus [0:MAX_CYCLES-1];
  logic [155:0] expected [0:MAX_CYCLES-1];
  logic [79:0] axi_request [0:MAX_OPS-1];
  logic [71:0] axi_response [0:MAX_OPS-1];
  logic [3:0] ready_levels [0:MAX_CYCLES-1];
  int dm_valid_count [0:MAX_CYCLES-1];

  string test_name = "workload";
  string folder;
  int seed;
  real period_ns = 0.889;
  int cycles;
  int axi_ops;
  int period_ps;
  real high_ns;
  real low_ns;
  real drive_ns;
  real sample_ns;
  real wait_ns;

  int edge_number = 0;
  int cycle = 0;
  int mismatches = 0;
  int words_checked = 0;
  int phases_checked = 0;
  int reads_checked = 0;
  int responses_checked = 0;
  int drops_checked = 0;
  int refusals_checked = 0;
  int longest_refusal = 0;
  int withdrawals_checked = 0;
  bit watchdog_fired = 1'b0;
  bit figures_failed = 1'b0;

  // reset timing at the ports
  bit rst_n_was_low = 1'b0;
  bit sync_first = 1'b0;
  bit sync_second = 1'b0;
  bit rst_early = 1'b0;
  bit rst_delay = 1'b0;
  bit core_rst = 1'b0;
  bit en = 1'b0;
  bit enabled_edge = 1'b0;
  bit core_reset_done = 1'b0;

  // tile outputs after its reset
  bit tile_reset = 1'b0;
  bit tile_reset_seen = 1'b0;
  bit tile_cleared = 1'b0;
  bit tile_enabled_edge = 1'b0;
  int tile_clears_checked = 0;
  logic [17:0] last_tile_err;
  logic [19:0] last_tile_sign;
  logic [15:0] last_tile_sym;
  logic [10:0] last_tile_pe;

  // axi reset timing at the ports
  bit aresetn_seen = 1'b1;
  bit axi_reset_done = 1'b0;
  int aclk_edges_low = 0;
  int aclk_edges_high = 0;
  int axi_live_cycle = -1;
  bit core_busy = 1'b0;

  // epoch of the latest core reset
  int first_capture_edge = -1;
  int edges_since_capture = 0;
  int first_output_cycle = -1;
  int edges_since_output = 0;
  logic [63:0] first_word_a;
  logic [63:0] first_word_b;
  logic [63:0] first_output_a;
  logic [63:0] first_output_b;
  bit constant_input = 1'b1;
  bit loop_measured = 1'b0;
  int stall_edges = 0;

  // measured figures
  int latency_measured = -1;
  int loop_measured_cycles = -1;
  int window_start = -1;
  int best_window_start = -1;
  int best_window_end = -1;

  // outputs of the previous cycle
  logic [63:0] last_dm_a;
  logic [63:0] last_dm_b;
  logic [11:0] last_err_a;
  logic [11:0] last_err_b;

  // axi operations
  int write_order [$];
  int read_order [$];
  int write_op = -1;
  int read_op = -1;
  int write_free_cycle = 0;
  int read_free_cycle = 0;
  int write_wait = 0;
  int read_wait = 0;
  int write_handshake = -1;
  int read_handshake = -1;
  int write_response_op = -1;
  int read_response_op = -1;
  int writes_done = 0;
  int reads_done = 0;

  // master's readies and the response state before each aclk edge
  bit master_readies = 1'b0;
  bit slave_reset_before = 1'b0;
  bit last_bvalid = 1'b0;
  bit last_rvalid = 1'b0;
  bit last_bready = 1'b1;
  bit last_rready = 1'b1;
  logic [1:0] last_bresp;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;
  int write_refusals = 0;
  int read_refusals = 0;

  // requests withdrawn at a slave reset, and the ready they leave until the slave reset masks it
  bit write_seen = 1'b0;
  bit read_seen = 1'b0;
  bit write_withdrawn = 1'b0;
  bit read_withdrawn = 1'b0;
  bit write_ready_left = 1'b0;
  bit read_ready_left = 1'b0;

  // PHASE_OFF and INFO
  // INFO must read REVISION 5 and K = 8. The bench holds it to this constant as well as to the vectors, so that
  // REVISION changed in the RTL and the model together still fails.
  localparam logic [31:0] INFO_VALUE = 32'h58;
  bit phase_off = 1'b0;
  bit phase_gate = 1'b0;
  int phase_landing = -1;
  bit phase_landing_value;
  bit phase_read_value;
  logic [16:0] phase_marks = '0;
  bit phase_word = 1'b0;
  int phase_landings = 0;
  int phase_words_held = 0;
  int held_errors_checked = 0;
  int phase_reads_checked = 0;
  int info_reads_checked = 0;

  // reads of the appended case, whose address moves after the handshake
  int moved_reads_from = MAX_OPS;
  int reads_moved = 0;

  task automatic fail_value(input string signal, input logic [63:0] want, input logic [63:0] seen);
    mismatches++;
    if (mismatches <= MAX_MISMATCHES)
      $display("MISMATCH cycle %0d %s expected %0h actual %0h", cycle, signal, want, seen);
  endtask

  task automatic fail_rule(input string rule);
    mismatches++;
    if (mismatches <= MAX_MISMATCHES)
      $display("ERROR cycle %0d %s", cycle, rule);
  endtask

  // both clocks come from one process, which keeps every aclk edge in the time step of its
  // clk edge and spares the crossings a delta-cycle race
  initial begin
    wait (period_ps > 0);
    #(high_ns);
    forever begin
      #(low_ns);
      edge_number++;
      clk = 1'b1;
      s_axil_aclk = (edge_number % 2 == 0);
      #(high_ns);
      clk = 1'b0;
    end
  end

  // watchdog
  initial begin
    wait (wait_ns > 0.0);
    #(wait_ns);
    watchdog_fired = 1'b1;
    $display("ERROR watchdog: simulation time ran out at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic set_timing();
    int picoseconds;

    void'($value$plusargs("period_ns=%f", period_ns));
    picoseconds = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (picoseconds / 2) / 1000.0;
    low_ns = (picoseconds - picoseconds / 2) / 1000.0;
    drive_ns = (picoseconds / 4) / 1000.0;
    sample_ns = (picoseconds / 2) / 1000.0;
    period_ps = picoseconds;
  endtask

  task automatic load_case();
    string next_test;

    if (!$value$plusargs("test=%s", test_name))
      $display("no +test given, running %s", test_name);
    folder = {"tests/cases/", test_name};
    if ($value$plusargs("seed=%d", seed))
      folder = $sformatf("%s_%0d", folder, seed);
    cycles = 0;
    axi_ops = 0;
    load_folder(folder);

    // a second case after the first, from an even cycle so that aclk keeps its phase
    if ($value$plusargs("then=%s", next_test)) begin
      if (cycles % 2 != 0) begin
        stimulus[cycles] = stimulus[cycles - 1];
        expected[cycles] = '0;
        ready_levels[cycles] = ready_levels[cycles - 1];
        cycles++;
      end
      folder = {"tests/cases/", next_test};
      moved_reads_from = axi_ops;
      load_folder(folder);
    end

    for (int op = 0; op < axi_ops; op++) begin
      if (axi_request[op][46:44] == 3'd1)
        write_order.push_back(op);
      else if (axi_request[op][46:44] == 3'd2)
        read_order.push_back(op);
      else begin
        $display("ERROR case %s: axi.hex line %0d has kind %h", test_name, op, axi_request[op][47:44]);
        $display("BENCH FAIL");
        $finish;
      end
    end
    wait_ns = (cycles + 4 * AXI_WAIT_LIMIT) * period_ps / 1000.0;
  endtask

  // one case folder, appended to the cycles and operations loaded before it
  task automatic load_folder(input string path);
    int first_cycle;
    int first_op;
    int length;
    int operations;

    first_cycle = cycles;
    first_op = axi_ops;
    meta[0] = '1;
    $readmemh({path, "/meta.hex"}, meta);
    length = meta[0][63:32];
    operations = meta[0][31:16];
    if (meta[0] === '1 || length == 0 || first_cycle + length > MAX_CYCLES || first_op + operations > MAX_OPS) begin
      $display("ERROR case %s: meta.hex unreadable or out of range (%h)", path, meta[0]);
      $display("BENCH FAIL");
      $finish;
      return;
    end
    $readmemh({path, "/stim.hex"}, stimulus, first_cycle);
    $readmemh({path, "/expect.hex"}, expected, first_cycle);
    if (operations > 0) begin
      $readmemh({path, "/axi.hex"}, axi_request, first_op);
      $readmemh({path, "/axi_expect.hex"}, axi_response, first_op);
    end
    cycles = first_cycle + length;
    axi_ops = first_op + operations;
    for (int op = first_op; op < axi_ops; op++) begin
      axi_request[op][79:48] += first_cycle;
      if (axi_response[op][71:40] != '1)
        axi_response[op][71:40] += first_cycle;
    end

    // flag bit 0: the master's readies come from ready.hex, else both stay high
    for (int line = first_cycle; line < cycles; line++)
      ready_levels[line] = 4'd3;
    if (meta[0][0]) begin
      ready_levels[cycles - 1] = '1;
      $readmemh({path, "/ready.hex"}, ready_levels, first_cycle);
      if (ready_levels[cycles - 1] > 4'd3) begin
        $display("ERROR case %s: ready.hex missing or shorter than %0d cycles", path, length);
        $display("BENCH FAIL");
        $finish;
        return;
      end
      master_readies = 1'b1;
    end
    $display("case %s: %0d cycles from cycle %0d, %0d axi operations, flags %h, period %0d ps", path, length,
             first_cycle, operations, meta[0][15:0], period_ps);
  endtask

  // reset and en timing as the ports see it, rebuilt after each edge from the inputs before it
  task automatic advance_edge();
    bit early_before;
    bit delay_before;
    bit second_before;
    bit en_before;
    bit rst_before;
    logic [131:0] previous;

    previous = stimulus[cycle - 1];
    early_before = rst_early;
    delay_before = rst_delay;
    en_before = en;
    rst_before = core_rst;
    second_before = previous[131] ? sync_second : 1'b0;
    core_rst = delay_before;
    rst_delay = early_before;
    rst_early = !second_before;
    sync_second = previous[131] ? sync_first : 1'b0;
    sync_first = previous[131];
    en = previous[128] && !delay_before;
    enabled_edge = en_before;
    if (core_rst && rst_n_was_low)
      core_reset_done = 1'b1;

    // PHASE_OFF lands at H+2 and holds low the valid registered at every later edge, until a write of 0 lands
    phase_gate = phase_off;
    if (rst_before)
      phase_off = 1'b0;
    else if (cycle == phase_landing) begin
      phase_off = phase_landing_value;
      phase_landings++;
    end
    if (read_response_op >= 0 && cycle == read_handshake + 1)
      phase_read_value = phase_off;

    // marked words, one stage for each enabled edge, that reach the phase error registers at stage 16
    if (rst_before) begin
      phase_marks = '0;
      phase_word = 1'b0;
    end else if (en_before) begin
      phase_marks = phase_marks << 1;
      phase_word = phase_marks[16] && !delay_before;
    end else
      phase_word = 1'b0;
    phase_marks[0] = en;

    // the tile registers rst, and its gradient registers clear while that register is high
    tile_enabled_edge = en_before;
    if (tile_reset) begin
      if (tile_reset_seen && !tile_cleared && (last_tile_err !== '0 || last_tile_sign !== '0))
        tile_clears_checked++;
      tile_cleared = 1'b1;
      tile_reset_seen = 1'b1;
    end else if (en_before)
      tile_cleared = 1'b0;
    tile_reset = rst_before;

    if (rst_early || rst_delay || core_rst) begin
      first_capture_edge = -1;
      first_output_cycle = -1;
      edges_since_capture = 0;
      edges_since_output = 0;
      constant_input = 1'b1;
      loop_measured = 1'b0;
      stall_edges = 0;
    end

    if (enabled_edge && first_capture_edge >= 0)
      edges_since_capture++;
    if (enabled_edge && first_output_cycle >= 0)
      edges_since_output++;
    if (en && !rst_early && !rst_delay && !core_rst) begin
      if (first_capture_edge < 0) begin
        first_capture_edge = cycle;
        first_word_a = previous[127:64];
        first_word_b = previous[63:0];
      end else if (!loop_measured && (previous[127:64] != first_word_a || previous[63:0] != first_word_b))
        constant_input = 1'b0;
    end

    // stall watchdog
    if (first_capture_edge >= 0 && first_output_cycle < 0 && enabled_edge) begin
      stall_edges++;
      if (stall_edges > STALL_LIMIT) begin
        watchdog_fired = 1'b1;
        fail_rule($sformatf("watchdog: no dm_valid %0d enabled cycles after the capture at edge %0d",
                            STALL_LIMIT, first_capture_edge));
      end
    end

    // full-enable windows
    if (en && window_start < 0)
      window_start = cycle;
    if (!en && window_start >= 0)
      close_window(cycle - 1);

    // axi reset at aclk edges
    if (cycle % 2 == 0) begin
      core_busy = early_before || rst_before;
      if (!aresetn_seen) begin
        aclk_edges_low++;
        aclk_edges_high = 0;
        if (aclk_edges_low >= 2)
          axi_reset_done = 1'b1;
      end else if (axi_reset_done)
        aclk_edges_high++;
    end
    if (axi_reset_done && axi_live_cycle < 0 && aresetn_seen && aclk_edges_high > 4)
      axi_live_cycle = cycle;
  endtask

  task automatic close_window(input int last);
    if (last - window_start > best_window_end - best_window_start) begin
      best_window_start = window_start;
      best_window_end = last;
    end
    window_start = -1;
  endtask

  // responses taken at aclk edges, from the readies of the cycle before the edge
  // Status codes of axi_expect.hex: 0 taken, 1 dropped by the slave reset, 2 withdrawn.
  task automatic end_responses();
    if (cycle % 2 != 0)
      return;

    // the slave sees a raised request at this edge unless it is in reset
    if (write_op >= 0 && !slave_reset_before)
      write_seen = 1'b1;
    if (read_op >= 0 && !slave_reset_before)
      read_seen = 1'b1;

    if (write_response_op >= 0 && cycle > write_handshake) begin
      if (last_bready) begin
        end_response(write_response_op, 0, write_refusals);
        write_response_op = -1;
        write_free_cycle = cycle;
      end else
        write_refusals++;
    end

    if (read_response_op >= 0 && cycle > read_handshake + 4) begin
      if (last_rready) begin
        end_response(read_response_op, 0, read_refusals);
        read_response_op = -1;
        read_free_cycle = cycle;
      end else
        read_refusals++;
    end
  endtask

  task automatic end_response(input int op, input int seen, input int refusals);
    string outcome [3] = '{"taken", "dropped by the slave reset", "withdrawn"};
    int status;

    status = int'(axi_response[op][35:32]);
    if (seen != status)
      fail_rule($sformatf("axi operation %0d: response %s in cycle %0d, the model gives it %s", op, outcome[seen],
                          cycle, status < 3 ? outcome[status] : "an unknown status"));
    drops_checked += int'(seen == 1);
    refusals_checked += refusals;
    if (refusals > longest_refusal)
      longest_refusal = refusals;
  endtask

  // inputs of one cycle
  task automatic drive_inputs();
    logic [131:0] line;

    line = stimulus[cycle];
    rst_n = line[131];
    s_axil_aresetn = line[130];
    cr_valid = line[128];
    cr_sym_a = line[127:64];
    cr_sym_b = line[63:0];
    if (!rst_n)
      rst_n_was_low = 1'b1;
    for (int word = 0; word < 11; word++)
      tile_inputs[32*word +: 32] = $urandom();
    if (aresetn_seen && !s_axil_aresetn) begin
      aclk_edges_low = 0;
      aresetn_seen = 1'b0;
    end else if (!aresetn_seen && s_axil_aresetn) begin
      aclk_edges_high = 0;
      aresetn_seen = 1'b1;
    end

    s_axil_bready = master_readies ? ready_levels[cycle][1] : 1'b1;
    s_axil_rready = master_readies ? ready_levels[cycle][0] : 1'b1;

    // write address and data
    if (write_op >= 0 && write_handshake == cycle) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      write_response_op = write_op;
      write_refusals = 0;
      write_op = -1;
      writes_done++;
    end

    // The slave shows no valid while s_axil_aresetn is low, so a response whose handshake is done is dropped in the
    // first cycle from its handshake with the reset low, and the master takes the channel back in that cycle.
    if (write_response_op >= 0 && !s_axil_aresetn) begin
      end_response(write_response_op, 1, write_refusals);
      write_response_op = -1;
      write_free_cycle = cycle;
    end

    // a request marked in axi.hex (kind bit 3) is withdrawn when s_axil_aresetn falls and never raised while it is low
    if (write_op >= 0 && axi_request[write_op][47] && !s_axil_aresetn) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      withdraw(write_op);
      write_withdrawn = 1'b1;
      write_ready_left = write_seen;
      write_free_cycle = cycle;
      write_op = -1;
      writes_done++;
    end
    if (write_op < 0 && write_order.size() > 0 && cycle % 2 == 0 && cycle >= write_free_cycle
        && cycle >= int'(axi_request[write_order[0]][79:48])
        && (!axi_request[write_order[0]][47] || s_axil_aresetn)) begin
      write_op = write_order.pop_front();
      write_wait = 0;
      write_seen = 1'b0;
      write_withdrawn = 1'b0;
      s_axil_awaddr = axi_request[write_op][43:36];
      s_axil_wdata = axi_request[write_op][35:4];
      s_axil_wstrb = axi_request[write_op][3:0];
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      if (cycle != int'(axi_request[write_op][79:48]))
        fail_rule($sformatf("axi operation %0d started late, the previous write was still open", write_op));
    end

    // read address
    if (read_op >= 0 && read_handshake == cycle) begin
      s_axil_arvalid = 1'b0;

      // AXI4-Lite lets the address change once the handshake is done, so it moves to one that gives the other
      // response code, and the response must still come from the address taken at the handshake
      if (read_op >= moved_reads_from) begin
        s_axil_araddr = axi_response[read_op][37:36] == 2'b00 ? 8'h10 : 8'h04;
        reads_moved++;
      end
      read_response_op = read_op;
      read_refusals = 0;
      read_op = -1;
      reads_done++;
    end
    if (read_response_op >= 0 && !s_axil_aresetn) begin
      end_response(read_response_op, 1, read_refusals);
      read_response_op = -1;
      read_free_cycle = cycle;
    end
    if (read_op >= 0 && axi_request[read_op][47] && !s_axil_aresetn) begin
      s_axil_arvalid = 1'b0;
      withdraw(read_op);
      read_withdrawn = 1'b1;
      read_ready_left = read_seen;
      read_free_cycle = cycle;
      read_op = -1;
      reads_done++;
    end
    if (read_op < 0 && read_order.size() > 0 && cycle % 2 == 0 && cycle >= read_free_cycle
        && cycle >= int'(axi_request[read_order[0]][79:48])
        && (!axi_request[read_order[0]][47] || s_axil_aresetn)) begin
      read_op = read_order.pop_front();
      read_wait = 0;
      read_seen = 1'b0;
      read_withdrawn = 1'b0;
      s_axil_araddr = axi_request[read_op][43:36];
      s_axil_arvalid = 1'b1;
      if (cycle != int'(axi_request[read_op][79:48]))
        fail_rule($sformatf("axi operation %0d started late, the previous read was still open", read_op));
    end
  endtask

  task automatic withdraw(input int op);
    if (axi_response[op][35:32] != 4'd2)
      fail_rule($sformatf("axi operation %0d withdrawn at the slave reset, the model gives it a handshake at edge %0d",
                          op, int'(axi_response[op][71:40])));
    withdrawals_checked++;
  endtask

  // outputs of one cycle
  task automatic check_outputs();
    logic [155:0] line;
    bit compared;

    line = expected[cycle];
    compared = line[155];
    dm_valid_count[cycle] = (cycle > 0 ? dm_valid_count[cycle - 1] : 0) + (dm_valid === 1'b1 ? 1 : 0);

    // model comparison
    if (compared) begin
      if ($isunknown({dm_valid, cr_phase_valid}))
        fail_rule("x on dm_valid or cr_phase_valid");
      if (dm_valid !== line[154])
        fail_value("dm_valid", {63'd0, line[154]}, {63'd0, dm_valid});
      if (cr_phase_valid !== line[153])
        fail_value("cr_phase_valid", {63'd0, line[153]}, {63'd0, cr_phase_valid});
      if (line[154]) begin
        if (dm_sym_a !== line[151:88])
          fail_value("dm_sym_a", line[151:88], dm_sym_a);
        if (dm_sym_b !== line[87:24])
          fail_value("dm_sym_b", line[87:24], dm_sym_b);
        words_checked++;
      end
      if (line[153] || line[152]) begin
        if (cr_phase_err_a !== line[23:12])
          fail_value("cr_phase_err_a", {52'd0, line[23:12]}, {52'd0, cr_phase_err_a});
        if (cr_phase_err_b !== line[11:0])
          fail_value("cr_phase_err_b", {52'd0, line[11:0]}, {52'd0, cr_phase_err_b});
        phases_checked += int'(line[153]);
        held_errors_checked += int'(line[152]);
      end
    end

    // cr_phase_valid from the words that reach it and PHASE_OFF, whatever the case data give
    if (core_reset_done) begin
      if (cr_phase_valid !== (phase_word && !phase_gate))
        fail_value($sformatf("cr_phase_valid with PHASE_OFF %b before the edge", phase_gate),
                   {63'd0, phase_word && !phase_gate}, {63'd0, cr_phase_valid});
      phase_words_held += int'(phase_word && phase_gate);
    end

    // valids low in core reset
    if (core_reset_done && core_rst && (dm_valid !== 1'b0 || cr_phase_valid !== 1'b0))
      fail_rule($sformatf("dm_valid %b cr_phase_valid %b while the core is in reset", dm_valid, cr_phase_valid));

    // outputs held at edges without en
    if (core_reset_done && !enabled_edge) begin
      if (dm_valid === 1'b1 || cr_phase_valid === 1'b1)
        fail_rule("dm_valid or cr_phase_valid high after an edge without en");
      if (dm_sym_a !== last_dm_a || dm_sym_b !== last_dm_b)
        fail_rule("dm_sym_a or dm_sym_b changed at an edge without en");
      if (cr_phase_err_a !== last_err_a || cr_phase_err_b !== last_err_b)
        fail_rule("cr_phase_err_a or cr_phase_err_b changed at an edge without en");
    end
    check_tile();
    last_dm_a = dm_sym_a;
    last_dm_b = dm_sym_b;
    last_err_a = cr_phase_err_a;
    last_err_b = cr_phase_err_b;

    measure_figures();
    check_axi();
  endtask

  // tile alone: gradient zero from reset to its first enabled edge, symbol and phase term held without en
  task automatic check_tile();
    if (tile_reset_seen) begin
      if (tile_cleared && (tile_grad_err !== '0 || tile_grad_sign !== '0))
        fail_rule($sformatf("tile grad_err %h grad_sign %h after its reset and before an enabled edge",
                            tile_grad_err, tile_grad_sign));
      if (!tile_enabled_edge && (tile_eq_sym !== last_tile_sym || tile_pe_term !== last_tile_pe))
        fail_rule("tile eq_sym or pe_term changed at an edge without en");
    end
    last_tile_err = tile_grad_err;
    last_tile_sign = tile_grad_sign;
    last_tile_sym = tile_eq_sym;
    last_tile_pe = tile_pe_term;
  endtask

  task automatic measure_figures();
    // nothing is judged before the first reset has acted, since gate-level runs start at random
    if (!core_reset_done || rst_early || rst_delay || core_rst || dm_valid !== 1'b1)
      return;
    if (first_output_cycle < 0) begin
      first_output_cycle = cycle;
      first_output_a = dm_sym_a;
      first_output_b = dm_sym_b;
      edges_since_output = 0;
      if (first_capture_edge < 0)
        fail_rule("dm_valid with no word captured since the latest reset");
      else begin
        if (latency_measured < 0)
          latency_measured = edges_since_capture;
        if (edges_since_capture != LATENCY_CYCLES) begin
          figures_failed = 1'b1;
          fail_rule($sformatf("latency %0d enabled cycles from the capture at edge %0d, the specification gives %0d",
                              edges_since_capture, first_capture_edge, LATENCY_CYCLES));
        end
      end
    end else if (!loop_measured && (dm_sym_a != first_output_a || dm_sym_b != first_output_b)) begin
      loop_measured = 1'b1;
      if (constant_input && loop_measured_cycles < 0)
        loop_measured_cycles = edges_since_output;
    end
  endtask

  // axi4-lite responses and handshakes
  task automatic check_axi();
    bit aclk_edge_next;
    bit axi_live;
    bit core_masked;
    bit slave_masked;
    bit bvalid_due;
    bit rvalid_due;
    logic [6:0] read_offset;
    logic [31:0] read_want;

    aclk_edge_next = ((cycle + 1) % 2 == 0);
    axi_live = axi_live_cycle >= 0 && cycle >= axi_live_cycle;
    core_masked = core_reset_done && core_rst;
    slave_masked = axi_reset_done && (aresetn_seen ? aclk_edges_high < 4 : aclk_edges_low >= 2);

    // response valids low in slave reset
    if (!s_axil_aresetn && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      fail_rule($sformatf("s_axil_bvalid %b s_axil_rvalid %b while s_axil_aresetn is low", s_axil_bvalid,
                          s_axil_rvalid));

    if (axi_live && $isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
      fail_rule("x on an axi4-lite ready or valid output");
    if (axi_live && s_axil_awready !== s_axil_wready)
      fail_rule("s_axil_awready and s_axil_wready differ");
    if (axi_live && slave_masked && (s_axil_awready === 1'b1 || s_axil_arready === 1'b1))
      fail_rule("s_axil_awready or s_axil_arready high while the slave is in reset");

    // a ready raised for a withdrawn request holds until the slave reset masks it, under the core_busy mask
    if (slave_masked) begin
      write_withdrawn = 1'b0;
      read_withdrawn = 1'b0;
    end
    if (axi_live && write_withdrawn && s_axil_awready !== (write_ready_left && !core_busy))
      fail_value("s_axil_awready after the write request was withdrawn", {63'd0, write_ready_left && !core_busy},
                 {63'd0, s_axil_awready});
    else if (axi_live && !write_withdrawn && s_axil_awready === 1'b1 && !(s_axil_awvalid && s_axil_wvalid))
      fail_rule("s_axil_awready high with no write request");
    if (axi_live && read_withdrawn && s_axil_arready !== (read_ready_left && !core_busy))
      fail_value("s_axil_arready after the read request was withdrawn", {63'd0, read_ready_left && !core_busy},
                 {63'd0, s_axil_arready});
    else if (axi_live && !read_withdrawn && s_axil_arready === 1'b1 && !s_axil_arvalid)
      fail_rule("s_axil_arready high with no read request");

    // a response that the master refused holds its valid and payload to the aclk edge that ends it
    if (axi_live && last_bvalid && s_axil_aresetn && !(cycle % 2 == 0 && last_bready)
        && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== last_bresp))
      fail_rule("s_axil_bvalid or s_axil_bresp changed while the write response waited");
    if (axi_live && last_rvalid && s_axil_aresetn && !(cycle % 2 == 0 && last_rready)
        && (s_axil_rvalid !== 1'b1 || s_axil_rresp !== last_rresp || s_axil_rdata !== last_rdata))
      fail_rule("s_axil_rvalid, s_axil_rresp or s_axil_rdata changed while the read response waited");

    // write response
    bvalid_due = write_response_op >= 0 && cycle >= write_handshake;
    if ((axi_live || bvalid_due) && s_axil_bvalid !== bvalid_due)
      fail_value($sformatf("s_axil_bvalid (write %0d)", write_response_op), {63'd0, bvalid_due}, {63'd0, s_axil_bvalid});
    else if (bvalid_due) begin
      if (s_axil_bresp !== axi_response[write_response_op][37:36])
        fail_value($sformatf("s_axil_bresp (write %0d)", write_response_op), {62'd0, axi_response[write_response_op][37:36]},
                   {62'd0, s_axil_bresp});
      if (cycle == write_handshake)
        responses_checked++;
    end

    // read response
    rvalid_due = read_response_op >= 0 && cycle >= read_handshake + 4;
    if ((axi_live || rvalid_due) && s_axil_rvalid !== rvalid_due)
      fail_value($sformatf("s_axil_rvalid (read %0d)", read_response_op), {63'd0, rvalid_due}, {63'd0, s_axil_rvalid});
    else if (rvalid_due) begin
      read_offset = axi_request[read_response_op][42:36];
      read_want = axi_response[read_response_op][31:0];
      if (read_offset == 7'h08 && axi_response[read_response_op][37:36] == 2'b00) begin
        if (read_want !== INFO_VALUE)
          fail_value($sformatf("INFO in the vectors (read %0d)", read_response_op), {32'd0, INFO_VALUE},
                     {32'd0, read_want});
        read_want = INFO_VALUE;
      end
      if (s_axil_rresp !== axi_response[read_response_op][37:36])
        fail_value($sformatf("s_axil_rresp (read %0d)", read_response_op), {62'd0, axi_response[read_response_op][37:36]},
                   {62'd0, s_axil_rresp});
      if (s_axil_rdata !== read_want)
        fail_value($sformatf("s_axil_rdata (read %0d)", read_response_op), {32'd0, read_want}, {32'd0, s_axil_rdata});
      if (read_offset == 7'h00 && s_axil_rdata[1] !== phase_read_value)
        fail_value($sformatf("PHASE_OFF in CONTROL (read %0d)", read_response_op), {63'd0, phase_read_value},
                   {63'd0, s_axil_rdata[1]});
      if (cycle == read_handshake + 4) begin
        responses_checked++;
        reads_checked++;
        phase_reads_checked += int'(read_offset == 7'h00);
        info_reads_checked += int'(read_offset == 7'h08);
      end
    end

    last_bvalid = s_axil_bvalid === 1'b1;
    last_rvalid = s_axil_rvalid === 1'b1;
    last_bresp = s_axil_bresp;
    last_rresp = s_axil_rresp;
    last_rdata = s_axil_rdata;
    last_bready = s_axil_bready;
    last_rready = s_axil_rready;
    slave_reset_before = slave_masked;

    // write handshake
    if (write_op >= 0 && aclk_edge_next) begin
      if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
        write_handshake = cycle + 1;
        check_handshake(write_op, write_handshake, core_masked, slave_masked);
        // PHASE_OFF is written at 0x00 alone, with strobe 0
        if (axi_request[write_op][43:36] == 8'h00 && axi_request[write_op][0]) begin
          phase_landing = write_handshake + 2;
          phase_landing_value = axi_request[write_op][5];
        end
      end else if (++write_wait > AXI_WAIT_LIMIT) begin
        watchdog_fired = 1'b1;
        fail_rule($sformatf("watchdog: axi operation %0d has no handshake", write_op));
      end
    end

    // read handshake
    if (read_op >= 0 && aclk_edge_next) begin
      if (s_axil_arready === 1'b1) begin
        read_handshake = cycle + 1;
        check_handshake(read_op, read_handshake, core_masked, slave_masked);
      end else if (++read_wait > AXI_WAIT_LIMIT) begin
        watchdog_fired = 1'b1;
        fail_rule($sformatf("watchdog: axi operation %0d has no handshake", read_op));
      end
    end
  endtask

  task automatic check_handshake(input int op, input int handshake, input bit core_masked, input bit slave_masked);
    int due;

    due = int'(axi_response[op][71:40]);
    if (handshake != due)
      fail_value($sformatf("handshake edge of axi operation %0d", op), 64'(due), 64'(handshake));
    if (core_masked)
      fail_rule($sformatf("axi operation %0d accepted at edge %0d while the core is in reset", op, handshake));
    if (slave_masked)
      fail_rule($sformatf("axi operation %0d accepted at edge %0d while the slave is in reset", op, handshake));
  endtask

  task automatic finish_run();
    real symbols_per_cycle;
    int window_outputs;
    int window_cycles;

    if (window_start >= 0)
      close_window(cycles - 1);
    if (write_op >= 0 || read_op >= 0 || write_order.size() > 0 || read_order.size() > 0)
      fail_rule($sformatf("%0d of %0d axi operations did not complete", axi_ops - writes_done - reads_done, axi_ops));

    // symbols per cycle
    window_cycles = best_window_end - best_window_start - LATENCY_CYCLES + 1;
    if (best_window_start >= 0 && window_cycles >= WINDOW_MIN) begin
      window_outputs = dm_valid_count[best_window_end] - dm_valid_count[best_window_start + LATENCY_CYCLES - 1];
      symbols_per_cycle = 8.0 * window_outputs / window_cycles;
      if (test_name == "workload")
        $display("FIGURE symbols_per_cycle %0.3f", symbols_per_cycle);
      if (window_outputs != window_cycles) begin
        figures_failed = 1'b1;
        fail_rule($sformatf("%0d words left in %0d fully enabled cycles", window_outputs, window_cycles));
      end
    end else if (test_name == "workload") begin
      figures_failed = 1'b1;
      fail_rule("the workload has no fully enabled window to measure symbols_per_cycle");
    end

    // latency and loop
    if (latency_measured >= 0)
      $display("FIGURE latency_cycles %0d", latency_measured);
    else if (test_name == "workload" || test_name == "latency") begin
      figures_failed = 1'b1;
      fail_rule("no word left the pipeline, so latency_cycles was not measured");
    end
    if (loop_measured_cycles >= 0) begin
      $display("FIGURE loop_cycles %0d", loop_measured_cycles);
      if (loop_measured_cycles != LOOP_CYCLES) begin
        figures_failed = 1'b1;
        fail_rule($sformatf("coefficient loop %0d enabled cycles, the specification gives %0d", loop_measured_cycles, LOOP_CYCLES));
      end
    end else if (test_name == "latency") begin
      figures_failed = 1'b1;
      fail_rule("no output changed under a constant input word, so loop_cycles was not measured");
    end

    $display("run %s: %0d cycles, %0d equalized words, %0d phase errors, %0d axi responses (%0d reads) checked, %0d mismatches",
             test_name, cycles, words_checked, phases_checked, responses_checked, reads_checked, mismatches);
    $display("dropped axi responses checked: %0d", drops_checked);
    $display("axi master: %0d refused response edges (longest %0d), %0d requests withdrawn",
             refusals_checked, longest_refusal, withdrawals_checked);
    $display("tile alone: %0d resets cleared a gradient output that was not zero", tile_clears_checked);
    $display("phase_off: %0d CONTROL A writes landed, %0d phase words held back (%0d phase errors compared), %0d CONTROL and %0d INFO reads checked",
             phase_landings, phase_words_held, held_errors_checked, phase_reads_checked, info_reads_checked);
    $display("read addresses moved after the handshake: %0d", reads_moved);
    if (mismatches == 0 && words_checked > 0 && !watchdog_fired && !figures_failed)
      $display("BENCH PASS");
    else begin
      if (words_checked == 0)
        $display("ERROR no output word was compared");
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // main sequence
  initial begin
    set_timing();
    load_case();
    #(drive_ns);
    for (cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(posedge clk);
        #(drive_ns);
        advance_edge();
        end_responses();
      end
      drive_inputs();
      #(sample_ns);
      check_outputs();
      if (mismatches >= MAX_MISMATCHES || watchdog_fired) begin
        $display("stopped after %0d mismatches", mismatches);
        break;
      end
    end
    finish_run();
  end

endmodule
