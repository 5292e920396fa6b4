diff -ruN a/rtl/caq_channel.sv b/rtl/caq_channel.sv
--- a/rtl/caq_channel.sv
+++ b/rtl/caq_channel.sv
@@ -5,6 +5,7 @@
     input  logic       clk,
     input  logic       rst_n,
     input  logic       scan_en,
+    output logic       clock_demand,
 
     // dispatch from the transfer queue
     input  logic       start,
@@ -75,4 +76,6 @@
         end
     end
 
+    assign clock_demand = start | busy | !rst_n;
+
 endmodule
diff -ruN a/rtl/caq_csr.sv b/rtl/caq_csr.sv
--- a/rtl/caq_csr.sv
+++ b/rtl/caq_csr.sv
@@ -3,6 +3,7 @@
     input  logic             clk,
     input  logic             rst_n,
     input  logic             scan_en,
+    output logic             clock_demand,
 
     input  logic             cfg_we,
     input  logic [7:0]       cfg_index,
@@ -83,4 +84,6 @@
         assign param[p] = word;
     end
 
+    assign clock_demand = base_enable | (|param_enable);
+
 endmodule
diff -ruN a/rtl/caq_lane.sv b/rtl/caq_lane.sv
--- a/rtl/caq_lane.sv
+++ b/rtl/caq_lane.sv
@@ -3,6 +3,7 @@
     input  logic             clk,
     input  logic             rst_n,
     input  logic             scan_en,
+    output logic             clock_demand,
 
     input  logic             lane_active,
     input  logic             cfg_load,
@@ -169,9 +170,17 @@
         scale <= cfg_word[45:41];
     end
 
+    // The shifter is in use when a select or the store stage reads it
+    logic shf_used;
+
+    assign shf_used = mul_a_sel[1] | mul_b_sel[1] | shf_a_sel[1] | shf_b_sel[1] | alu1_a_cfg[1] | alu1_b_cfg[1]
+                    | alu2_a_cfg[1] | alu2_b_cfg[1] | store_sel[1];
+
     // Issue bundle registers
     logic       rb_we_q;
     logic       read_valid_q;
+    logic       restart_q;
+    logic       cfg_load_q;
     logic [4:0] rb_waddr_q;
     logic [4:0] rb_addr_a_q;
     logic [4:0] rb_addr_b_q;
@@ -185,24 +194,75 @@
         if (!rst_n) begin
             rb_we_q <= 1'b0;
             read_valid_q <= 1'b0;
+            restart_q <= 1'b0;
+            cfg_load_q <= 1'b0;
         end else begin
             rb_we_q <= result_we;
             read_valid_q <= read_valid;
+            restart_q <= restart;
+            cfg_load_q <= cfg_load;
         end
     end
 
-    // Clear the chained inputs one cycle ahead of a restart cycle
     always_ff @(posedge lane_clk) begin
-        rb_waddr_q <= result_addr;
         rb_addr_a_q <= read_addr_a;
         rb_addr_b_q <= read_addr_b;
         par_sel_q <= par_sel;
+    end
+
+    // Reload the chained-input selects only when the restart flag or the configuration has changed.
+    // Otherwise they already hold the masked configuration, so the ALUs read the release 1.3 values.
+    logic select_enable;
+    logic select_clk;
+
+    assign select_enable = (lane_active && (restart || restart_q || cfg_load_q)) || !rst_n;
+
+    caq_clock_gate u_select_gate (
+        .clk        (clk),
+        .enable     (select_enable),
+        .test_enable(scan_en),
+        .gated_clk  (select_clk)
+    );
+
+    // Clear the chained inputs one cycle ahead of a restart cycle
+    always_ff @(posedge select_clk) begin
         alu1_a_sel <= alu1_a_cfg & ~{3'b000, restart, 2'b00};
         alu1_b_sel <= alu1_b_cfg & ~{3'b000, restart, 2'b00};
         alu2_a_sel <= alu2_a_cfg & ~{2'b00, restart, 3'b000};
         alu2_b_sel <= alu2_b_cfg & ~{2'b00, restart, 3'b000};
     end
 
+    // Shifter and store stage clocks
+    // The shifter also loads in the configuration cycle, from the old selects, so that a configuration that
+    // starts to read it finds the value that release 1.3 gives it.
+    logic shf_enable;
+    logic store_enable;
+    logic shf_clk;
+    logic store_clk;
+
+    assign shf_enable = (lane_active && (shf_used || cfg_load)) || !rst_n;
+
+    // The register bank takes the store stage only in the cycle after result_we
+    assign store_enable = (lane_active && result_we) || !rst_n;
+
+    caq_clock_gate u_shf_gate (
+        .clk        (clk),
+        .enable     (shf_enable),
+        .test_enable(scan_en),
+        .gated_clk  (shf_clk)
+    );
+
+    caq_clock_gate u_store_gate (
+        .clk        (clk),
+        .enable     (store_enable),
+        .test_enable(scan_en),
+        .gated_clk  (store_clk)
+    );
+
+    always_ff @(posedge store_clk) begin
+        rb_waddr_q <= result_addr;
+    end
+
     assign rb_addr_a = rb_addr_a_q;
     assign rb_addr_b = rb_addr_b_q;
 
@@ -296,10 +356,14 @@
     assign mul_low_product = mul_a_signed * mul_b_low;
     assign mul_high_product = mul_a_signed * mul_b_high;
 
