diff --git a/rtl/packet_decoder.sv b/rtl/packet_decoder.sv
index fd7a9df..97c809f 100644
--- a/rtl/packet_decoder.sv
+++ b/rtl/packet_decoder.sv
@@ -75,6 +75,7 @@ module packet_decoder
   logic           send_row;
   logic           drop_go;
   logic           block_end;
+  logic           sync_clear;
 
   // classify the head of the ingress
   assign is_row = head_kind == KIND_ROW;
@@ -92,6 +93,7 @@ module packet_decoder
   assign send_row = row_go || resend_go;
   assign drop_go = restart_state == RESTART_DRAIN && !ri_valid && quiet >= 8'(DROP_WAIT - 1);
   assign block_end = line == 4'd15 && tone == 5'd31;
+  assign sync_clear = head_pop && head_kind == KIND_STATUS && head_data[0];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -212,12 +214,14 @@ module packet_decoder
     end
   end
 
-  // flag symbol sync errors until reset
+  // flag symbol sync errors until reset or a status packet's clear
   always_ff @(posedge clk) begin
     if (!sync_rst_n || !rst_n) begin
       err_sync <= 1'b0;
     end else if (head_pop && (restart_row || stray_row)) begin
       err_sync <= 1'b1;
+    end else if (sync_clear) begin
+      err_sync <= 1'b0;
     end
   end
 
diff --git a/rtl/scupper_pkg.sv b/rtl/scupper_pkg.sv
index 014aba8..18e29fd 100644
--- a/rtl/scupper_pkg.sv
+++ b/rtl/scupper_pkg.sv
@@ -25,6 +25,7 @@ package scupper_pkg;
   localparam logic [1:0] KIND_ROW = 2'd0;
   localparam logic [1:0] KIND_MASK = 2'd1;
   localparam logic [1:0] KIND_CONTROL = 2'd2;
+  localparam logic [1:0] KIND_STATUS = 2'd3;
 
   // transport timing between the spine and the partitions, in cycles
   localparam int FILL_LATENCY = 16;
