diff -ruN a/rtl/vnle_axil_slave.v b/rtl/vnle_axil_slave.v
--- a/rtl/vnle_axil_slave.v
+++ b/rtl/vnle_axil_slave.v
@@ -47,12 +47,12 @@
     wire [6:0] write_offset = s_axil_awaddr[6:0];
     wire write_coefficient = (write_offset >= 7'h20) && (write_offset < COEFFICIENT_END[6:0]) && (write_offset[1:0] == 2'b00);
     wire write_third = (write_offset[6:4] == 3'b110) && (write_offset[1:0] == 2'b00);
-    wire write_mapped = (write_offset == 7'h00) || (write_offset == 7'h04) || write_coefficient || write_third;
+    wire write_mapped = (write_offset == 7'h00) || (write_offset == 7'h04) || (write_offset == 7'h0C) || write_coefficient || write_third;
 
     wire [6:0] read_offset = s_axil_araddr[6:0];
     wire read_coefficient = (read_offset >= 7'h20) && (read_offset < COEFFICIENT_END[6:0]) && (read_offset[1:0] == 2'b00);
     wire read_third = (read_offset[6:4] == 3'b110) && (read_offset[1:0] == 2'b00);
-    wire read_mapped = (read_offset == 7'h00) || (read_offset == 7'h04) || (read_offset == 7'h08) || read_coefficient || read_third;
+    wire read_mapped = (read_offset == 7'h00) || (read_offset == 7'h04) || (read_offset == 7'h08) || (read_offset == 7'h0C) || read_coefficient || read_third;
 
     // write channel
     reg write_ready;
diff -ruN a/rtl/vnle_coef_engine.v b/rtl/vnle_coef_engine.v
--- a/rtl/vnle_coef_engine.v
+++ b/rtl/vnle_coef_engine.v
@@ -18,6 +18,8 @@
     input wire [2*SECOND_ORDER_TERMS+3:0] preload,
     input wire [19:0] preload_data,
     input wire [2:0] preload_strobe,
+    input wire [1:0] status_clear,
+    output reg [1:0] status,
     output wire [20*SECOND_ORDER_TERMS-1:0] coef_second,
     output wire [39:0] coef_third,
     output wire [40*SECOND_ORDER_TERMS+79:0] coefficients
@@ -154,6 +156,7 @@
     );
 
     wire [10*PARTS-1:0] broadcast;
+    wire [PARTS-1:0] part_clamped;
 
     genvar i;
     generate
@@ -164,6 +167,9 @@
             wire [20:0] total = {value[19], value} + {{9{delta[11]}}, delta};
             wire [19:0] saturated = (total[20] == total[19]) ? total[19:0] : {total[20], {19{~total[20]}}};
 
+            // a preload replaces the update of its part
+            assign part_clamped[i] = (total[20] != total[19]) & ~preload[i];
+
             wire [19:0] merged = {preload_strobe[2] ? preload_data[19:16] : value[19:16],
                                   preload_strobe[1] ? preload_data[15:8] : value[15:8],
                                   preload_strobe[0] ? preload_data[7:0] : value[7:0]};
@@ -200,6 +206,20 @@
         end
     endgenerate
 
+    // saturation status, set only at an enabled edge whose update clamps
+    // The accumulators and deltas hold in a stall, so a clamp seen on them is qualified by en to set a bit once
+    // for each clamped update. The register is not gated, so that a clear lands in a stall.
+    wire set_second = en & part_update & (|part_clamped[2*SECOND_ORDER_TERMS-1:0]);
+    wire set_third = en & part_update & (|part_clamped[PARTS-1:2*SECOND_ORDER_TERMS]);
+
+    always @(posedge clk) begin
+        if (core_rst) begin
+            status <= 2'b00;
+        end else begin
+            status <= {set_third, set_second} | (status & ~status_clear);
+        end
+    end
+
     assign coef_second = broadcast[20*SECOND_ORDER_TERMS-1:0];
     assign coef_third = broadcast[10*PARTS-1:20*SECOND_ORDER_TERMS];
 
diff -ruN a/rtl/vnle_core_registers.v b/rtl/vnle_core_registers.v
--- a/rtl/vnle_core_registers.v
+++ b/rtl/vnle_core_registers.v
@@ -13,6 +13,8 @@
     input wire [7:0] read_address,
     input wire [40*SECOND_ORDER_TERMS+79:0] coefficients_a,
     input wire [40*SECOND_ORDER_TERMS+79:0] coefficients_b,
+    input wire [1:0] status_a,
+    input wire [1:0] status_b,
     output reg [19:0] read_data,
     output reg freeze_a,
     output reg freeze_b,
@@ -25,7 +27,9 @@
     output wire [2*SECOND_ORDER_TERMS+3:0] preload_a,
     output wire [2*SECOND_ORDER_TERMS+3:0] preload_b,
     output wire [19:0] preload_data,
-    output wire [2:0] preload_strobe
+    output wire [2:0] preload_strobe,
+    output wire [1:0] status_clear_a,
+    output wire [1:0] status_clear_b
 );
 
     localparam PARTS = 2 * SECOND_ORDER_TERMS + 4;
