diff -ru a/tests/unit/tb_cas_engine_lanes.sv b/tests/unit/tb_cas_engine_lanes.sv
--- a/tests/unit/tb_cas_engine_lanes.sv
+++ b/tests/unit/tb_cas_engine_lanes.sv
@@ -85,6 +85,7 @@
   // LANES
   logic [23:0] multiplier_in_a = '0;
   logic [23:0] multiplier_in_b = '0;
+  logic        multiplier_in_load = 1'b0;
   logic [15:0] multiplier_in_c = '0;
   logic [15:0] multiplier_in_control = '0;
   logic [23:0] multiplier_result;
@@ -102,6 +103,7 @@
     .clk         (clk),
     .operand_a   (multiplier_in_a),
     .operand_b   (multiplier_in_b),
+    .load_b      (multiplier_in_load),
     .operand_c   (multiplier_in_c),
     .control     (multiplier_in_control),
     .error_value (16'd0),
@@ -144,6 +146,7 @@
 
   initial begin
     int total;
+    int hold_index;
     if (!$value$plusargs("vectors=%s", directory)) begin
       directory = "build/engine/vectors";
     end
@@ -157,12 +160,35 @@
       $finish;
     end
 
+    // HOLD OF OPERAND B
+    // A float product with a nonzero result is issued once more after the vectors, then with
+    // operand B inverted and not loaded; each result must stay the model's.
+    hold_index = -1;
+    for (int index = 0; index < multiplier_a.size(); index++) begin
+      if (multiplier_control[index] == '0 && multiplier_expected[index] != '0)
+        hold_index = index;
+    end
+    if (hold_index < 0) begin
+      $display("FAIL no float product among the multiplier vectors");
+      $finish;
+    end
+
     for (int edge_index = 0; edge_index < total + 4; edge_index++) begin
       if (edge_index < multiplier_a.size()) begin
         multiplier_in_a = multiplier_a[edge_index];
         multiplier_in_b = multiplier_b[edge_index];
         multiplier_in_c = multiplier_c[edge_index];
         multiplier_in_control = multiplier_control[edge_index];
+        multiplier_in_load = 1'b1;
+      end else if (edge_index == multiplier_a.size()) begin
+        multiplier_in_a = multiplier_a[hold_index];
+        multiplier_in_b = multiplier_b[hold_index];
+        multiplier_in_c = multiplier_c[hold_index];
+        multiplier_in_control = multiplier_control[hold_index];
+        multiplier_in_load = 1'b1;
+      end else begin
+        multiplier_in_b = ~multiplier_b[hold_index];
+        multiplier_in_load = 1'b0;
       end
       if (edge_index < adder_a.size()) begin
         adder_in_a = adder_a[edge_index];
@@ -182,6 +208,10 @@
         check("multiplier", edge_index - 1, multiplier_result, multiplier_expected[edge_index - 1]);
         checked[0]++;
       end
+      if (edge_index > multiplier_a.size()) begin
+        check("multiplier holding operand B", hold_index, multiplier_result, multiplier_expected[hold_index]);
+        checked[0]++;
+      end
       if (edge_index >= 1 && edge_index - 1 < adder_a.size()) begin
         check("adder", edge_index - 1, adder_result, adder_expected[edge_index - 1]);
         checked[1]++;
diff -ru a/tests/unit/tb_cas_engine_pass.sv b/tests/unit/tb_cas_engine_pass.sv
--- a/tests/unit/tb_cas_engine_pass.sv
+++ b/tests/unit/tb_cas_engine_pass.sv
@@ -115,6 +115,7 @@
   logic [63:0] covariance_rdata;
 
   logic [PORT_COUNT-1:0][23:0] lane_operand;
+  logic [PORT_COUNT-1:0]       lane_load;
   logic [UNIT_COUNT-1:0][15:0] lane_control;
   logic [UNIT_COUNT-1:0][23:0] unit_result;
 
@@ -161,6 +162,7 @@
     .covariance_addr   (engine_covariance_addr),
     .covariance_wdata  (engine_covariance_wdata),
     .lane_operand      (lane_operand),
+    .lane_load         (lane_load),
     .lane_control      (lane_control),
     .unit_result       (unit_result)
   );
@@ -189,6 +191,7 @@
     .covariance_addr   (smoother_covariance_addr),
     .covariance_rdata  (covariance_rdata),
     .lane_operand      (lane_operand),
+    .lane_load         (lane_load),
     .lane_control      (lane_control),
     .unit_result       (unit_result)
   );
@@ -320,7 +323,7 @@
       if (engine_means_enable && smoother_means_enable) begin
         fail("engine and smoother both drive the means memory");
       end
-      if (smoother_active == 0 && (lane_operand != '0 || lane_control != '0)) begin
+      if (smoother_active == 0 && (lane_operand != '0 || lane_load != '0 || lane_control != '0)) begin
         fail("smoother drives the lanes outside its pass");
       end
     end
diff -ru a/tests/xtrace/operand_x_tb.sv b/tests/xtrace/operand_x_tb.sv
--- a/tests/xtrace/operand_x_tb.sv
+++ b/tests/xtrace/operand_x_tb.sv
@@ -34,8 +34,9 @@
   assign operand_b[2] = bench.dut.u_engine.operand[7];
 
   // LOADS
-  // In release 1.2 operand B loads at every core edge.
-  assign load = '1;
+  assign load[0] = bench.dut.u_engine.g_multiplier[0].g_present.u_multiplier.load_b;
+  assign load[1] = bench.dut.u_engine.g_multiplier[1].g_present.u_multiplier.load_b;
+  assign load[2] = bench.dut.u_engine.g_multiplier[2].g_present.u_multiplier.load_b;
 
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
