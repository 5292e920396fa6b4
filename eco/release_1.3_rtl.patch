--- a/rtl/caq_link.sv
+++ b/rtl/caq_link.sv
@@ -64,6 +64,8 @@
     localparam logic [2:0] KIND_XFER_LIST = 3'd4;
     localparam logic [2:0] KIND_DROP = 3'd5;
 
+    localparam logic [7:0] INDEX_LINK = 8'h03;
+
     localparam logic [1:0] SEND_IDLE = 2'd0;
     localparam logic [1:0] SEND_RESULT = 2'd1;
     localparam logic [1:0] SEND_STATUS = 2'd2;
@@ -102,6 +104,7 @@
     logic        head_forward;
     logic        head_payload;
     logic        head_taken;
+    logic        head_apply;
     logic        status_request;
     logic        status_stall;
     logic [2:0]  head_kind;
@@ -113,6 +116,10 @@
     logic [9:0]  packet_addr;
     logic        packet_beyond;
 
+    logic        link_write;
+    logic        bcast_ignore;
+    logic        bcast_ignore_next;
+
     logic        consume_word;
     logic [63:0] write_data;
     logic [9:0]  write_addr;
@@ -258,11 +265,15 @@
         end
     end
 
+    // An ignored broadcast is only forwarded, whatever its chain field holds
+    // The decision takes the LINK register's next value, so that a header right behind the write sees it.
+    assign head_apply = head_broadcast ? !bcast_ignore_next : head_here;
+
     always_ff @(posedge core_clk) begin
         if (!rst_n) begin
             packet_kind <= KIND_DROP;
         end else if (head_taken && head_sop) begin
-            packet_kind <= (head_here || head_broadcast) ? head_kind : KIND_FORWARD;
+            packet_kind <= head_apply ? head_kind : KIND_FORWARD;
         end
     end
 
@@ -319,6 +330,18 @@
     assign xfer_list_waddr = write_addr[7:0];
     assign xfer_list_wdata = write_data[31:0];
 
+    // LINK register
+    assign link_write = cfg_we && (cfg_index == INDEX_LINK);
+    assign bcast_ignore_next = link_write ? cfg_data[0] : bcast_ignore;
+
+    always_ff @(posedge core_clk) begin
+        if (!rst_n) begin
+            bcast_ignore <= 1'b0;
+        end else begin
+            bcast_ignore <= bcast_ignore_next;
+        end
+    end
+
     // Count sample writes
     always_ff @(posedge core_clk) begin
         if (!rst_n) begin
@@ -381,7 +404,7 @@
 
     // Build the status reply
     assign status_header = {own_id, TYPE_STATUS_REPLY, 8'd0, 16'd1, 32'd0};
-    assign status_word = {credit, sample_count, result_count, owner, 5'd0, arrive_waiting, xfer_busy, mop_busy};
+    assign status_word = {credit, sample_count, result_count, owner, 4'd0, bcast_ignore, arrive_waiting, xfer_busy, mop_busy};
 
     // Find forwarded words that a local packet would delay
     assign second_forward_header = in_valid[!in_read] && in_sop[!in_read] && forwarded(in_data[!in_read], own_id);
