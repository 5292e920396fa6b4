// Transfer channel
module caq_channel #(
    parameter bit STORE = 1'b0
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    // dispatch from the transfer queue
    input  logic       start,
    input  logic [9:0] start_addr,
    input  logic [1:0] start_file,
    input  logic [2:0] start_entry,
    input  logic       start_row,
    input  logic [2:0] start_last,

    // bank request to the crossbar
    output logic       req_valid,
    output logic [9:0] req_addr,
    output logic [1:0] req_file,
    output logic [2:0] req_entry,
    input  logic       gnt,

    output logic       busy
);

    // A load word reaches the register bank three cycles after its grant, a store word the bank SRAM one cycle after
    localparam int TAIL = STORE ? 1 : 3;

    logic            gated_clk;
    logic            row_step;
    logic [2:0]      words_left;
    logic [TAIL-1:0] tail;

    assign busy = req_valid | (|tail);

    caq_clock_gate u_gate (
        .clk        (clk),
        .enable     (start | busy | !rst_n),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    // Track the request and the words in flight
    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
            tail <= '0;
        end else begin
            tail <= TAIL'({tail, gnt});
            if (start) begin
                req_valid <= 1'b1;
            end else if (gnt && words_left == 3'd0) begin
                req_valid <= 1'b0;
            end
        end
    end

    // Step one word for every grant
    always_ff @(posedge gated_clk) begin
        if (start) begin
            req_addr <= start_addr;
            req_file <= start_file;
            req_entry <= start_entry;
            row_step <= start_row;
            words_left <= start_last;
        end else if (gnt) begin
            req_addr <= req_addr + 10'd1;
            words_left <= words_left - 3'd1;
            if (row_step) begin
                req_file <= req_file + 2'd1;
            end else begin
                req_entry <= req_entry + 3'd1;
            end
        end
    end

endmodule