@@ -118,6 +122,12 @@
         end
     end
 
+    // saturation status, cleared by writing ones
+    wire status_hit = write_offset == 7'h0C;
+
+    assign status_clear_a = (write_a & status_hit & write_strobe_sampled[0]) ? write_data_sampled[1:0] : 2'b00;
+    assign status_clear_b = (write_b & status_hit & write_strobe_sampled[0]) ? write_data_sampled[1:0] : 2'b00;
+
     assign preload_data = write_data_sampled;
     assign preload_strobe = write_strobe_sampled;
 
@@ -127,16 +137,18 @@
     wire freeze_selected = read_carrier ? freeze_b : freeze_a;
     wire [3:0] second_step_selected = read_carrier ? second_step_b : second_step_a;
     wire [3:0] third_step_selected = read_carrier ? third_step_b : third_step_a;
+    wire [1:0] status_selected = read_carrier ? status_b : status_a;
     wire [20*PARTS-1:0] coefficients_selected = read_carrier ? coefficients_b : coefficients_a;
     wire [19:0] control_value = (read_offset == 7'h00) ? {19'd0, freeze_selected} : 20'd0;
     wire [19:0] step_value = (read_offset == 7'h04) ? {8'd0, third_step_selected, 4'd0, second_step_selected} : 20'd0;
     localparam integer TERMS = SECOND_ORDER_TERMS;
     wire [19:0] info_value = (read_offset == 7'h08) ? {16'd0, TERMS[3:0]} : 20'd0;
+    wire [19:0] status_value = (read_offset == 7'h0C) ? {18'd0, status_selected} : 20'd0;
 
     // coefficient parts, C_RE(k) and C_IM(k) from 0x20, then D0 and D1 from 0x60
     wire [20*PARTS+19:0] part_values;
 
-    assign part_values[19:0] = control_value | step_value | info_value;
+    assign part_values[19:0] = control_value | step_value | info_value | status_value;
 
     genvar i;
     generate
diff -ruN a/rtl/vnle_top.v b/rtl/vnle_top.v
--- a/rtl/vnle_top.v
+++ b/rtl/vnle_top.v
@@ -617,6 +617,10 @@
     wire [2:0] preload_strobe;
     wire [20*PARTS-1:0] coefficients_a;
     wire [20*PARTS-1:0] coefficients_b;
+    wire [1:0] status_a;
+    wire [1:0] status_b;
+    wire [1:0] status_clear_a;
+    wire [1:0] status_clear_b;
 
     vnle_core_registers #(
         .SECOND_ORDER_TERMS(SECOND_ORDER_TERMS)
@@ -631,6 +635,8 @@
         .read_address(read_address),
         .coefficients_a(coefficients_a),
         .coefficients_b(coefficients_b),
+        .status_a(status_a),
+        .status_b(status_b),
         .read_data(read_data),
         .freeze_a(freeze_a),
         .freeze_b(freeze_b),
@@ -643,7 +649,9 @@
         .preload_a(preload_a),
         .preload_b(preload_b),
         .preload_data(preload_data),
-        .preload_strobe(preload_strobe)
+        .preload_strobe(preload_strobe),
+        .status_clear_a(status_clear_a),
+        .status_clear_b(status_clear_b)
     );
 
     // carrier A coefficients, cycles 15 to 18
@@ -665,6 +673,8 @@
         .preload(preload_a),
         .preload_data(preload_data),
         .preload_strobe(preload_strobe),
+        .status_clear(status_clear_a),
+        .status(status_a),
         .coef_second(coef_second_a),
         .coef_third(coef_third_a),
         .coefficients(coefficients_a)
@@ -689,6 +699,8 @@
         .preload(preload_b),
         .preload_data(preload_data),
         .preload_strobe(preload_strobe),
+        .status_clear(status_clear_b),
+        .status(status_b),
         .coef_second(coef_second_b),
         .coef_third(coef_third_b),
         .coefficients(coefficients_b)
