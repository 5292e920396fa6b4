// Transfer queue
module caq_xfer_queue #(
    parameter int LOADS  = 8,
    parameter int STORES = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    // control and status
    input  logic                     xfer_start,
    input  logic [7:0]               xfer_base,
    output logic                     busy,

    // sample credit
    input  logic                     sample_written,
    input  logic                     credit_clear,
    output logic [15:0]              credit,
    output logic                     arrive_waiting,

    // transfer list fetch
    output logic                     fetch_req,
    output logic [7:0]               fetch_addr,
    input  logic                     fetch_gnt,
    input  logic [31:0]              fetch_data,

    // file handshake
    input  logic [7:0]               owner,
    output logic                     swap_valid,
    output logic [7:0]               swap_mask,

    // channel dispatch, loads first
    output logic [LOADS+STORES-1:0]  chan_start,
    output logic [9:0]               start_addr,
    output logic [1:0]               start_file,
    output logic [2:0]               start_entry,
    output logic                     start_row,
    output logic [2:0]               start_last,
    input  logic [LOADS+STORES-1:0]  chan_req_valid,
    input  logic [LOADS+STORES-1:0]  chan_busy,

    // result send
    output logic                     send_valid,
    output logic [15:0]              send_tag,
    output logic [9:0]               send_addr,
    output logic [8:0]               send_last,
    input  logic                     send_ready,
    input  logic                     send_reading,
    input  logic                     send_busy,
    input  logic                     result_held
);

    localparam int CHANNELS = LOADS + STORES;
    localparam int DEPTH    = 4;

    localparam logic [3:0] OP_END   = 4'd0;
    localparam logic [3:0] OP_LOAD  = 4'd1;
    localparam logic [3:0] OP_STORE = 4'd2;
    localparam logic [3:0] OP_SWAP  = 4'd3;
    localparam logic [3:0] OP_SEND  = 4'd4;
    localparam logic [3:0] OP_WAIT  = 4'd5;
    localparam logic [3:0] OP_ARRIVE = 4'd6;

    logic              gated_clk;
    logic              accept_start;

    // prefetch buffer
    logic [31:0]       buffer [DEPTH];
    logic [1:0]        read_pointer;
    logic [1:0]        write_pointer;
    logic [2:0]        count;
    logic              fetch_pending;
    logic              capture;
    logic [31:0]       head;
    logic [19:0]       head_next;
    logic [3:0]        head_op;
    logic              head_double;
    logic              head_ready;
    logic              take;

    // current descriptor
    logic              current_valid;
    logic [3:0]        current_op;
    logic [15:0]       first_low;
    logic [19:0]       second_low;
    logic [1:0]        shape;
    logic              pair;
    logic [1:0]        ring_first;
    logic [1:0]        ring_last;
    logic [9:0]        stride;
    logic [7:0]        mask;

    // repetition state
    logic [7:0]        repeats_left;
    logic [9:0]        repeat_addr;
    logic [1:0]        repeat_file;
    logic              repeat_half;
    logic [2:0]        repeat_entry;
    logic [1:0]        next_file;
    logic [7:0]        touch;

    // channel choice
    logic [LOADS-1:0]  load_free;
    logic [STORES-1:0] store_free;
    logic [LOADS-1:0]  load_pick;
    logic [STORES-1:0] store_pick;
    logic              channel_free;

    // conditions
    logic              is_transfer;
    logic              owned;
    logic              transfers_done;
    logic              stores_done;
    logic              dispatch;
    logic              finish;
    logic              stop;

    // sample credit
    logic              credit_clk;
    logic              credit_enough;
    logic              arrive_taken;
    logic [15:0]       credit_left;

    assign accept_start = xfer_start & !busy;

    caq_clock_gate u_gate (
        .clk        (clk),
        .enable     (busy | xfer_start | !rst_n),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    // Keep the prefetch buffer full
    assign fetch_req = busy & ((count + 3'(fetch_pending)) < 3'(DEPTH));
    assign capture = fetch_pending & busy;

    // Look at the next descriptor
    assign head = buffer[read_pointer];
    assign head_next = buffer[read_pointer + 2'd1][19:0];
    assign head_op = head[31:28];
    assign head_double = (head_op == OP_LOAD) | (head_op == OP_STORE) | (head_op == OP_SEND);
    assign head_ready = head_double ? (count >= 3'd2) : (count != 3'd0);

    // Decode the current descriptor
    assign ring_first = first_low[10:9];
    assign ring_last = first_low[10:9] + first_low[8:7];
    assign stride = second_low[19:10];
    assign mask = first_low[7:0];

    assign send_tag = first_low;
    assign send_addr = second_low[9:0];
    assign send_last = second_low[18:10];
    assign swap_mask = mask;

    // Find the half files that this repetition touches
    always_comb begin
        case (shape)
            2'd0: touch = 8'b0000_0011 << {repeat_file, 1'b0};
            2'd1: touch = 8'b0000_0001 << {repeat_file, repeat_half};
            2'd2: touch = repeat_entry[2] ? 8'b1010_1010 : 8'b0101_0101;
            default: touch = 8'b0000_0101 << {pair, 1'b0, repeat_entry[2]};
        endcase
    end

    // Describe this repetition to the channel
    always_comb begin
        start_addr = repeat_addr;
        case (shape)
            2'd0: begin
                start_file = repeat_file;
                start_entry = 3'd0;
                start_row = 1'b0;
                start_last = 3'd7;
            end
            2'd1: begin
                start_file = repeat_file;
                start_entry = {repeat_half, 2'b00};
                start_row = 1'b0;
                start_last = 3'd3;
            end
            2'd2: begin
                start_file = 2'd0;
                start_entry = repeat_entry;
                start_row = 1'b1;
                start_last = 3'd3;
            end
            default: begin
                start_file = {pair, 1'b0};
                start_entry = repeat_entry;
                start_row = 1'b1;
                start_last = 3'd1;
            end
        endcase
    end

    // Pick the lowest free channel of each kind
    assign load_free = ~chan_req_valid[LOADS-1:0];
    assign store_free = ~chan_req_valid[CHANNELS-1:LOADS];
    assign load_pick = load_free & (~load_free + LOADS'(1));
    assign store_pick = store_free & (~store_free + STORES'(1));

    // Check the wait conditions
    assign is_transfer = (current_op == OP_LOAD) | (current_op == OP_STORE);
    assign channel_free = (current_op == OP_LOAD) ? (|load_free) : (|store_free);
    assign owned = ((is_transfer ? touch : mask) & owner) == 8'd0;
    assign transfers_done = !(|chan_busy);
    assign stores_done = !(|chan_busy[CHANNELS-1:LOADS]);

    // A later transfer waits while a send still has bank words to read, so that no store overtakes it
    assign dispatch = current_valid & is_transfer & owned & channel_free & !send_reading;

    // A swap also waits for earlier stores, which read the register bank over several cycles
    assign swap_valid = current_valid & (current_op == OP_SWAP) & owned & transfers_done;
    assign send_valid = current_valid & (current_op == OP_SEND) & stores_done & send_ready;
    // A send has completed when its last word has left on the east edge, so END also waits for the link's result words
    assign stop = current_valid & (current_op == OP_END) & transfers_done & !send_busy & !result_held;
    assign credit_enough = credit >= first_low;
    assign arrive_taken = current_valid & (current_op == OP_ARRIVE) & credit_enough;
    assign arrive_waiting = current_valid & (current_op == OP_ARRIVE) & !credit_enough;

    // Start the chosen channel
    always_comb begin
        chan_start = '0;
        if (dispatch) begin
            if (current_op == OP_LOAD) begin
                chan_start[LOADS-1:0] = load_pick;
            end else begin
                chan_start[CHANNELS-1:LOADS] = store_pick;
            end
        end
    end

    // Finish the current descriptor
    always_comb begin
        case (current_op)
            OP_END: finish = 1'b0;
            OP_LOAD, OP_STORE: finish = dispatch & (repeats_left == 8'd0);
            OP_SWAP: finish = swap_valid;
            OP_SEND: finish = send_valid;
            OP_WAIT: finish = owned & transfers_done;
            OP_ARRIVE: finish = credit_enough | credit_clear;
            default: finish = 1'b1;
        endcase
    end

    // Take the next descriptor when the current one finishes
    assign take = busy & (!current_valid | finish) & head_ready;

    // Run the queue and the prefetch buffer
    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            current_valid <= 1'b0;
            current_op <= OP_END;
            fetch_pending <= 1'b0;
            count <= '0;
            read_pointer <= '0;
            write_pointer <= '0;
        end else begin
            fetch_pending <= fetch_gnt;
            if (capture) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (take) begin
                read_pointer <= read_pointer + (head_double ? 2'd2 : 2'd1);
                current_op <= head_op;
            end
            if (accept_start) begin
                busy <= 1'b1;
                current_valid <= 1'b0;
                count <= '0;
                read_pointer <= '0;
                write_pointer <= '0;
            end else if (stop) begin
                busy <= 1'b0;
                current_valid <= 1'b0;
            end else begin
                if (take) begin
                    current_valid <= 1'b1;
                end else if (finish) begin
                    current_valid <= 1'b0;
                end
                count <= count + 3'(capture) - (take ? (head_double ? 3'd2 : 3'd1) : 3'd0);
            end
        end
    end

    // Count sample words that no ARRIVE has taken yet, saturating
    // The credit runs while the queue is idle too, so that samples sent ahead of a start are not lost.
    caq_clock_gate u_credit_gate (
        .clk        (clk),
        .enable     (sample_written | arrive_taken | credit_clear | !rst_n),
        .test_enable(scan_en),
        .gated_clk  (credit_clk)
    );

    assign credit_left = arrive_taken ? credit - first_low : credit;

    always_ff @(posedge credit_clk) begin
        if (!rst_n || credit_clear) begin
            credit <= 16'd0;
        end else if (sample_written && (credit_left != 16'hffff)) begin
            credit <= credit_left + 16'd1;
        end else begin
            credit <= credit_left;
        end
    end

    // Fetch the list in order
    always_ff @(posedge gated_clk) begin
        if (accept_start) begin
            fetch_addr <= xfer_base;
        end else if (fetch_gnt) begin
            fetch_addr <= fetch_addr + 8'd1;
        end
        if (capture) begin
            buffer[write_pointer] <= fetch_data;
        end
    end

    // Load a descriptor or step its repetitions
    assign next_file = (repeat_file == ring_last) ? ring_first : repeat_file + 2'd1;

    always_ff @(posedge gated_clk) begin
        if (take) begin
            shape <= head[27:26];
            pair <= head[19];
            first_low <= head[15:0];
            second_low <= head_next;
            repeats_left <= head[18:11];
            repeat_file <= head[25:24];
            repeat_half <= head[23];
            repeat_entry <= head[22:20];
            repeat_addr <= head_next[9:0];
        end else if (dispatch) begin
            repeats_left <= repeats_left - 8'd1;
            repeat_addr <= repeat_addr + stride;
            case (shape)
                2'd0: repeat_file <= next_file;
                2'd1: begin
                    repeat_half <= !repeat_half;
                    if (repeat_half) begin
                        repeat_file <= next_file;
                    end
                end
                default: repeat_entry <= repeat_entry + 3'd1;
            endcase
        end
    end

endmodule
