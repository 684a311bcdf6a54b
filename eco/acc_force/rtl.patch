diff -ru a/rtl/eacc.sv b/rtl/eacc.sv
--- a/rtl/eacc.sv
+++ b/rtl/eacc.sv
@@ -95,6 +95,7 @@
   logic        xfer_req;
   logic        xfer_ack;
   logic        reg_chan_en;
+  logic        reg_acc_force;
   logic [15:0] reg_ui_step;
   logic [12:0] reg_ui_length;
   logic [2:0]  reg_loop_gain;
@@ -121,6 +122,7 @@
     .xfer_req    (xfer_req),
     .xfer_ack    (xfer_ack),
     .chan_en     (reg_chan_en),
+    .acc_force   (reg_acc_force),
     .ui_step     (reg_ui_step),
     .ui_length   (reg_ui_length),
     .loop_gain   (reg_loop_gain),
@@ -148,6 +150,7 @@
   logic             load_levels;
   logic             flags_enable;
   logic             run;
+  logic             acc_force;
   logic             clr_valid;
   logic [6:0]       clr_word;
   logic [31:0]      clr_value;
@@ -164,6 +167,7 @@
     .xfer_req       (xfer_req),
     .xfer_ack       (xfer_ack),
     .chan_en_in     (reg_chan_en),
+    .acc_force_in   (reg_acc_force),
     .ui_step_in     (reg_ui_step),
     .ui_length_in   (reg_ui_length),
     .loop_gain_in   (reg_loop_gain),
@@ -188,6 +192,7 @@
     .load_levels    (load_levels),
     .flags_enable   (flags_enable),
     .run            (run),
+    .acc_force      (acc_force),
     .clr_valid      (clr_valid),
     .clr_word       (clr_word),
     .clr_value      (clr_value),
@@ -276,6 +281,7 @@
     .fe_center  (fe_center),
     .fe_q       (fe_q),
     .fe_acc     (fe_acc),
+    .acc_force  (acc_force),
     .run        (run),
     .ui_step    (ui_step),
     .plane_map  (plane_map),
diff -ru a/rtl/eacc_classifier.sv b/rtl/eacc_classifier.sv
--- a/rtl/eacc_classifier.sv
+++ b/rtl/eacc_classifier.sv
@@ -14,6 +14,7 @@
   input  logic [31:0]      fe_center,
   input  logic [63:0]      fe_q,
   input  logic             fe_acc,
+  input  logic             acc_force,
   input  logic             run,
   input  logic [15:0]      ui_step,
   input  logic [47:0]      plane_map,
@@ -111,7 +112,7 @@
     slice_2  <= slice_1;
     slice_3  <= slice_2;
     slice_4  <= slice_3;
-    acc_1    <= fe_acc;
+    acc_1    <= fe_acc | acc_force;
     acc_2    <= acc_1;
   end
 
diff -ru a/rtl/eacc_control.sv b/rtl/eacc_control.sv
--- a/rtl/eacc_control.sv
+++ b/rtl/eacc_control.sv
@@ -16,6 +16,7 @@
   input  logic             xfer_req,
   output logic             xfer_ack,
   input  logic             chan_en_in,
+  input  logic             acc_force_in,
   input  logic [15:0]      ui_step_in,
   input  logic [12:0]      ui_length_in,
   input  logic [2:0]       loop_gain_in,
@@ -42,6 +43,7 @@
   output logic             load_levels,
   output logic             flags_enable,
   output logic             run,
+  output logic             acc_force,
 
   output logic             clr_valid,
   output logic [6:0]       clr_word,
@@ -79,6 +81,7 @@
     .xfer_req      (xfer_req),
     .xfer_ack      (xfer_ack),
     .chan_en_in    (chan_en_in),
+    .acc_force_in  (acc_force_in),
     .ui_step_in    (ui_step_in),
     .ui_length_in  (ui_length_in),
     .loop_gain_in  (loop_gain_in),
@@ -89,6 +92,7 @@
     .valid         (copies_valid),
     .command       (command),
     .chan_en       (chan_en),
+    .acc_force     (acc_force),
     .ui_step       (ui_step),
     .ui_length     (ui_length),
     .loop_gain     (loop_gain),
diff -ru a/rtl/eacc_control_link.sv b/rtl/eacc_control_link.sv
--- a/rtl/eacc_control_link.sv
+++ b/rtl/eacc_control_link.sv
@@ -14,6 +14,7 @@
   input  logic        xfer_req,
   output logic        xfer_ack,
   input  logic        chan_en_in,
