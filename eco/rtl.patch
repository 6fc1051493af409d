diff -ru a/rtl/vnle_core_registers.v b/rtl/vnle_core_registers.v
--- a/rtl/vnle_core_registers.v
+++ b/rtl/vnle_core_registers.v
@@ -18,6 +18,7 @@
     output reg [19:0] read_data,
     output reg freeze_a,
     output reg freeze_b,
+    output reg phase_off,
     output wire second_step_write_a,
     output wire third_step_write_a,
     output wire second_step_write_b,
@@ -96,6 +97,7 @@
         if (core_rst) begin
             freeze_a <= 1'b1;
             freeze_b <= 1'b1;
+            phase_off <= 1'b0;
             second_step_a <= 4'd0;
             third_step_a <= 4'd0;
             second_step_b <= 4'd0;
@@ -103,6 +105,7 @@
         end else begin
             if (write_a && control_hit && write_strobe_sampled[0]) begin
                 freeze_a <= write_data_sampled[0];
+                phase_off <= write_data_sampled[1];
             end
             if (write_b && control_hit && write_strobe_sampled[0]) begin
                 freeze_b <= write_data_sampled[0];
@@ -133,7 +136,7 @@
 
     // revision field
     // A metal revision moves the bit nets in the layout, and this value is changed with it to keep the RTL equal.
-    localparam [3:0] REVISION = 4'd0;
+    localparam [3:0] REVISION = 4'd1;
     wire [3:0] revision;
 
     genvar i;
@@ -155,7 +158,7 @@
     wire [3:0] third_step_selected = read_carrier ? third_step_b : third_step_a;
     wire [1:0] status_selected = read_carrier ? status_b : status_a;
     wire [20*PARTS-1:0] coefficients_selected = read_carrier ? coefficients_b : coefficients_a;
-    wire [19:0] control_value = (read_offset == 7'h00) ? {19'd0, freeze_selected} : 20'd0;
+    wire [19:0] control_value = (read_offset == 7'h00) ? {18'd0, phase_off, freeze_selected} : 20'd0;
     wire [19:0] step_value = (read_offset == 7'h04) ? {8'd0, third_step_selected, 4'd0, second_step_selected} : 20'd0;
     localparam integer TERMS = SECOND_ORDER_TERMS;
     wire [19:0] info_value = (read_offset == 7'h08) ? {12'd0, revision, TERMS[3:0]} : 20'd0;
diff -ru a/rtl/vnle_phase_sum.v b/rtl/vnle_phase_sum.v
--- a/rtl/vnle_phase_sum.v
+++ b/rtl/vnle_phase_sum.v
@@ -8,6 +8,7 @@
     input wire rst_delay,
     input wire word_valid,
     input wire marker,
+    input wire phase_off,
     input wire [43:0] pe_term_a,
     input wire [43:0] pe_term_b,
     output reg [11:0] cr_phase_err_a,
@@ -50,12 +51,12 @@
         cr_phase_err_b <= sum_b[12:1];
     end
 
-    // a word that advances as the reset comes in shows no valid
+    // a word that advances as the reset comes in shows no valid, and PHASE_OFF holds every valid low
     always @(posedge clk) begin
         if (core_rst) begin
             cr_phase_valid <= 1'b0;
         end else begin
-            cr_phase_valid <= word_valid & marker & ~rst_delay;
+            cr_phase_valid <= word_valid & marker & ~rst_delay & ~phase_off;
         end
     end
 
diff -ru a/rtl/vnle_top.v b/rtl/vnle_top.v
--- a/rtl/vnle_top.v
+++ b/rtl/vnle_top.v
@@ -546,6 +546,8 @@
     );
 
     // phase error, cycles 15 and 16
+    wire phase_off;
+
     vnle_phase_sum u_phase_sum (
         .clk(clk),
         .scan_en(scan_en),
@@ -554,6 +556,7 @@
         .rst_delay(rst_delay),
         .word_valid(word_valid),
         .marker(marker[15]),
+        .phase_off(phase_off),
         .pe_term_a(pe_term_a),
         .pe_term_b(pe_term_b),
         .cr_phase_err_a(cr_phase_err_a),
@@ -640,6 +643,7 @@
         .read_data(read_data),
         .freeze_a(freeze_a),
         .freeze_b(freeze_b),
+        .phase_off(phase_off),
         .second_step_write_a(second_step_write_a),
         .third_step_write_a(third_step_write_a),
         .second_step_write_b(second_step_write_b),
