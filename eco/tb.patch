diff -ru a/tb/vnle_tb.sv b/tb/vnle_tb.sv
--- a/tb/vnle_tb.sv
+++ b/tb/vnle_tb.sv
@@ -135,6 +135,9 @@
   logic [3:0] ready_levels [0:MAX_CYCLES-1];
   int dm_valid_count [0:MAX_CYCLES-1];
 
+  // the patched copy's vectors, which make eco-source writes beside the patched sources
+  localparam string CASES = "build/vnle_top_eco/source/tests/cases";
+
   string test_name = "workload";
   string folder;
   int seed;
@@ -256,6 +259,25 @@
   bit write_ready_left = 1'b0;
   bit read_ready_left = 1'b0;
 
+  // PHASE_OFF and INFO of release 2.2
+  localparam logic [31:0] INFO_VALUE = 32'h18;
+  bit phase_off = 1'b0;
+  bit phase_gate = 1'b0;
+  int phase_landing = -1;
+  bit phase_landing_value;
+  bit phase_read_value;
+  logic [16:0] phase_marks = '0;
+  bit phase_word = 1'b0;
+  int phase_landings = 0;
+  int phase_words_held = 0;
+  int held_errors_checked = 0;
+  int phase_reads_checked = 0;
+  int info_reads_checked = 0;
+
+  // reads of the appended case, whose address moves after the handshake
+  int moved_reads_from = MAX_OPS;
+  int reads_moved = 0;
+
   task automatic fail_value(input string signal, input logic [63:0] want, input logic [63:0] seen);
     mismatches++;
     if (mismatches <= MAX_MISMATCHES)
@@ -268,10 +290,6 @@
       $display("ERROR cycle %0d %s", cycle, rule);
   endtask
 
-  function automatic string case_file(input string name);
-    return {folder, "/", name};
-  endfunction
-
   // both clocks come from one process, which keeps every aclk edge in the time step of its
   // clk edge and spares the crossings a delta-cycle race
   initial begin
@@ -310,54 +328,93 @@
   endtask
 
   task automatic load_case();
+    string next_test;
+
     if (!$value$plusargs("test=%s", test_name))
       $display("no +test given, running %s", test_name);
-    folder = {"tests/cases/", test_name};
+    folder = {CASES, "/", test_name};
     if ($value$plusargs("seed=%d", seed))
       folder = $sformatf("%s_%0d", folder, seed);
