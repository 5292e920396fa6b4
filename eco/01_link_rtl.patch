--- a/rtl/caq_link.sv
+++ b/rtl/caq_link.sv
@@ -73,6 +73,16 @@
         addressed_here = (route[7:4] == id) && (route[3:0] != TYPE_RESULT) && (route[3:0] != TYPE_STATUS_REPLY);
     endfunction
 
+    // Decide whether a header is a broadcast, which only types 0 to 3 can be
+    function automatic logic broadcast(input logic [7:0] route, input logic flag);
+        broadcast = flag && (route[3:2] == 2'b00);
+    endfunction
+
+    // Decide whether a header leaves east
+    function automatic logic forwarded(input logic [63:0] header, input logic [3:0] id);
+        forwarded = !addressed_here(header[63:56], id) || broadcast(header[63:56], header[55]);
+    endfunction
+
     logic        core_clk;
     logic        core_enable;
 
@@ -88,6 +98,7 @@
     logic        head_sop;
     logic        head_valid;
     logic        head_here;
+    logic        head_broadcast;
     logic        head_forward;
     logic        head_payload;
     logic        head_taken;
@@ -97,6 +108,7 @@
 
     logic        packet_open;
     logic [2:0]  packet_kind;
+    logic        packet_broadcast;
     logic [15:0] packet_remaining;
     logic [9:0]  packet_addr;
     logic        packet_beyond;
@@ -203,8 +215,9 @@
 
     // Classify the head word
     assign head_here = addressed_here(head_data[63:56], own_id);
+    assign head_broadcast = broadcast(head_data[63:56], head_data[55]);
     assign head_payload = !head_sop && packet_open;
-    assign head_forward = head_sop ? !head_here : (packet_open && (packet_kind == KIND_FORWARD));
+    assign head_forward = head_sop ? (!head_here || head_broadcast) : (packet_open && ((packet_kind == KIND_FORWARD) || packet_broadcast));
     assign status_request = head_sop && head_here && (head_data[59:56] == TYPE_STATUS_REQUEST);
     assign status_stall = status_request && (status_pending == 2'd3);
 
@@ -222,7 +235,7 @@
     assign middle_pop = middle_valid && (send_state == SEND_IDLE) && !spare_valid;
     assign middle_push = head_valid && head_forward && (!middle_valid || middle_pop);
     assign head_taken = head_valid && (head_forward ? (!middle_valid || middle_pop) : !status_stall);
-    assign consume_word = head_taken && head_payload && !head_forward;
+    assign consume_word = head_taken && head_payload && (packet_kind != KIND_FORWARD);
 
     // Gate the router, middle stage, writers and local senders
     assign core_enable = head_valid || middle_valid || sw_valid || cfg_we || mop_list_we || xfer_list_we || rs_valid || (local_valid != 2'b00) || (send_state != SEND_IDLE) || (status_pending != 2'd0) || !rst_n;
@@ -249,7 +262,16 @@
         if (!rst_n) begin
             packet_kind <= KIND_DROP;
         end else if (head_taken && head_sop) begin
-            packet_kind <= head_here ? head_kind : KIND_FORWARD;
+            packet_kind <= (head_here || head_broadcast) ? head_kind : KIND_FORWARD;
+        end
+    end
+
+    // A broadcast packet is applied here and forwarded
+    always_ff @(posedge core_clk) begin
+        if (!rst_n) begin
+            packet_broadcast <= 1'b0;
+        end else if (head_taken && head_sop) begin
+            packet_broadcast <= head_broadcast;
         end
     end
 
@@ -362,11 +384,11 @@
     assign status_word = {credit, sample_count, result_count, owner, 5'd0, arrive_waiting, xfer_busy, mop_busy};
 
     // Find forwarded words that a local packet would delay
-    assign second_forward_header = in_valid[!in_read] && in_sop[!in_read] && !addressed_here(in_data[!in_read][63:56], own_id);
-    assign west_forward_header = w_valid && w_sop && !addressed_here(w_data[63:56], own_id);
+    assign second_forward_header = in_valid[!in_read] && in_sop[!in_read] && forwarded(in_data[!in_read], own_id);
+    assign west_forward_header = w_valid && w_sop && forwarded(w_data, own_id);
 
     // A stalled status request ignores the words behind it, so its own reply can still leave
-    assign forward_pending = (packet_open && (packet_kind == KIND_FORWARD) && !(head_valid && head_sop)) || (head_valid && head_forward) || (!status_stall && (second_forward_header || west_forward_header));
+    assign forward_pending = (packet_open && ((packet_kind == KIND_FORWARD) || packet_broadcast) && !(head_valid && head_sop)) || (head_valid && head_forward) || (!status_stall && (second_forward_header || west_forward_header));
     assign start_allowed = !middle_valid && !forward_pending;
 
     // Select the merge source
