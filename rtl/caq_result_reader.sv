// Result packet reader
module caq_result_reader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  chain_id,

    // send from the transfer queue
    input  logic        send_valid,
    input  logic [15:0] send_tag,
    input  logic [9:0]  send_addr,
    input  logic [8:0]  send_last,
    output logic        send_ready,
    output logic        reading,
    output logic        busy,

    // bank request to the crossbar
    output logic        req_valid,
    output logic [9:0]  req_addr,
    input  logic        gnt,
    input  logic        word_valid,
    input  logic [63:0] word_data,

    // result stream to the link
    output logic        rs_valid,
    output logic        rs_sop,
    output logic [63:0] rs_data,
    input  logic        rs_ready
);

    // Five entries cover the five cycles from a request to the link taking its word, so a long packet streams at a word a cycle
    localparam int DEPTH = 5;

    logic              gated_clk;
    logic [8:0]        words_left;
    logic [2:0]        in_flight;
    logic [2:0]        reserved;
    logic [2:0]        count;
    logic [2:0]        write_pointer;
    logic [2:0]        read_pointer;
    logic              header_queued;
    logic              complete;
    logic              push_header;
    logic              push_word;
    logic              pop;
    logic [2:0]        write_next;
    logic [2:0]        read_next;
    logic [63:0]       header;
    logic [9:0]        length;
    logic [DEPTH-1:0]  fifo_sop;
    logic [63:0]       fifo_data [DEPTH];
    logic              head_sop;
    logic [63:0]       head_data;

    assign busy = reading | (|in_flight) | (count != 3'd0);

    caq_clock_gate u_gate (
        .clk        (clk),
        .enable     (send_valid | busy | !rst_n),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    // Accept a send once the last packet's words have all arrived and its header has left
    assign send_ready = !reading & !(|in_flight) & !header_queued & (reserved != 3'(DEPTH));
    assign push_header = send_valid & send_ready;
    assign push_word = word_valid;

    // Request a word only when its FIFO entry is reserved
    assign req_valid = reading & (reserved != 3'(DEPTH));

    // Build the header
    assign length = {1'b0, send_last} + 10'd1;
    assign header = {chain_id, 4'd4, 8'd0, 6'd0, length, send_tag, 6'd0, send_addr};

    // Hold a header back until its packet is complete or the FIFO is full, so that a short packet leaves without gaps
    assign complete = !reading & !(|in_flight);
    assign rs_valid = (count != 3'd0) & (!head_sop | complete | (count == 3'(DEPTH)));
    assign rs_sop = head_sop;
    assign rs_data = head_data;

    // Select the head word
    always_comb begin
        head_sop = 1'b0;
        head_data = '0;
        for (int k = 0; k < DEPTH; k++) begin
            if (read_pointer == 3'(k)) begin
                head_sop = fifo_sop[k];
                head_data = fifo_data[k];
            end
        end
    end
    assign pop = rs_valid & rs_ready;

    // Wrap the FIFO pointers
    assign write_next = (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
    assign read_next = (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;

    // Track the send, the reservations and the FIFO
    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
            in_flight <= '0;
            reserved <= '0;
            count <= '0;
            write_pointer <= '0;
            read_pointer <= '0;
            header_queued <= 1'b0;
            fifo_sop <= '0;
        end else begin
            // A granted word reaches the FIFO three cycles after its grant
            in_flight <= {in_flight[1:0], gnt};
            reserved <= reserved + 3'(push_header) + 3'(gnt) - 3'(pop);
            count <= count + 3'(push_header | push_word) - 3'(pop);
            if (push_header | push_word) begin
                fifo_sop[write_pointer] <= push_header;
                write_pointer <= write_next;
            end
            if (pop) begin
                read_pointer <= read_next;
            end
            if (push_header) begin
                header_queued <= 1'b1;
            end else if (pop && rs_sop) begin
                header_queued <= 1'b0;
            end
            if (push_header) begin
                reading <= 1'b1;
            end else if (gnt && words_left == 9'd0) begin
                reading <= 1'b0;
            end
        end
    end

    // Step the bank address
    always_ff @(posedge gated_clk) begin
        if (push_header) begin
            req_addr <= send_addr;
            words_left <= send_last;
        end else if (gnt) begin
            req_addr <= req_addr + 10'd1;
            words_left <= words_left - 9'd1;
        end
    end

    // Write the FIFO data
    always_ff @(posedge gated_clk) begin
        if (push_header | push_word) begin
            fifo_data[write_pointer] <= push_header ? header : word_data;
        end
    end

endmodule
