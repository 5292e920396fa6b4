// Packet link unit
module caq_link (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_n_next,
    input  logic        scan_en,

    input  logic [63:0] w_data,
    input  logic        w_valid,
    input  logic        w_sop,
    output logic        w_ready,

    output logic [63:0] e_data,
    output logic        e_valid,
    output logic        e_sop,
    input  logic        e_ready,

    input  logic [3:0]  chain_id_in,
    output logic [3:0]  chain_id_out,
    output logic [3:0]  own_id,

    output logic        cfg_we,
    output logic [7:0]  cfg_index,
    output logic [63:0] cfg_data,

    output logic        mop_list_we,
    output logic [6:0]  mop_list_waddr,
    output logic [63:0] mop_list_wdata,

    output logic        xfer_list_we,
    output logic [7:0]  xfer_list_waddr,
    output logic [31:0] xfer_list_wdata,

    output logic        sw_valid,
    output logic [9:0]  sw_addr,
    output logic [63:0] sw_data,

    input  logic        rs_valid,
    input  logic        rs_sop,
    input  logic [63:0] rs_data,
    output logic        rs_ready,
    output logic        result_held,

    input  logic        mop_busy,
    input  logic        xfer_busy,
    input  logic        arrive_waiting,
    input  logic [15:0] credit,
    input  logic [7:0]  owner,
    input  logic [15:0] result_count
);

    localparam logic [3:0] TYPE_SAMPLE = 4'd0;
    localparam logic [3:0] TYPE_CONFIG = 4'd1;
    localparam logic [3:0] TYPE_MOP_LIST = 4'd2;
    localparam logic [3:0] TYPE_XFER_LIST = 4'd3;
    localparam logic [3:0] TYPE_RESULT = 4'd4;
    localparam logic [3:0] TYPE_STATUS_REQUEST = 4'd5;
    localparam logic [3:0] TYPE_STATUS_REPLY = 4'd6;

    localparam logic [2:0] KIND_FORWARD = 3'd0;
    localparam logic [2:0] KIND_SAMPLE = 3'd1;
    localparam logic [2:0] KIND_CONFIG = 3'd2;
    localparam logic [2:0] KIND_MOP_LIST = 3'd3;
    localparam logic [2:0] KIND_XFER_LIST = 3'd4;
    localparam logic [2:0] KIND_DROP = 3'd5;

    localparam logic [1:0] SEND_IDLE = 2'd0;
    localparam logic [1:0] SEND_RESULT = 2'd1;
    localparam logic [1:0] SEND_STATUS = 2'd2;

    // Decide whether a header stops here, where results and status replies never do
    function automatic logic addressed_here(input logic [7:0] route, input logic [3:0] id);
        addressed_here = (route[7:4] == id) && (route[3:0] != TYPE_RESULT) && (route[3:0] != TYPE_STATUS_REPLY);
    endfunction

    logic        core_clk;
    logic        core_enable;

    logic [1:0][63:0] in_data;
    logic [1:0]  in_sop;
    logic [1:0]  in_valid;
    logic [1:0]  in_valid_next;
    logic        in_read;
    logic        in_write;
    logic        in_accept;

    logic [63:0] head_data;
    logic        head_sop;
    logic        head_valid;
    logic        head_here;
    logic        head_forward;
    logic        head_payload;
    logic        head_taken;
    logic        status_request;
    logic        status_stall;
    logic [2:0]  head_kind;

    logic        packet_open;
    logic [2:0]  packet_kind;
    logic [15:0] packet_remaining;
    logic [9:0]  packet_addr;
    logic        packet_beyond;

    logic        consume_word;
    logic [63:0] write_data;
    logic [9:0]  write_addr;

    logic [63:0] middle_data;
    logic        middle_sop;
    logic        middle_valid;
    logic        middle_push;
    logic        middle_pop;

    logic [1:0][63:0] local_data;
    logic [1:0]  local_sop;
    logic [1:0]  local_valid;
    logic        local_read;
    logic        local_write;
    logic [63:0] local_head_data;
    logic        local_head_sop;
    logic        local_head_valid;
    logic        local_push;
    logic        local_pop;
    logic        result_pop;

    logic [1:0]  send_state;
    logic [15:0] send_remaining;
    logic [1:0]  status_pending;
    logic        status_done;
    logic [15:0] sample_count;

    logic [63:0] status_header;
    logic [63:0] status_word;
    logic        second_forward_header;
    logic        west_forward_header;
    logic        forward_pending;
    logic        start_allowed;

    logic [63:0] merge_data;
    logic        merge_sop;
    logic        merge_push;
    logic        merge_start;

    logic [63:0] spare_data;
    logic        spare_sop;
    logic        spare_valid;
    logic [63:0] taken_data;
    logic        taken_sop;
    logic [63:0] held_data;
    logic        held_sop;
    logic        spare_result;
    logic        e_result;
    logic        taken_result;
    logic        held_result;

    // Chain ID registers
    always_ff @(posedge clk) begin
        own_id <= chain_id_in;
        chain_id_out <= chain_id_in + 4'd1;
    end

    // West input stage, two entries written and read by pointer
    always_ff @(posedge clk) begin
        if (w_ready) begin
            in_data[in_write] <= w_data;
            in_sop[in_write] <= w_sop;
        end
    end

    // Count the words held after this edge
    assign in_accept = w_ready && w_valid;

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            in_valid_next[i] = rst_n && ((in_accept && (in_write == 1'(i))) || (in_valid[i] && !(head_taken && (in_read == 1'(i)))));
        end
    end

    // Ready is low in every cycle of the link's reset, so it follows the next reset stage
    always_ff @(posedge clk) begin
        in_valid <= in_valid_next;
        w_ready <= rst_n_next && !(in_valid_next[0] && in_valid_next[1]);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_read <= 1'b0;
            in_write <= 1'b0;
        end else begin
            if (in_accept) begin
                in_write <= !in_write;
            end
            if (head_taken) begin
                in_read <= !in_read;
            end
        end
    end

    // Select the oldest word
    assign head_data = in_data[in_read];
    assign head_sop = in_sop[in_read];
    assign head_valid = in_valid[in_read];

    // Classify the head word
    assign head_here = addressed_here(head_data[63:56], own_id);
    assign head_payload = !head_sop && packet_open;
    assign head_forward = head_sop ? !head_here : (packet_open && (packet_kind == KIND_FORWARD));
    assign status_request = head_sop && head_here && (head_data[59:56] == TYPE_STATUS_REQUEST);
    assign status_stall = status_request && (status_pending == 2'd3);

    always_comb begin
        case (head_data[59:56])
            TYPE_SAMPLE: head_kind = KIND_SAMPLE;
            TYPE_CONFIG: head_kind = KIND_CONFIG;
            TYPE_MOP_LIST: head_kind = KIND_MOP_LIST;
            TYPE_XFER_LIST: head_kind = KIND_XFER_LIST;
            default: head_kind = KIND_DROP;
        endcase
    end

    // Take the head when its destination has room
    assign middle_pop = middle_valid && (send_state == SEND_IDLE) && !spare_valid;
    assign middle_push = head_valid && head_forward && (!middle_valid || middle_pop);
    assign head_taken = head_valid && (head_forward ? (!middle_valid || middle_pop) : !status_stall);
    assign consume_word = head_taken && head_payload && !head_forward;

    // Gate the router, middle stage, writers and local senders
    assign core_enable = head_valid || middle_valid || sw_valid || cfg_we || mop_list_we || xfer_list_we || rs_valid || (local_valid != 2'b00) || (send_state != SEND_IDLE) || (status_pending != 2'd0) || !rst_n;

    caq_clock_gate u_core_gate (
        .clk        (clk),
        .enable     (core_enable),
        .test_enable(scan_en),
        .gated_clk  (core_clk)
    );

    // Track the open packet
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            packet_open <= 1'b0;
        end else if (head_taken && head_sop) begin
            packet_open <= (head_data[47:32] != 16'd0);
        end else if (head_taken && head_payload) begin
            packet_open <= (packet_remaining != 16'd1);
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            packet_kind <= KIND_DROP;
        end else if (head_taken && head_sop) begin
            packet_kind <= head_here ? head_kind : KIND_FORWARD;
        end
    end

    always_ff @(posedge core_clk) begin
        if (head_taken && head_sop) begin
            packet_remaining <= head_data[47:32];
            packet_addr <= head_data[9:0];
            packet_beyond <= 1'b0;
        end else if (head_taken && head_payload) begin
            packet_remaining <= packet_remaining - 16'd1;
            packet_addr <= packet_addr + 10'd1;
            packet_beyond <= packet_beyond || (packet_addr[7:0] == 8'hff);
        end
    end

    // Register consumed payload words
    always_ff @(posedge core_clk) begin
        if (head_valid && head_payload) begin
            write_data <= head_data;
            write_addr <= packet_addr;
        end
    end

    // Register indices past 0xFF are ignored rather than wrapped
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            sw_valid <= 1'b0;
            cfg_we <= 1'b0;
            mop_list_we <= 1'b0;
            xfer_list_we <= 1'b0;
        end else begin
            sw_valid <= consume_word && (packet_kind == KIND_SAMPLE);
            cfg_we <= consume_word && (packet_kind == KIND_CONFIG) && !packet_beyond;
            mop_list_we <= consume_word && (packet_kind == KIND_MOP_LIST);
            xfer_list_we <= consume_word && (packet_kind == KIND_XFER_LIST);
        end
    end

    assign sw_addr = write_addr;
    assign sw_data = write_data;
    assign cfg_index = write_addr[7:0];
    assign cfg_data = write_data;
    assign mop_list_waddr = write_addr[6:0];
    assign mop_list_wdata = write_data;
    assign xfer_list_waddr = write_addr[7:0];
    assign xfer_list_wdata = write_data[31:0];

    // Count sample writes
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            sample_count <= 16'd0;
        end else if (sw_valid) begin
            sample_count <= sample_count + 16'd1;
        end
    end

    // Middle stage
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            middle_valid <= 1'b0;
        end else if (middle_push) begin
            middle_valid <= 1'b1;
        end else if (middle_pop) begin
            middle_valid <= 1'b0;
        end
    end

    // Load the data whenever the stage is free, so that the head decision only sets the valid flag
    always_ff @(posedge core_clk) begin
        if (!middle_valid || middle_pop) begin
            middle_data <= head_data;
            middle_sop <= head_sop;
        end
    end

    // Local result buffer, popped by pointer so that the merge decision moves no data
    assign rs_ready = !(local_valid[0] && local_valid[1]);
    assign local_push = rs_valid && rs_ready;
    assign local_head_data = local_data[local_read];
    assign local_head_sop = local_sop[local_read];
    assign local_head_valid = local_valid[local_read];

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            local_valid <= 2'b00;
            local_read <= 1'b0;
            local_write <= 1'b0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                local_valid[i] <= (local_push && (local_write == 1'(i))) || (local_valid[i] && !(local_pop && (local_read == 1'(i))));
            end
            if (local_push) begin
                local_write <= !local_write;
            end
            if (local_pop) begin
                local_read <= !local_read;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (local_push) begin
            local_data[local_write] <= rs_data;
            local_sop[local_write] <= rs_sop;
        end
    end

    // Build the status reply
    assign status_header = {own_id, TYPE_STATUS_REPLY, 8'd0, 16'd1, 32'd0};
    assign status_word = {credit, sample_count, result_count, owner, 5'd0, arrive_waiting, xfer_busy, mop_busy};

    // Find forwarded words that a local packet would delay
    assign second_forward_header = in_valid[!in_read] && in_sop[!in_read] && !addressed_here(in_data[!in_read][63:56], own_id);
    assign west_forward_header = w_valid && w_sop && !addressed_here(w_data[63:56], own_id);

    // A stalled status request ignores the words behind it, so its own reply can still leave
    assign forward_pending = (packet_open && (packet_kind == KIND_FORWARD) && !(head_valid && head_sop)) || (head_valid && head_forward) || (!status_stall && (second_forward_header || west_forward_header));
    assign start_allowed = !middle_valid && !forward_pending;

    // Select the merge source
    always_comb begin
        merge_data = local_head_data;
        merge_sop = local_head_sop;
        merge_push = 1'b0;
        merge_start = 1'b0;
        local_pop = 1'b0;
        case (send_state)
            SEND_STATUS: begin
                merge_data = status_word;
                merge_sop = 1'b0;
                merge_push = !spare_valid;
            end
            SEND_RESULT: begin
                merge_push = !spare_valid && local_head_valid;
                local_pop = merge_push;
            end
            default: begin
                if (middle_valid) begin
                    merge_data = middle_data;
                    merge_sop = middle_sop;
                    merge_push = !spare_valid;
                end else if (status_pending != 2'd0) begin
                    merge_data = status_header;
                    merge_sop = 1'b1;
                    merge_push = !spare_valid && start_allowed;
                    merge_start = merge_push;
                end else begin
                    merge_push = !spare_valid && local_head_valid && start_allowed;
                    merge_start = merge_push;
                    local_pop = merge_push;
                end
            end
        endcase
    end

    assign status_done = merge_push && (send_state == SEND_STATUS);
    assign result_pop = (send_state == SEND_RESULT) && !spare_valid && local_head_valid;

    // Step the local packet sender
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            send_state <= SEND_IDLE;
        end else if (merge_start && (status_pending != 2'd0)) begin
            send_state <= SEND_STATUS;
        end else if (merge_start) begin
            send_state <= (local_head_data[47:32] != 16'd0) ? SEND_RESULT : SEND_IDLE;
        end else if (status_done) begin
            send_state <= SEND_IDLE;
        end else if (result_pop && (send_remaining == 16'd1)) begin
            send_state <= SEND_IDLE;
        end
    end

    // Load the length while idle, so that the start decision reaches no counter flop
    always_ff @(posedge core_clk) begin
        if (send_state == SEND_IDLE) begin
            send_remaining <= local_head_data[47:32];
        end else if (result_pop) begin
            send_remaining <= send_remaining - 16'd1;
        end
    end

    // Count status replies owed
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            status_pending <= 2'd0;
        end else if (head_taken && status_request && !status_done) begin
            status_pending <= status_pending + 2'd1;
        end else if (status_done && !(head_taken && status_request)) begin
            status_pending <= status_pending - 2'd1;
        end
    end

    // Stage the word behind a held output
    assign taken_data = spare_valid ? spare_data : merge_data;
    assign taken_sop = spare_valid ? spare_sop : merge_sop;
    assign held_data = e_valid ? e_data : taken_data;
    assign held_sop = e_valid ? e_sop : taken_sop;

    always_ff @(posedge clk) begin
        if (!spare_valid) begin
            spare_data <= merge_data;
            spare_sop <= merge_sop;
        end
    end

    // Only the output flops and the spare flag see e_ready, as a hold select, which keeps the port path short
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            e_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (e_ready) begin
            e_valid <= spare_valid || merge_push;
            spare_valid <= 1'b0;
        end else begin
            e_valid <= e_valid || merge_push;
            spare_valid <= spare_valid || (e_valid && merge_push);
        end
    end

    always_ff @(posedge clk) begin
        if (e_ready) begin
            e_data <= taken_data;
        end else begin
            e_data <= held_data;
        end
    end

    // Keep e_sop low with e_valid, so that no control output is unknown after reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            e_sop <= 1'b0;
        end else if (e_ready) begin
            e_sop <= (spare_valid || merge_push) && taken_sop;
        end else begin
            e_sop <= (e_valid || merge_push) && held_sop;
        end
    end

    // Mark the result words of the output stage, which the merge takes only from the local result buffer
    assign taken_result = spare_valid ? spare_result : local_pop;
    assign held_result = e_valid ? e_result : taken_result;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spare_result <= 1'b0;
            e_result <= 1'b0;
        end else begin
            if (!spare_valid) begin
                spare_result <= local_pop;
            end
            if (e_ready) begin
                e_result <= (spare_valid || merge_push) && taken_result;
            end else begin
                e_result <= (e_valid || merge_push) && held_result;
            end
        end
    end

    // A result word is held here from the local result buffer until the east edge takes it
    assign result_held = (local_valid != 2'b00) || (send_state == SEND_RESULT) || (spare_valid && spare_result) || (e_valid && e_result);

endmodule
