diff -ruN a/tests/xprop/vnle_xprop_tb.sv b/tests/xprop/vnle_xprop_tb.sv
--- a/tests/xprop/vnle_xprop_tb.sv
+++ b/tests/xprop/vnle_xprop_tb.sv
@@ -13,6 +13,7 @@
     localparam int AXI_WAIT_CYCLES = 64;
     localparam int WRITES = 13;
     localparam int READS = 9;
+    localparam int STATUS_READS = 4;
 
     // clock, reset and test
     reg clk = 1'b0;
@@ -108,6 +109,7 @@
     int phases = 0;
     int writes = 0;
     int reads = 0;
+    int status_reads = 0;
 
     int unknown_cycles [string];
     int first_unknown [string];
@@ -206,6 +208,34 @@
         end
     endtask
 
+    // The read data is taken in the middle of a cycle in which s_axil_rvalid is high, away from the aclk edges.
+    task automatic read_status(input logic [7:0] address);
+        int waited;
+        @(negedge clk);
+        s_axil_araddr = address;
+        s_axil_arvalid = 1'b1;
+        waited = 0;
+        do begin
+            @(posedge s_axil_aclk);
+            waited++;
+        end while (s_axil_arready !== 1'b1 && waited < AXI_WAIT_CYCLES);
+        @(negedge clk);
+        s_axil_arvalid = 1'b0;
+        while (s_axil_rvalid !== 1'b1 && waited < 2 * AXI_WAIT_CYCLES) begin
+            @(negedge clk);
+            waited++;
+        end
+        if (s_axil_rvalid !== 1'b1) begin
+            errors++;
+            $error("read of STATUS at %h got no response", address);
+        end else if (s_axil_rdata !== 32'd0) begin
+            errors++;
+            $error("STATUS at %h reads %h after reset", address, s_axil_rdata);
+        end else begin
+            status_reads++;
+        end
+    endtask
+
     task automatic register_traffic;
         write_register(8'h04, 32'h0000_0303);
         write_register(8'h84, 32'h0000_0404);
@@ -237,6 +267,8 @@
         join
         @(negedge clk);
         checking = 1'b1;
+        read_status(8'h0c);
+        read_status(8'h8c);
 
         // traffic and register accesses
         traffic = 1'b1;
@@ -263,6 +295,8 @@
             write_register(8'h24, 32'h0000_2000);
             read_register(8'h24);
         join
+        read_status(8'h0c);
+        read_status(8'h8c);
         fork
             register_traffic();
             wait_cycles(TRAFFIC_CYCLES);
@@ -277,6 +311,11 @@
             errors++;
             $error("%0d writes and %0d reads expected", WRITES, READS);
         end
+        $display("%0d STATUS reads known and zero after reset", status_reads);
+        if (status_reads != STATUS_READS) begin
+            errors++;
+            $error("%0d STATUS reads expected", STATUS_READS);
+        end
         foreach (unknown_cycles[name])
             $error("%s unknown in %0d cycles, first in cycle %0d after the reset", name, unknown_cycles[name], first_unknown[name]);
         if (errors == 0)
