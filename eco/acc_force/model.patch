diff -ru a/model/eacc_model.sv b/model/eacc_model.sv
--- a/model/eacc_model.sv
+++ b/model/eacc_model.sv
@@ -12,7 +12,7 @@
   endfunction
 
   // Metal revision in ID bits 15:8
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   function automatic logic [31:0] id_value(input int lanes);
     return {16'hEACC, REVISION, 8'(lanes)};
@@ -45,7 +45,7 @@
   // Writable bits and reset value of each register
   function automatic logic [31:0] register_mask(input logic [7:0] address);
     case (address)
-      REG_CONTROL:     return 32'h0000_0001;
+      REG_CONTROL:     return 32'h0000_0003;
       REG_UI_STEP:     return 32'h0000_FFFF;
       REG_UI_LENGTH:   return 32'h0000_1FFF;
       REG_LOOP_GAIN:   return 32'h0000_0007;
@@ -324,6 +324,7 @@
     logic [31:0] last_center;
     logic [63:0] last_slice;
     bit last_acc;
+    bit acc_force;
     int unsigned count [SRAMS][2 * WORDS];
     bit known;
 
@@ -353,6 +354,7 @@
       last_center = '0;
       last_slice = '0;
       last_acc = 0;
+      acc_force = 0;
     endfunction
 
     function void clear_statistics();
@@ -413,6 +415,21 @@
       int slot;
       logic [2:0] mask;
 
+      // ACC_FORCE qualifies every cycle, also one in which decisions are
+      // held off, where it steps only the level-histogram pointer
+      acc = acc || acc_force;
+
+      // Outside RUN nothing is counted and the LFSR holds, so only the
+      // previous cycle is kept. This keeps the cycle cheap where the
+      // testbench runs many store models side by side.
+      if (!run) begin
+        last_data = data;
+        last_center = center;
+        last_slice = slice;
+        last_acc = acc;
+        return;
+      end
+
       for (int i = 0; i < SLOTS; i++) begin
         x[i] = int'(last_data[10 * i +: 10]);
         flag[i] = last_center[i];