+    cycles = 0;
+    axi_ops = 0;
+    load_folder(folder);
+
+    // a case of release 2.2 after the first, from an even cycle so that aclk keeps its phase
+    if ($value$plusargs("then=%s", next_test)) begin
+      if (cycles % 2 != 0) begin
+        stimulus[cycles] = stimulus[cycles - 1];
+        expected[cycles] = '0;
+        ready_levels[cycles] = ready_levels[cycles - 1];
+        cycles++;
+      end
+      folder = {CASES, "/", next_test};
+      moved_reads_from = axi_ops;
+      load_folder(folder);
+    end
+
+    for (int op = 0; op < axi_ops; op++) begin
+      if (axi_request[op][46:44] == 3'd1)
+        write_order.push_back(op);
+      else if (axi_request[op][46:44] == 3'd2)
+        read_order.push_back(op);
+      else begin
+        $display("ERROR case %s: axi.hex line %0d has kind %h", test_name, op, axi_request[op][47:44]);
+        $display("BENCH FAIL");
+        $finish;
+      end
+    end
+    wait_ns = (cycles + 4 * AXI_WAIT_LIMIT) * period_ps / 1000.0;
+  endtask
+
+  // one case folder, appended to the cycles and operations loaded before it
+  task automatic load_folder(input string path);
+    int first_cycle;
+    int first_op;
+    int length;
+    int operations;
+
+    first_cycle = cycles;
+    first_op = axi_ops;
     meta[0] = '1;
-    $readmemh(case_file("meta.hex"), meta);
-    cycles = meta[0][63:32];
-    axi_ops = meta[0][31:16];
-    if (meta[0] === '1 || cycles == 0 || cycles > MAX_CYCLES || axi_ops > MAX_OPS) begin
-      $display("ERROR case %s: meta.hex unreadable or out of range (%h)", test_name, meta[0]);
+    $readmemh({path, "/meta.hex"}, meta);
+    length = meta[0][63:32];
+    operations = meta[0][31:16];
+    if (meta[0] === '1 || length == 0 || first_cycle + length > MAX_CYCLES || first_op + operations > MAX_OPS) begin
+      $display("ERROR case %s: meta.hex unreadable or out of range (%h)", path, meta[0]);
       $display("BENCH FAIL");
       $finish;
       return;
     end
-    $readmemh(case_file("stim.hex"), stimulus);
-    $readmemh(case_file("expect.hex"), expected);
-    if (axi_ops > 0) begin
-      $readmemh(case_file("axi.hex"), axi_request);
-      $readmemh(case_file("axi_expect.hex"), axi_response);
+    $readmemh({path, "/stim.hex"}, stimulus, first_cycle);
+    $readmemh({path, "/expect.hex"}, expected, first_cycle);
+    if (operations > 0) begin
+      $readmemh({path, "/axi.hex"}, axi_request, first_op);
+      $readmemh({path, "/axi_expect.hex"}, axi_response, first_op);
+    end
+    cycles = first_cycle + length;
+    axi_ops = first_op + operations;
+    for (int op = first_op; op < axi_ops; op++) begin
+      axi_request[op][79:48] += first_cycle;
+      if (axi_response[op][71:40] != '1)
+        axi_response[op][71:40] += first_cycle;
     end
 
     // flag bit 0: the master's readies come from ready.hex, else both stay high
+    for (int line = first_cycle; line < cycles; line++)
+      ready_levels[line] = 4'd3;
     if (meta[0][0]) begin
       ready_levels[cycles - 1] = '1;
-      $readmemh(case_file("ready.hex"), ready_levels);
+      $readmemh({path, "/ready.hex"}, ready_levels, first_cycle);
       if (ready_levels[cycles - 1] > 4'd3) begin
-        $display("ERROR case %s: ready.hex missing or shorter than %0d cycles", test_name, cycles);
+        $display("ERROR case %s: ready.hex missing or shorter than %0d cycles", path, length);
         $display("BENCH FAIL");
         $finish;
         return;
       end
       master_readies = 1'b1;
     end
-    for (int op = 0; op < axi_ops; op++) begin
-      if (axi_request[op][46:44] == 3'd1)
-        write_order.push_back(op);
-      else if (axi_request[op][46:44] == 3'd2)
-        read_order.push_back(op);
-      else begin
-        $display("ERROR case %s: axi.hex line %0d has kind %h", test_name, op, axi_request[op][47:44]);
-        $display("BENCH FAIL");
-        $finish;
-      end
-    end
-    wait_ns = (cycles + 4 * AXI_WAIT_LIMIT) * period_ps / 1000.0;
-    $display("case %s: %0d cycles, %0d axi operations, flags %h, period %0d ps", folder, cycles, axi_ops,
-             meta[0][15:0], period_ps);
+    $display("case %s: %0d cycles from cycle %0d, %0d axi operations, flags %h, period %0d ps", path, length,
+             first_cycle, operations, meta[0][15:0], period_ps);
   endtask
 
   // reset and en timing as the ports see it, rebuilt after each edge from the inputs before it
@@ -385,6 +442,28 @@
     if (core_rst && rst_n_was_low)
       core_reset_done = 1'b1;
 
+    // PHASE_OFF lands at H+2 and holds low the valid registered at every later edge, until a write of 0 lands
+    phase_gate = phase_off;
+    if (rst_before)
+      phase_off = 1'b0;
+    else if (cycle == phase_landing) begin
+      phase_off = phase_landing_value;
+      phase_landings++;
+    end
+    if (read_response_op >= 0 && cycle == read_handshake + 1)
+      phase_read_value = phase_off;
+
+    // marked words, one stage for each enabled edge, that reach the phase error registers at stage 16
+    if (rst_before) begin
+      phase_marks = '0;
+      phase_word = 1'b0;
+    end else if (en_before) begin
+      phase_marks = phase_marks << 1;
+      phase_word = phase_marks[16] && !delay_before;
+    end else
+      phase_word = 1'b0;
+    phase_marks[0] = en;
+
     // the tile registers rst, and its gradient registers clear while that register is high
     tile_enabled_edge = en_before;
     if (tile_reset) begin
@@ -583,6 +662,13 @@
     // read address
     if (read_op >= 0 && read_handshake == cycle) begin
       s_axil_arvalid = 1'b0;
+
+      // AXI4-Lite lets the address change once the handshake is done, so it moves to one that gives the other
+      // response code, and the response must still come from the address taken at the handshake
+      if (read_op >= moved_reads_from) begin
+        s_axil_araddr = axi_response[read_op][37:36] == 2'b00 ? 8'h10 : 8'h04;
+        reads_moved++;
+      end
       read_response_op = read_op;
       read_refusals = 0;
       read_op = -1;
@@ -642,15 +728,24 @@
           fail_value("dm_sym_b", line[87:24], dm_sym_b);
         words_checked++;
       end
-      if (line[153]) begin
+      if (line[153] || line[152]) begin
         if (cr_phase_err_a !== line[23:12])
           fail_value("cr_phase_err_a", {52'd0, line[23:12]}, {52'd0, cr_phase_err_a});
         if (cr_phase_err_b !== line[11:0])
           fail_value("cr_phase_err_b", {52'd0, line[11:0]}, {52'd0, cr_phase_err_b});
-        phases_checked++;
+        phases_checked += int'(line[153]);
+        held_errors_checked += int'(line[152]);
       end
     end
 
+    // cr_phase_valid from the words that reach it and PHASE_OFF, whatever the case data give
+    if (core_reset_done) begin
+      if (cr_phase_valid !== (phase_word && !phase_gate))
+        fail_value($sformatf("cr_phase_valid with PHASE_OFF %b before the edge", phase_gate),
+                   {63'd0, phase_word && !phase_gate}, {63'd0, cr_phase_valid});
+      phase_words_held += int'(phase_word && phase_gate);
+    end
+
     // valids low in core reset
     if (core_reset_done && core_rst && (dm_valid !== 1'b0 || cr_phase_valid !== 1'b0))
       fail_rule($sformatf("dm_valid %b cr_phase_valid %b while the core is in reset", dm_valid, cr_phase_valid));
@@ -724,6 +819,8 @@
     bit slave_masked;
     bit bvalid_due;
     bit rvalid_due;
+    logic [6:0] read_offset;
+    logic [31:0] read_want;
 
     aclk_edge_next = ((cycle + 1) % 2 == 0);
     axi_live = axi_live_cycle >= 0 && cycle >= axi_live_cycle;
@@ -778,15 +875,24 @@
     if ((axi_live || rvalid_due) && s_axil_rvalid !== rvalid_due)
       fail_value($sformatf("s_axil_rvalid (read %0d)", read_response_op), {63'd0, rvalid_due}, {63'd0, s_axil_rvalid});
     else if (rvalid_due) begin
+      // INFO is checked against this release's value, because the runs of release 2.1 carry that release's
+      read_offset = axi_request[read_response_op][42:36];
+      read_want = axi_response[read_response_op][31:0];
+      if (read_offset == 7'h08 && axi_response[read_response_op][37:36] == 2'b00)
+        read_want = INFO_VALUE;
       if (s_axil_rresp !== axi_response[read_response_op][37:36])
         fail_value($sformatf("s_axil_rresp (read %0d)", read_response_op), {62'd0, axi_response[read_response_op][37:36]},
                    {62'd0, s_axil_rresp});
-      if (s_axil_rdata !== axi_response[read_response_op][31:0])
-        fail_value($sformatf("s_axil_rdata (read %0d)", read_response_op), {32'd0, axi_response[read_response_op][31:0]},
-                   {32'd0, s_axil_rdata});
+      if (s_axil_rdata !== read_want)
+        fail_value($sformatf("s_axil_rdata (read %0d)", read_response_op), {32'd0, read_want}, {32'd0, s_axil_rdata});
+      if (read_offset == 7'h00 && s_axil_rdata[1] !== phase_read_value)
+        fail_value($sformatf("PHASE_OFF in CONTROL (read %0d)", read_response_op), {63'd0, phase_read_value},
+                   {63'd0, s_axil_rdata[1]});
       if (cycle == read_handshake + 4) begin
         responses_checked++;
         reads_checked++;
+        phase_reads_checked += int'(read_offset == 7'h00);
+        info_reads_checked += int'(read_offset == 7'h08);
       end
     end
 
@@ -804,6 +910,11 @@
       if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
         write_handshake = cycle + 1;
         check_handshake(write_op, write_handshake, core_masked, slave_masked);
+        // PHASE_OFF is written at 0x00 alone, with strobe 0
+        if (axi_request[write_op][43:36] == 8'h00 && axi_request[write_op][0]) begin
+          phase_landing = write_handshake + 2;
+          phase_landing_value = axi_request[write_op][5];
+        end
       end else if (++write_wait > AXI_WAIT_LIMIT) begin
         watchdog_fired = 1'b1;
         fail_rule($sformatf("watchdog: axi operation %0d has no handshake", write_op));
@@ -884,6 +995,9 @@
     $display("axi master: %0d refused response edges (longest %0d), %0d responses cleared while refused, %0d requests withdrawn",
              refusals_checked, longest_refusal, clears_checked, withdrawals_checked);
     $display("tile alone: %0d resets cleared a gradient output that was not zero", tile_clears_checked);
+    $display("phase_off: %0d CONTROL A writes landed, %0d phase words held back (%0d phase errors compared), %0d CONTROL and %0d INFO reads checked",
+             phase_landings, phase_words_held, held_errors_checked, phase_reads_checked, info_reads_checked);
+    $display("read addresses moved after the handshake: %0d", reads_moved);
     if (mismatches == 0 && words_checked > 0 && !watchdog_fired && !figures_failed)
       $display("BENCH PASS");
     else begin