+    logic [32:0] mul_sum;
+
+    assign mul_sum = {mul_high_q, 8'd0} + {{7{mul_low_q[25]}}, mul_low_q};
+
     always_ff @(posedge lane_clk) begin
         mul_low_q <= mul_low_product;
         mul_high_q <= mul_high_product;
-        mul_out <= {mul_high_q, 8'd0} + {{7{mul_low_q[25]}}, mul_low_q};
+        mul_out <= mul_sum;
     end
 
     // Shift amount, limited to 39
@@ -325,14 +389,20 @@
                       | ({40{shf_op[2]}} & shf_left)
                       | ({40{shf_op[3]}} & shf_rounded);
 
-    always_ff @(posedge lane_clk) begin
+    always_ff @(posedge shf_clk) begin
         shf_out <= shf_result;
     end
 
     // ALU1 and ALU2, the chaining path
+    logic [39:0] alu1_result;
+    logic [39:0] alu2_result;
+
+    assign alu1_result = alu(alu1_op, alu1_subtract, alu1_a, alu1_b);
+    assign alu2_result = alu(alu2_op, alu2_subtract, alu2_a, alu2_b);
+
     always_ff @(posedge lane_clk) begin
-        alu1_out <= alu(alu1_op, alu1_subtract, alu1_a, alu1_b);
-        alu2_out <= alu(alu2_op, alu2_subtract, alu2_a, alu2_b);
+        alu1_out <= alu1_result;
+        alu2_out <= alu2_result;
     end
 
     // Take the stored unit and shift it by the scale
@@ -349,7 +419,7 @@
     assign store_extended = {store_value, 1'b0};
     assign store_shifted = store_extended >>> scale;
 
-    always_ff @(posedge lane_clk) begin
+    always_ff @(posedge store_clk) begin
         store_q <= store_shifted[40:1];
         store_round_q <= store_shifted[0];
     end
@@ -376,4 +446,6 @@
     assign rb_we = rb_we_q;
     assign rb_waddr = rb_waddr_q;
 
+    assign clock_demand = lane_active | !rst_n | cfg_load | read_valid_q;
+
 endmodule
diff -ruN a/rtl/caq_link.sv b/rtl/caq_link.sv
--- a/rtl/caq_link.sv
+++ b/rtl/caq_link.sv
@@ -87,6 +87,23 @@
 
     logic        core_clk;
     logic        core_enable;
+    logic [1:0]  in_clk;
+    logic [1:0]  in_enable;
+    logic        east_clk;
+    logic        east_enable;
+    logic        reset_last;
+    logic        packet_clk;
+    logic        packet_load;
+    logic        write_clk;
+    logic        write_load;
+    logic        middle_clk;
+    logic        middle_load;
+    logic [1:0]  local_clk;
+    logic [1:0]  local_load;
+    logic        send_clk;
+    logic        send_load;
+    logic        count_clk;
+    logic        count_load;
 
     logic [1:0][63:0] in_data;
     logic [1:0]  in_sop;
@@ -178,12 +195,27 @@
         chain_id_out <= chain_id_in + 4'd1;
     end
 
-    // West input stage, two entries written and read by pointer
-    always_ff @(posedge clk) begin
-        if (w_ready) begin
-            in_data[in_write] <= w_data;
-            in_sop[in_write] <= w_sop;
+    // West input stage, two entries written and read by pointer, each on its own gated clock
+    for (genvar i = 0; i < 2; i++) begin : g_in_entry
+        logic [63:0] entry_data;
+        logic        entry_sop;
+
+        assign in_enable[i] = w_ready && (in_write == 1'(i));
+
+        caq_clock_gate u_in_gate (
+            .clk        (clk),
+            .enable     (in_enable[i]),
+            .test_enable(scan_en),
+            .gated_clk  (in_clk[i])
+        );
+
+        always_ff @(posedge in_clk[i]) begin
+            entry_data <= w_data;
+            entry_sop <= w_sop;
         end
+
+        assign in_data[i] = entry_data;
+        assign in_sop[i] = entry_sop;
     end
 
     // Count the words held after this edge
@@ -286,7 +318,17 @@
         end
     end
 
-    always_ff @(posedge core_clk) begin
+    // Gate the packet counters, which load only on a taken header or payload word
+    assign packet_load = head_taken && (head_sop || head_payload);
+
+    caq_clock_gate u_packet_gate (
+        .clk        (clk),
+        .enable     (packet_load),
+        .test_enable(scan_en),
+        .gated_clk  (packet_clk)
+    );
+
+    always_ff @(posedge packet_clk) begin
         if (head_taken && head_sop) begin
             packet_remaining <= head_data[47:32];
             packet_addr <= head_data[9:0];
@@ -299,7 +341,16 @@
     end
 
     // Register consumed payload words
-    always_ff @(posedge core_clk) begin
+    assign write_load = head_valid && head_payload;
+
+    caq_clock_gate u_write_gate (
+        .clk        (clk),
+        .enable     (write_load),
+        .test_enable(scan_en),
+        .gated_clk  (write_clk)
+    );
+
+    always_ff @(posedge write_clk) begin
         if (head_valid && head_payload) begin
             write_data <= head_data;
             write_addr <= packet_addr;
@@ -343,7 +394,16 @@
     end
 
     // Count sample writes
-    always_ff @(posedge core_clk) begin
+    assign count_load = sw_valid || !rst_n;
+
+    caq_clock_gate u_count_gate (
+        .clk        (clk),
+        .enable     (count_load),
+        .test_enable(scan_en),
+        .gated_clk  (count_clk)
+    );
+
+    always_ff @(posedge count_clk) begin
         if (!rst_n) begin
             sample_count <= 16'd0;
         end else if (sw_valid) begin
@@ -362,8 +422,18 @@
         end
     end
 
-    // Load the data whenever the stage is free, so that the head decision only sets the valid flag
-    always_ff @(posedge core_clk) begin
+    // Load the data whenever the stage is free and a word waits, so that the head decision only sets the valid flag
+    // The data is read only while middle_valid is set, and every push loads it, so it may hold without a word.
+    assign middle_load = head_valid && (!middle_valid || middle_pop);
+
+    caq_clock_gate u_middle_gate (
+        .clk        (clk),
+        .enable     (middle_load),
+        .test_enable(scan_en),
+        .gated_clk  (middle_clk)
+    );
+
+    always_ff @(posedge middle_clk) begin
         if (!middle_valid || middle_pop) begin
             middle_data <= head_data;
             middle_sop <= head_sop;
@@ -395,11 +465,30 @@
         end
     end
 
-    always_ff @(posedge core_clk) begin
-        if (local_push) begin
-            local_data[local_write] <= rs_data;
-            local_sop[local_write] <= rs_sop;
+    // Write each local entry on its own gated clock
+    for (genvar i = 0; i < 2; i++) begin : g_local_entry
+        logic [63:0] entry_data;
+        logic        entry_sop;
+
+        assign local_load[i] = local_push && (local_write == 1'(i));
+
+        caq_clock_gate u_local_gate (
+            .clk        (clk),
+            .enable     (local_load[i]),
+            .test_enable(scan_en),
+            .gated_clk  (local_clk[i])
+        );
+
+        // Keep the write condition under the gate, so that an unknown enable before reset loads nothing
+        always_ff @(posedge local_clk[i]) begin
+            if (local_load[i]) begin
+                entry_data <= rs_data;
+                entry_sop <= rs_sop;
+            end
         end
+
+        assign local_data[i] = entry_data;
+        assign local_sop[i] = entry_sop;
     end
 
     // Build the status reply
@@ -469,7 +558,18 @@
     end
 
     // Load the length while idle, so that the start decision reaches no counter flop
-    always_ff @(posedge core_clk) begin
+    // The length is read only in SEND_RESULT, which starts from an idle cycle with a valid local head, so it
+    // loads only in those cycles and on a result word.
+    assign send_load = ((send_state == SEND_IDLE) && local_head_valid) || result_pop;
+
+    caq_clock_gate u_send_gate (
+        .clk        (clk),
+        .enable     (send_load),
+        .test_enable(scan_en),
+        .gated_clk  (send_clk)
+    );
+
+    always_ff @(posedge send_clk) begin
         if (send_state == SEND_IDLE) begin
             send_remaining <= local_head_data[47:32];
         end else if (result_pop) begin
@@ -488,13 +588,31 @@
         end
     end
 
+    // Open the output stage in the cycle after every reset cycle
+    // A one-cycle reset leaves e_data loaded from the state before it, which the next edge must replace.
+    always_ff @(posedge clk) begin
+        reset_last <= !rst_n;
+    end
+
+    // Gate the output stage
+    // With every term low, the stage would only reload the idle local head word, which e_data already holds, and
+    // spare_valid cannot rise, so a held spare word is never sent.
+    assign east_enable = e_valid || spare_valid || middle_valid || (local_valid != 2'b00) || (send_state != SEND_IDLE) || (status_pending != 2'd0) || !rst_n || reset_last;
+
+    caq_clock_gate u_east_gate (
+        .clk        (clk),
+        .enable     (east_enable),
+        .test_enable(scan_en),
+        .gated_clk  (east_clk)
+    );
+
     // Stage the word behind a held output
     assign taken_data = spare_valid ? spare_data : merge_data;
     assign taken_sop = spare_valid ? spare_sop : merge_sop;
     assign held_data = e_valid ? e_data : taken_data;
     assign held_sop = e_valid ? e_sop : taken_sop;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge east_clk) begin
         if (!spare_valid) begin
             spare_data <= merge_data;
             spare_sop <= merge_sop;
@@ -502,7 +620,7 @@
     end
 
     // Only the output flops and the spare flag see e_ready, as a hold select, which keeps the port path short
-    always_ff @(posedge clk) begin
+    always_ff @(posedge east_clk) begin
         if (!rst_n) begin
             e_valid <= 1'b0;
             spare_valid <= 1'b0;
@@ -515,7 +633,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge east_clk) begin
         if (e_ready) begin
             e_data <= taken_data;
         end else begin
@@ -524,7 +642,7 @@
     end
 
     // Keep e_sop low with e_valid, so that no control output is unknown after reset
-    always_ff @(posedge clk) begin
+    always_ff @(posedge east_clk) begin
         if (!rst_n) begin
             e_sop <= 1'b0;
         end else if (e_ready) begin
@@ -538,7 +656,7 @@
     assign taken_result = spare_valid ? spare_result : local_pop;
     assign held_result = e_valid ? e_result : taken_result;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge east_clk) begin
         if (!rst_n) begin
             spare_result <= 1'b0;
             e_result <= 1'b0;
diff -ruN a/rtl/caq_mop_queue.sv b/rtl/caq_mop_queue.sv
--- a/rtl/caq_mop_queue.sv
+++ b/rtl/caq_mop_queue.sv
@@ -3,6 +3,7 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
+    output logic        clock_demand,
 
     input  logic        mop_start,
     input  logic [6:0]  mop_base,
@@ -154,11 +155,14 @@
 
     state_t state;
     logic   main_clk;
+    logic   main_enable;
 
     // Gate the queue while it is idle
+    assign main_enable = mop_busy | mop_start | swap_valid | !rst_n;
+
     caq_clock_gate u_main_gate (
         .clk        (clk),
-        .enable     (mop_busy | mop_start | swap_valid | !rst_n),
+        .enable     (main_enable),
         .test_enable(scan_en),
         .gated_clk  (main_clk)
     );
@@ -577,7 +581,19 @@
     end
 
     // Load the offsets of the first output at setup and those of each restart after it
-    always_ff @(posedge main_clk) begin
+    logic offset_enable;
+    logic offset_clk;
+
+    assign offset_enable = main_enable && ((state == SETUP) || (state == PREP));
+
+    caq_clock_gate u_offset_gate (
+        .clk        (clk),
+        .enable     (offset_enable),
+        .test_enable(scan_en),
+        .gated_clk  (offset_clk)
+    );
+
+    always_ff @(posedge offset_clk) begin
         if (state == SETUP) begin
             a_offset_start <= 7'd0;
             a_offset_middle <= stride_of(run_def_b[10:9]);
@@ -597,11 +613,22 @@
         end
     end
 
-    always_ff @(posedge main_clk) begin
-        if ((state == PREP) || (issue && last_iteration)) begin
-            need_mask <= next_mask;
-            result_half <= half_of(r_first, r_next);
-        end
+    // Take the needs of the next output
+    logic need_enable;
+    logic need_clk;
+
+    assign need_enable = main_enable && ((state == PREP) || (issue && last_iteration));
+
+    caq_clock_gate u_need_gate (
+        .clk        (clk),
+        .enable     (need_enable),
+        .test_enable(scan_en),
+        .gated_clk  (need_clk)
+    );
+
+    always_ff @(posedge need_clk) begin
+        need_mask <= next_mask;
+        result_half <= half_of(r_first, r_next);
     end
 
     // Issue register
@@ -679,7 +706,19 @@
     assign store_take = store_line[0];
     assign write_next = ring_add(write_pos, r_step, r_files_m1);
 
-    always_ff @(posedge main_clk) begin
+    logic write_enable;
+    logic write_clk;
+
+    assign write_enable = main_enable && ((state == SETUP) || store_take);
+
+    caq_clock_gate u_write_gate (
+        .clk        (clk),
+        .enable     (write_enable),
+        .test_enable(scan_en),
+        .gated_clk  (write_clk)
+    );
+
+    always_ff @(posedge write_clk) begin
         if (state == SETUP) begin
             if (head[56]) begin
                 write_pos <= run_def_b[40:36];
@@ -794,4 +833,6 @@
         end
     end
 
+    assign clock_demand = mop_busy | mop_start | swap_valid | !rst_n | fill | (|def_a_we) | (|def_b_we) | write_back | (state == SETUP);
+
 endmodule
diff -ruN a/rtl/caq_regbank.sv b/rtl/caq_regbank.sv
--- a/rtl/caq_regbank.sv
+++ b/rtl/caq_regbank.sv
@@ -2,6 +2,7 @@
 module caq_regbank (
     input  logic             clk,
     input  logic             scan_en,
+    output logic             clock_demand,
 
     input  logic [4:0]       rd_addr_a,
     input  logic [4:0]       rd_addr_b,
@@ -94,4 +95,6 @@
         end
     end
 
+    assign clock_demand = wr_en | (|xw_en) | (|xr_en);
+
 endmodule
diff -ruN a/rtl/caq_result_reader.sv b/rtl/caq_result_reader.sv
--- a/rtl/caq_result_reader.sv
+++ b/rtl/caq_result_reader.sv
@@ -3,6 +3,7 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
+    output logic        clock_demand,
     input  logic [3:0]  chain_id,
 
     // send from the transfer queue
@@ -52,11 +53,14 @@
     logic              head_sop;
     logic [63:0]       head_data;
 
+    logic              gate_enable;
+
     assign busy = reading | (|in_flight) | (count != 3'd0);
+    assign gate_enable = send_valid | busy | !rst_n;
 
     caq_clock_gate u_gate (
         .clk        (clk),
-        .enable     (send_valid | busy | !rst_n),
+        .enable     (gate_enable),
         .test_enable(scan_en),
         .gated_clk  (gated_clk)
     );
@@ -143,11 +147,29 @@
         end
     end
 
-    // Write the FIFO data
-    always_ff @(posedge gated_clk) begin
-        if (push_header | push_word) begin
-            fifo_data[write_pointer] <= push_header ? header : word_data;
+    // Clock each FIFO entry only for its own write
+    logic [DEPTH-1:0] entry_enable;
+
+    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
+        logic        entry_clk;
+        logic [63:0] data_q;
+
+        assign entry_enable[k] = gate_enable && (push_header || push_word) && (write_pointer == 3'(k));
+
+        caq_clock_gate u_entry_gate (
+            .clk        (clk),
+            .enable     (entry_enable[k]),
+            .test_enable(scan_en),
+            .gated_clk  (entry_clk)
+        );
+
+        always_ff @(posedge entry_clk) begin
+            data_q <= push_header ? header : word_data;
         end
+
+        assign fifo_data[k] = data_q;
     end
 
+    assign clock_demand = send_valid | busy | !rst_n;
+
 endmodule
diff -ruN a/rtl/caq_sram_bank.sv b/rtl/caq_sram_bank.sv
--- a/rtl/caq_sram_bank.sv
+++ b/rtl/caq_sram_bank.sv
@@ -2,6 +2,7 @@
 module caq_sram_bank (
     input  logic        clk,
     input  logic        scan_en,
+    output logic        clock_demand,
     input  logic        ce,
     input  logic        we,
     input  logic [7:0]  row,
@@ -34,4 +35,6 @@
         .ce_in  (ram_ce)
     );
 
+    assign clock_demand = ce;
+
 endmodule
diff -ruN a/rtl/caq_sram_mop.sv b/rtl/caq_sram_mop.sv
--- a/rtl/caq_sram_mop.sv
+++ b/rtl/caq_sram_mop.sv
@@ -2,6 +2,7 @@
 module caq_sram_mop (
     input  logic        clk,
     input  logic        scan_en,
+    output logic        clock_demand,
     input  logic        list_we,
     input  logic [6:0]  list_waddr,
     input  logic [63:0] list_wdata,
@@ -41,4 +42,6 @@
         .ce_in  (ram_ce)
     );
 
+    assign clock_demand = list_we | fetch_req;
+
 endmodule
diff -ruN a/rtl/caq_sram_xfer.sv b/rtl/caq_sram_xfer.sv
--- a/rtl/caq_sram_xfer.sv
+++ b/rtl/caq_sram_xfer.sv
@@ -2,6 +2,7 @@
 module caq_sram_xfer (
     input  logic        clk,
     input  logic        scan_en,
+    output logic        clock_demand,
     input  logic        list_we,
     input  logic [7:0]  list_waddr,
     input  logic [31:0] list_wdata,
@@ -41,4 +42,6 @@
         .ce_in  (ram_ce)
     );
 
+    assign clock_demand = list_we | fetch_req;
+
 endmodule
diff -ruN a/rtl/caq_xbar.sv b/rtl/caq_xbar.sv
--- a/rtl/caq_xbar.sv
+++ b/rtl/caq_xbar.sv
@@ -6,6 +6,7 @@
     input  logic                                 clk,
     input  logic                                 rst_n,
     input  logic                                 scan_en,
+    output logic                                 clock_demand,
 
     // channel requests, loads first
     input  logic [LOADS+STORES-1:0]              chan_req_valid,
@@ -198,11 +199,8 @@
         end
     end
 
-    // Carry rows, targets and data
+    // Carry rows and targets
     always_ff @(posedge gated_clk) begin
-        if (sw_valid) begin
-            sample_data <= sw_data;
-        end
         for (int b = 0; b < 4; b++) begin
             ram_row[b] <= writer_bank[b] ? sw_addr[9:2] : grant_row[b];
             ram_file[b] <= load_file[b];
@@ -211,12 +209,49 @@
             mem_entry[b] <= ram_entry[b];
             read_file[b] <= mem_file[b];
             read_entry[b] <= mem_entry[b];
-            if (mem_load[b] | mem_reader[b]) begin
-                read_data[b] <= bank_rdata[b];
-            end
         end
     end
 
+    // Clock the sample word only when the link writes one
+    logic sample_enable;
+    logic sample_clk;
+
+    assign sample_enable = (pipeline_busy || !rst_n) && sw_valid;
+
+    caq_clock_gate u_sample_gate (
+        .clk        (clk),
+        .enable     (sample_enable),
+        .test_enable(scan_en),
+        .gated_clk  (sample_clk)
+    );
+
+    always_ff @(posedge sample_clk) begin
+        sample_data <= sw_data;
+    end
+
+    // Clock each read data register only when its bank returns a granted read
+    logic [3:0] read_enable;
+
+    for (genvar b = 0; b < 4; b++) begin : g_read
+        logic        read_clk;
+        logic [63:0] data_q;
+
+        assign read_enable[b] = (pipeline_busy || !rst_n) && (mem_load[b] || mem_reader[b]);
+
+        caq_clock_gate u_read_gate (
+            .clk        (clk),
+            .enable     (read_enable[b]),
+            .test_enable(scan_en),
+            .gated_clk  (read_clk)
+        );
+
+        always_ff @(posedge read_clk) begin
+            data_q <= bank_rdata[b];
+        end
+
+        assign read_data[b] = data_q;
+    end
+
     // Drive the SRAMs
     assign bank_ce = ram_ce;
     assign bank_we = ram_we;
@@ -243,4 +278,6 @@
         end
     end
 
+    assign clock_demand = pipeline_busy | !rst_n;
+
 endmodule
diff -ruN a/rtl/caq_xfer_queue.sv b/rtl/caq_xfer_queue.sv
--- a/rtl/caq_xfer_queue.sv
+++ b/rtl/caq_xfer_queue.sv
@@ -6,6 +6,7 @@
     input  logic                     clk,
     input  logic                     rst_n,
     input  logic                     scan_en,
+    output logic                     clock_demand,
 
     // control and status
     input  logic                     xfer_start,
@@ -121,11 +122,14 @@
     logic              arrive_taken;
     logic [15:0]       credit_left;
 
+    logic              gate_enable;
+
     assign accept_start = xfer_start & !busy;
+    assign gate_enable = busy | xfer_start | !rst_n;
 
     caq_clock_gate u_gate (
         .clk        (clk),
-        .enable     (busy | xfer_start | !rst_n),
+        .enable     (gate_enable),
         .test_enable(scan_en),
         .gated_clk  (gated_clk)
     );
@@ -313,15 +317,47 @@
         end else if (fetch_gnt) begin
             fetch_addr <= fetch_addr + 8'd1;
         end
-        if (capture) begin
-            buffer[write_pointer] <= fetch_data;
+    end
+
+    // Clock each buffer entry only for its own capture
+    logic [DEPTH-1:0] entry_enable;
+
+    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
+        logic        entry_clk;
+        logic [31:0] entry_q;
+
+        assign entry_enable[e] = gate_enable && capture && (write_pointer == 2'(e));
+
+        caq_clock_gate u_entry_gate (
+            .clk        (clk),
+            .enable     (entry_enable[e]),
+            .test_enable(scan_en),
+            .gated_clk  (entry_clk)
+        );
+
+        always_ff @(posedge entry_clk) begin
+            entry_q <= fetch_data;
         end
+
+        assign buffer[e] = entry_q;
     end
 
     // Load a descriptor or step its repetitions
     assign next_file = (repeat_file == ring_last) ? ring_first : repeat_file + 2'd1;
 
-    always_ff @(posedge gated_clk) begin
+    logic descriptor_enable;
+    logic descriptor_clk;
+
+    assign descriptor_enable = gate_enable && (take || dispatch);
+
+    caq_clock_gate u_descriptor_gate (
+        .clk        (clk),
+        .enable     (descriptor_enable),
+        .test_enable(scan_en),
+        .gated_clk  (descriptor_clk)
+    );
+
+    always_ff @(posedge descriptor_clk) begin
         if (take) begin
             shape <= head[27:26];
             pair <= head[19];
@@ -348,4 +384,6 @@
         end
     end
 
+    assign clock_demand = busy | xfer_start | sample_written | arrive_taken | credit_clear | !rst_n;
+
 endmodule
diff -ruN a/rtl/caqueta_dsp.sv b/rtl/caqueta_dsp.sv
--- a/rtl/caqueta_dsp.sv
+++ b/rtl/caqueta_dsp.sv
@@ -137,6 +137,21 @@
     logic [3:0][2:0]   xr_entry;
     logic [3:0][63:0]  xr_data;
 
+    // Branch clock gates and the demands behind them
+    logic              control_root_enable;
+    logic              control_root_clk;
+    logic              csr_demand;
+    logic              mop_demand;
+    logic              xfer_demand;
+    logic              reader_demand;
+    logic              memory_root_enable;
+    logic              memory_root_clk;
+    logic              xbar_demand;
+    logic [3:0]        bank_demand;
+    logic              mop_list_demand;
+    logic              xfer_list_demand;
+    logic [CHANNELS-1:0] chan_demand;
+
     // Tie the scan outputs until the chains are stitched
     assign scan_out = 8'd0;
 
@@ -206,11 +221,32 @@
         .result_count   (result_count)
     );
 
+    // Gate the queues, the result reader and the control registers together
+    assign control_root_enable = csr_demand | mop_demand | xfer_demand | reader_demand;
+
+    caq_clock_gate u_control_root_gate (
+        .clk        (clk),
+        .enable     (control_root_enable),
+        .test_enable(scan_en),
+        .gated_clk  (control_root_clk)
+    );
+
+    // Gate the crossbar, the SRAM wrappers and the channels together
+    assign memory_root_enable = xbar_demand | (|bank_demand) | mop_list_demand | xfer_list_demand | (|chan_demand);
+
+    caq_clock_gate u_memory_root_gate (
+        .clk        (clk),
+        .enable     (memory_root_enable),
+        .test_enable(scan_en),
+        .gated_clk  (memory_root_clk)
+    );
+
     // Control registers
     caq_csr u_csr (
-        .clk         (clk),
+        .clk         (control_root_clk),
         .rst_n       (csr_rst_n),
         .scan_en     (scan_en),
+        .clock_demand(csr_demand),
         .cfg_we      (cfg_we),
         .cfg_index   (cfg_index),
         .cfg_data    (cfg_data),
@@ -224,21 +260,23 @@
 
     // Macro-operation list and queue
     caq_sram_mop u_mop_list (
-        .clk       (clk),
-        .scan_en   (scan_en),
-        .list_we   (mop_list_we),
-        .list_waddr(mop_list_waddr),
-        .list_wdata(mop_list_wdata),
-        .fetch_req (mop_fetch_req),
-        .fetch_addr(mop_fetch_addr),
-        .fetch_gnt (mop_fetch_gnt),
-        .fetch_data(mop_fetch_data)
+        .clk         (memory_root_clk),
+        .scan_en     (scan_en),
+        .clock_demand(mop_list_demand),
+        .list_we     (mop_list_we),
+        .list_waddr  (mop_list_waddr),
+        .list_wdata  (mop_list_wdata),
+        .fetch_req   (mop_fetch_req),
+        .fetch_addr  (mop_fetch_addr),
+        .fetch_gnt   (mop_fetch_gnt),
+        .fetch_data  (mop_fetch_data)
     );
 
     caq_mop_queue u_mop_queue (
-        .clk         (clk),
+        .clk         (control_root_clk),
         .rst_n       (mop_rst_n),
         .scan_en     (scan_en),
+        .clock_demand(mop_demand),
         .mop_start   (mop_start),
         .mop_base    (mop_base),
         .fetch_req   (mop_fetch_req),
@@ -274,6 +312,10 @@
         logic [15:0]      rb_wdata;
         logic [3:0][15:0] lane_xw_data;
         logic [3:0][15:0] lane_xr_data;
+        logic             lane_demand;
+        logic             regbank_demand;
+        logic             root_enable;
+        logic             root_clk;
 
         // Slice the lane words
         for (genvar p = 0; p < 8; p++) begin : g_param
@@ -285,71 +327,85 @@
             assign xr_data[b][16*l+15:16*l] = lane_xr_data[b];
         end
 
-        caq_lane u_lane (
+        // Gate the lane and its register bank together
+        assign root_enable = lane_demand | regbank_demand;
+
+        caq_clock_gate u_root_gate (
             .clk        (clk),
-            .rst_n      (lane_rst_n[l]),
-            .scan_en    (scan_en),
-            .lane_active(lane_active),
-            .cfg_load   (cfg_load),
-            .cfg_word   (cfg_word),
-            .read_valid (read_valid),
-            .read_addr_a(read_addr_a),
-            .read_addr_b(read_addr_b),
-            .restart    (restart),
-            .par_sel    (par_sel),
-            .result_we  (result_we),
-            .result_addr(result_addr),
-            .param      (lane_param),
-            .rb_addr_a  (rb_addr_a),
-            .rb_addr_b  (rb_addr_b),
-            .rb_data_a  (rb_data_a),
-            .rb_data_b  (rb_data_b),
-            .rb_we      (rb_we),
-            .rb_waddr   (rb_waddr),
-            .rb_wdata   (rb_wdata)
+            .enable     (root_enable),
+            .test_enable(scan_en),
+            .gated_clk  (root_clk)
+        );
+
+        caq_lane u_lane (
+            .clk         (root_clk),
+            .rst_n       (lane_rst_n[l]),
+            .scan_en     (scan_en),
+            .clock_demand(lane_demand),
+            .lane_active (lane_active),
+            .cfg_load    (cfg_load),
+            .cfg_word    (cfg_word),
+            .read_valid  (read_valid),
+            .read_addr_a (read_addr_a),
+            .read_addr_b (read_addr_b),
+            .restart     (restart),
+            .par_sel     (par_sel),
+            .result_we   (result_we),
+            .result_addr (result_addr),
+            .param       (lane_param),
+            .rb_addr_a   (rb_addr_a),
+            .rb_addr_b   (rb_addr_b),
+            .rb_data_a   (rb_data_a),
+            .rb_data_b   (rb_data_b),
+            .rb_we       (rb_we),
+            .rb_waddr    (rb_waddr),
+            .rb_wdata    (rb_wdata)
         );
 
         caq_regbank u_regbank (
-            .clk      (clk),
-            .scan_en  (scan_en),
-            .rd_addr_a(rb_addr_a),
-            .rd_addr_b(rb_addr_b),
-            .rd_data_a(rb_data_a),
-            .rd_data_b(rb_data_b),
-            .wr_en    (rb_we),
-            .wr_addr  (rb_waddr),
-            .wr_data  (rb_wdata),
-            .xw_en    (xw_en),
-            .xw_file  (xw_file),
-            .xw_entry (xw_entry),
-            .xw_data  (lane_xw_data),
-            .xr_en    (xr_en),
-            .xr_file  (xr_file),
-            .xr_entry (xr_entry),
-            .xr_data  (lane_xr_data)
+            .clk         (root_clk),
+            .scan_en     (scan_en),
+            .clock_demand(regbank_demand),
+            .rd_addr_a   (rb_addr_a),
+            .rd_addr_b   (rb_addr_b),
+            .rd_data_a   (rb_data_a),
+            .rd_data_b   (rb_data_b),
+            .wr_en       (rb_we),
+            .wr_addr     (rb_waddr),
+            .wr_data     (rb_wdata),
+            .xw_en       (xw_en),
+            .xw_file     (xw_file),
+            .xw_entry    (xw_entry),
+            .xw_data     (lane_xw_data),
+            .xr_en       (xr_en),
+            .xr_file     (xr_file),
+            .xr_entry    (xr_entry),
+            .xr_data     (lane_xr_data)
         );
     end
 
     // Transfer list and queue
     caq_sram_xfer u_xfer_list (
-        .clk       (clk),
-        .scan_en   (scan_en),
-        .list_we   (xfer_list_we),
-        .list_waddr(xfer_list_waddr),
-        .list_wdata(xfer_list_wdata),
-        .fetch_req (xfer_fetch_req),
-        .fetch_addr(xfer_fetch_addr),
-        .fetch_gnt (xfer_fetch_gnt),
-        .fetch_data(xfer_fetch_data)
+        .clk         (memory_root_clk),
+        .scan_en     (scan_en),
+        .clock_demand(xfer_list_demand),
+        .list_we     (xfer_list_we),
+        .list_waddr  (xfer_list_waddr),
+        .list_wdata  (xfer_list_wdata),
+        .fetch_req   (xfer_fetch_req),
+        .fetch_addr  (xfer_fetch_addr),
+        .fetch_gnt   (xfer_fetch_gnt),
+        .fetch_data  (xfer_fetch_data)
     );
 
     caq_xfer_queue #(
         .LOADS (LOADS),
         .STORES(STORES)
     ) u_xfer_queue (
-        .clk           (clk),
+        .clk           (control_root_clk),
         .rst_n         (xfer_rst_n),
         .scan_en       (scan_en),
+        .clock_demand  (xfer_demand),
         .xfer_start    (xfer_start),
         .xfer_base     (xfer_base),
         .busy          (xfer_busy),
@@ -387,29 +443,31 @@
         caq_channel #(
             .STORE(c >= LOADS)
         ) u_channel (
-            .clk        (clk),
-            .rst_n      (channel_rst_n),
-            .scan_en    (scan_en),
-            .start      (chan_start[c]),
-            .start_addr (start_addr),
-            .start_file (start_file),
-            .start_entry(start_entry),
-            .start_row  (start_row),
-            .start_last (start_last),
-            .req_valid  (chan_req_valid[c]),
-            .req_addr   (chan_req_addr[c]),
-            .req_file   (chan_req_file[c]),
-            .req_entry  (chan_req_entry[c]),
-            .gnt        (chan_gnt[c]),
-            .busy       (chan_busy[c])
+            .clk         (memory_root_clk),
+            .rst_n       (channel_rst_n),
+            .scan_en     (scan_en),
+            .clock_demand(chan_demand[c]),
+            .start       (chan_start[c]),
+            .start_addr  (start_addr),
+            .start_file  (start_file),
+            .start_entry (start_entry),
+            .start_row   (start_row),
+            .start_last  (start_last),
+            .req_valid   (chan_req_valid[c]),
+            .req_addr    (chan_req_addr[c]),
+            .req_file    (chan_req_file[c]),
+            .req_entry   (chan_req_entry[c]),
+            .gnt         (chan_gnt[c]),
+            .busy        (chan_busy[c])
         );
     end
 
     // Result reader
     caq_result_reader u_result_reader (
-        .clk         (clk),
+        .clk         (control_root_clk),
         .rst_n       (reader_rst_n),
         .scan_en     (scan_en),
+        .clock_demand(reader_demand),
         .chain_id    (own_id),
         .send_valid  (send_valid),
         .send_tag    (send_tag),
@@ -441,9 +499,10 @@
         .LOADS (LOADS),
         .STORES(STORES)
     ) u_xbar (
-        .clk              (clk),
+        .clk              (memory_root_clk),
         .rst_n            (xbar_rst_n),
         .scan_en          (scan_en),
+        .clock_demand     (xbar_demand),
         .chan_req_valid   (chan_req_valid),
         .chan_req_addr    (chan_req_addr),
         .chan_req_file    (chan_req_file),
@@ -474,43 +533,47 @@
 
     // Data banks
     caq_sram_bank u_bank0 (
-        .clk    (clk),
-        .scan_en(scan_en),
-        .ce     (bank_ce[0]),
-        .we     (bank_we[0]),
-        .row    (bank_row[0]),
-        .wdata  (bank_wdata[0]),
-        .rdata  (bank_rdata[0])
+        .clk         (memory_root_clk),
+        .scan_en     (scan_en),
+        .clock_demand(bank_demand[0]),
+        .ce          (bank_ce[0]),
+        .we          (bank_we[0]),
+        .row         (bank_row[0]),
+        .wdata       (bank_wdata[0]),
+        .rdata       (bank_rdata[0])
     );
 
     caq_sram_bank u_bank1 (
-        .clk    (clk),
-        .scan_en(scan_en),
-        .ce     (bank_ce[1]),
-        .we     (bank_we[1]),
-        .row    (bank_row[1]),
-        .wdata  (bank_wdata[1]),
-        .rdata  (bank_rdata[1])
+        .clk         (memory_root_clk),
+        .scan_en     (scan_en),
+        .clock_demand(bank_demand[1]),
+        .ce          (bank_ce[1]),
+        .we          (bank_we[1]),
+        .row         (bank_row[1]),
+        .wdata       (bank_wdata[1]),
+        .rdata       (bank_rdata[1])
     );
 
     caq_sram_bank u_bank2 (
-        .clk    (clk),
-        .scan_en(scan_en),
-        .ce     (bank_ce[2]),
-        .we     (bank_we[2]),
-        .row    (bank_row[2]),
-        .wdata  (bank_wdata[2]),
-        .rdata  (bank_rdata[2])
+        .clk         (memory_root_clk),
+        .scan_en     (scan_en),
+        .clock_demand(bank_demand[2]),
+        .ce          (bank_ce[2]),
+        .we          (bank_we[2]),
+        .row         (bank_row[2]),
+        .wdata       (bank_wdata[2]),
+        .rdata       (bank_rdata[2])
     );
 
     caq_sram_bank u_bank3 (
-        .clk    (clk),
-        .scan_en(scan_en),
-        .ce     (bank_ce[3]),
-        .we     (bank_we[3]),
-        .row    (bank_row[3]),
-        .wdata  (bank_wdata[3]),
-        .rdata  (bank_rdata[3])
+        .clk         (memory_root_clk),
+        .scan_en     (scan_en),
+        .clock_demand(bank_demand[3]),
+        .ce          (bank_ce[3]),
+        .we          (bank_we[3]),
+        .row         (bank_row[3]),
+        .wdata       (bank_wdata[3]),
+        .rdata       (bank_rdata[3])
     );
 
 endmodule