+  input  logic        acc_force_in,
   input  logic [15:0] ui_step_in,
   input  logic [12:0] ui_length_in,
   input  logic [2:0]  loop_gain_in,
@@ -25,6 +26,7 @@
   output logic        valid,
   output logic [4:0]  command,
   output logic        chan_en,
+  output logic        acc_force,
   output logic [15:0] ui_step,
   output logic [12:0] ui_length,
   output logic [2:0]  loop_gain,
@@ -79,6 +81,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       chan_en <= 1'b1;
+      acc_force <= 1'b0;
       ui_step <= 16'h8000;
       ui_length <= 13'h0200;
       loop_gain <= 3'd2;
@@ -87,6 +90,7 @@
       clear_value <= 32'd0;
     end else if (take) begin
       chan_en <= chan_en_in;
+      acc_force <= acc_force_in;
       ui_step <= ui_step_in;
       ui_length <= ui_length_in;
       loop_gain <= loop_gain_in;
diff -ru a/rtl/eacc_regfile.sv b/rtl/eacc_regfile.sv
--- a/rtl/eacc_regfile.sv
+++ b/rtl/eacc_regfile.sv
@@ -3,7 +3,8 @@
 // whole set of copies, with the command if any, over a four-phase req/ack handshake
 // to the sample domain. That write is acknowledged only after the handshake has
 // returned to zero and STATUS has caught up. After a reset of either domain the set
-// is sent again before any access is acknowledged.
+// is sent again before any access is acknowledged. Revision 2 adds CONTROL.ACC_FORCE,
+// a copy like CHAN_EN, as a metal-only change on the spare cells of revision 1.
 module eacc_regfile #(
   parameter int LANES = 8
 ) (
@@ -20,6 +21,7 @@
   output logic        xfer_req,
   input  logic        xfer_ack,
   output logic        chan_en,
+  output logic        acc_force,
   output logic [15:0] ui_step,
   output logic [12:0] ui_length,
   output logic [2:0]  loop_gain,
@@ -49,7 +51,7 @@
   localparam logic [7:0] ADDR_LEVEL_INIT3 = 8'h0C;
   localparam logic [7:0] ADDR_CLEAR_VALUE = 8'h0D;
 
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   // ID
   logic [7:0] revision;
@@ -151,7 +153,10 @@
     read_value = 32'd0;
     case (addr_q)
       ADDR_ID:          read_value = id_value;
-      ADDR_CONTROL:     read_value[0] = chan_en;
+      ADDR_CONTROL: begin
+        read_value[0] = chan_en;
+        read_value[1] = acc_force;
+      end
       ADDR_STATUS:      read_value[3:0] = {ready_sync, reading_sync, clearing_sync, running_sync};
       ADDR_UI_STEP:     read_value[15:0] = ui_step;
       ADDR_UI_LENGTH:   read_value[12:0] = ui_length;
@@ -271,6 +276,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       chan_en <= 1'b1;
+      acc_force <= 1'b0;
       ui_step <= 16'h8000;
       ui_length <= 13'h0200;
       loop_gain <= 3'd2;
@@ -279,7 +285,10 @@
       clear_value <= 32'd0;
     end else if (take_write) begin
       case (addr_q)
-        ADDR_CONTROL:     chan_en <= wdata_q[0];
+        ADDR_CONTROL: begin
+          chan_en <= wdata_q[0];
+          acc_force <= wdata_q[1];
+        end
         ADDR_UI_STEP:     ui_step <= wdata_q[15:0];
         ADDR_UI_LENGTH:   ui_length <= wdata_q[12:0];
         ADDR_LOOP_GAIN:   loop_gain <= wdata_q[2:0];
@@ -298,7 +307,7 @@
 
   // copies and command stay still while the request is up
   property p_payload_stable;
-    @(posedge clk) disable iff (rst !== 1'b0) xfer_req && $past(xfer_req) |-> $stable({chan_en, ui_step, ui_length, loop_gain, plane_map, level_init, clear_value, command});
+    @(posedge clk) disable iff (rst !== 1'b0) xfer_req && $past(xfer_req) |-> $stable({chan_en, acc_force, ui_step, ui_length, loop_gain, plane_map, level_init, clear_value, command});
   endproperty
 
   a_payload_stable: assert property (p_payload_stable);
