// caqueta_dsp top level
module caqueta_dsp #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,

    input  logic [63:0] w_data,
    input  logic        w_valid,
    input  logic        w_sop,
    output logic        w_ready,
    input  logic [3:0]  chain_id_in,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL

    output logic [63:0] e_data,
    output logic        e_valid,
    output logic        e_sop,
    input  logic        e_ready,
    output logic [3:0]  chain_id_out,
    output logic [7:0]  scan_out
);

    localparam int LOADS = 8;
    localparam int STORES = 4;
    localparam int CHANNELS = LOADS + STORES;

    // Reset pipeline
    logic reset_source;
    logic reset_stage;
    logic link_rst_n;
    logic csr_rst_n;
    logic mop_rst_n;
    logic xfer_rst_n;
    logic xbar_rst_n;
    logic reader_rst_n;
    logic channel_rst_n;
    logic [LANES-1:0] lane_rst_n;

    // Link and control registers
    logic [3:0]        own_id;
    logic              cfg_we;
    logic [7:0]        cfg_index;
    logic [63:0]       cfg_data;
    logic              mop_list_we;
    logic [6:0]        mop_list_waddr;
    logic [63:0]       mop_list_wdata;
    logic              xfer_list_we;
    logic [7:0]        xfer_list_waddr;
    logic [31:0]       xfer_list_wdata;
    logic              sw_valid;
    logic [9:0]        sw_addr;
    logic [63:0]       sw_data;
    logic              rs_valid;
    logic              rs_sop;
    logic [63:0]       rs_data;
    logic              rs_ready;
    logic              mop_start;
    logic [6:0]        mop_base;
    logic              xfer_start;
    logic              credit_clear;
    logic [15:0]       credit;
    logic              arrive_waiting;
    logic [7:0]        xfer_base;
    logic [7:0][63:0]  param;

    // Macro-operation queue
    logic              mop_fetch_req;
    logic [6:0]        mop_fetch_addr;
    logic              mop_fetch_gnt;
    logic [63:0]       mop_fetch_data;
    logic [7:0]        owner;
    logic              mop_busy;
    logic [15:0]       result_count;
    logic              lane_active;
    logic              cfg_load;
    logic [45:0]       cfg_word;
    logic              read_valid;
    logic [4:0]        read_addr_a;
    logic [4:0]        read_addr_b;
    logic              restart;
    logic [2:0]        par_sel;
    logic              result_we;
    logic [4:0]        result_addr;

    // Transfer queue and channels
    logic              xfer_fetch_req;
    logic [7:0]        xfer_fetch_addr;
    logic              xfer_fetch_gnt;
    logic [31:0]       xfer_fetch_data;
    logic              xfer_busy;
    logic              swap_valid;
    logic [7:0]        swap_mask;
    logic [CHANNELS-1:0]       chan_start;
    logic [9:0]                start_addr;
    logic [1:0]                start_file;
    logic [2:0]                start_entry;
    logic                      start_row;
    logic [2:0]                start_last;
    logic [CHANNELS-1:0]       chan_req_valid;
    logic [CHANNELS-1:0][9:0]  chan_req_addr;
    logic [CHANNELS-1:0][1:0]  chan_req_file;
    logic [CHANNELS-1:0][2:0]  chan_req_entry;
    logic [CHANNELS-1:0]       chan_gnt;
    logic [CHANNELS-1:0]       chan_busy;

    // Result reader
    logic              send_valid;
    logic [15:0]       send_tag;
    logic [9:0]        send_addr;
    logic [8:0]        send_last;
    logic              send_ready;
    logic              send_reading;
    logic              send_busy;
    logic              result_held;
    logic              reader_req_valid;
    logic [9:0]        reader_req_addr;
    logic              reader_gnt;
    logic              reader_word_valid;
    logic [63:0]       reader_word_data;

    // Banks and register bank transfer paths
    logic [3:0]        bank_ce;
    logic [3:0]        bank_we;
    logic [3:0][7:0]   bank_row;
    logic [3:0][63:0]  bank_wdata;
    logic [3:0][63:0]  bank_rdata;
    logic [3:0]        xw_en;
    logic [3:0][1:0]   xw_file;
    logic [3:0][2:0]   xw_entry;
    logic [3:0][63:0]  xw_data;
    logic [3:0]        xr_en;
    logic [3:0][1:0]   xr_file;
    logic [3:0][2:0]   xr_entry;
    logic [3:0][63:0]  xr_data;

    // Tie the scan outputs until the chains are stitched
    assign scan_out = 8'd0;

    // Synchronize the reset, bypassed while the tester owns it
    caq_reset_sync u_reset_sync (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .reset_source(reset_source)
    );

    // Give every unit its copy in the same stage as the link, so none leaves reset after it
    always_ff @(posedge clk) begin
        reset_stage <= reset_source;
    end

    always_ff @(posedge clk) begin
        link_rst_n <= reset_stage;
        csr_rst_n <= reset_stage;
        mop_rst_n <= reset_stage;
        xfer_rst_n <= reset_stage;
        xbar_rst_n <= reset_stage;
        reader_rst_n <= reset_stage;
        channel_rst_n <= reset_stage;
        lane_rst_n <= {LANES{reset_stage}};
    end

    // Link unit
    caq_link u_link (
        .clk            (clk),
        .rst_n          (link_rst_n),
        .rst_n_next     (reset_stage),
        .scan_en        (scan_en),
        .w_data         (w_data),
        .w_valid        (w_valid),
        .w_sop          (w_sop),
        .w_ready        (w_ready),
        .e_data         (e_data),
        .e_valid        (e_valid),
        .e_sop          (e_sop),
        .e_ready        (e_ready),
        .chain_id_in    (chain_id_in),
        .chain_id_out   (chain_id_out),
        .own_id         (own_id),
        .cfg_we         (cfg_we),
        .cfg_index      (cfg_index),
        .cfg_data       (cfg_data),
        .mop_list_we    (mop_list_we),
        .mop_list_waddr (mop_list_waddr),
        .mop_list_wdata (mop_list_wdata),
        .xfer_list_we   (xfer_list_we),
        .xfer_list_waddr(xfer_list_waddr),
        .xfer_list_wdata(xfer_list_wdata),
        .sw_valid       (sw_valid),
        .sw_addr        (sw_addr),
        .sw_data        (sw_data),
        .rs_valid       (rs_valid),
        .rs_sop         (rs_sop),
        .rs_data        (rs_data),
        .rs_ready       (rs_ready),
        .result_held    (result_held),
        .mop_busy       (mop_busy),
        .xfer_busy      (xfer_busy),
        .arrive_waiting (arrive_waiting),
        .credit         (credit),
        .owner          (owner),
        .result_count   (result_count)
    );

    // Control registers
    caq_csr u_csr (
        .clk         (clk),
        .rst_n       (csr_rst_n),
        .scan_en     (scan_en),
        .cfg_we      (cfg_we),
        .cfg_index   (cfg_index),
        .cfg_data    (cfg_data),
        .mop_start   (mop_start),
        .mop_base    (mop_base),
        .xfer_start  (xfer_start),
        .credit_clear(credit_clear),
        .xfer_base   (xfer_base),
        .param       (param)
    );

    // Macro-operation list and queue
    caq_sram_mop u_mop_list (
        .clk       (clk),
        .scan_en   (scan_en),
        .list_we   (mop_list_we),
        .list_waddr(mop_list_waddr),
        .list_wdata(mop_list_wdata),
        .fetch_req (mop_fetch_req),
        .fetch_addr(mop_fetch_addr),
        .fetch_gnt (mop_fetch_gnt),
        .fetch_data(mop_fetch_data)
    );

    caq_mop_queue u_mop_queue (
        .clk         (clk),
        .rst_n       (mop_rst_n),
        .scan_en     (scan_en),
        .mop_start   (mop_start),
        .mop_base    (mop_base),
        .fetch_req   (mop_fetch_req),
        .fetch_addr  (mop_fetch_addr),
        .fetch_gnt   (mop_fetch_gnt),
        .fetch_data  (mop_fetch_data),
        .owner       (owner),
        .swap_valid  (swap_valid),
        .swap_mask   (swap_mask),
        .mop_busy    (mop_busy),
        .result_count(result_count),
        .lane_active (lane_active),
        .cfg_load    (cfg_load),
        .cfg_word    (cfg_word),
        .read_valid  (read_valid),
        .read_addr_a (read_addr_a),
        .read_addr_b (read_addr_b),
        .restart     (restart),
        .par_sel     (par_sel),
        .result_we   (result_we),
        .result_addr (result_addr)
    );

    // Lanes and their register banks
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic [7:0][15:0] lane_param;
        logic [4:0]       rb_addr_a;
        logic [4:0]       rb_addr_b;
        logic [15:0]      rb_data_a;
        logic [15:0]      rb_data_b;
        logic             rb_we;
        logic [4:0]       rb_waddr;
        logic [15:0]      rb_wdata;
        logic [3:0][15:0] lane_xw_data;
        logic [3:0][15:0] lane_xr_data;

        // Slice the lane words
        for (genvar p = 0; p < 8; p++) begin : g_param
            assign lane_param[p] = param[p][16*l+15:16*l];
        end

        for (genvar b = 0; b < 4; b++) begin : g_path
            assign lane_xw_data[b] = xw_data[b][16*l+15:16*l];
            assign xr_data[b][16*l+15:16*l] = lane_xr_data[b];
        end

        caq_lane u_lane (
            .clk        (clk),
            .rst_n      (lane_rst_n[l]),
            .scan_en    (scan_en),
            .lane_active(lane_active),
            .cfg_load   (cfg_load),
            .cfg_word   (cfg_word),
            .read_valid (read_valid),
            .read_addr_a(read_addr_a),
            .read_addr_b(read_addr_b),
            .restart    (restart),
            .par_sel    (par_sel),
            .result_we  (result_we),
            .result_addr(result_addr),
            .param      (lane_param),
            .rb_addr_a  (rb_addr_a),
            .rb_addr_b  (rb_addr_b),
            .rb_data_a  (rb_data_a),
            .rb_data_b  (rb_data_b),
            .rb_we      (rb_we),
            .rb_waddr   (rb_waddr),
            .rb_wdata   (rb_wdata)
        );

        caq_regbank u_regbank (
            .clk      (clk),
            .scan_en  (scan_en),
            .rd_addr_a(rb_addr_a),
            .rd_addr_b(rb_addr_b),
            .rd_data_a(rb_data_a),
            .rd_data_b(rb_data_b),
            .wr_en    (rb_we),
            .wr_addr  (rb_waddr),
            .wr_data  (rb_wdata),
            .xw_en    (xw_en),
            .xw_file  (xw_file),
            .xw_entry (xw_entry),
            .xw_data  (lane_xw_data),
            .xr_en    (xr_en),
            .xr_file  (xr_file),
            .xr_entry (xr_entry),
            .xr_data  (lane_xr_data)
        );
    end

    // Transfer list and queue
    caq_sram_xfer u_xfer_list (
        .clk       (clk),
        .scan_en   (scan_en),
        .list_we   (xfer_list_we),
        .list_waddr(xfer_list_waddr),
        .list_wdata(xfer_list_wdata),
        .fetch_req (xfer_fetch_req),
        .fetch_addr(xfer_fetch_addr),
        .fetch_gnt (xfer_fetch_gnt),
        .fetch_data(xfer_fetch_data)
    );

    caq_xfer_queue #(
        .LOADS (LOADS),
        .STORES(STORES)
    ) u_xfer_queue (
        .clk           (clk),
        .rst_n         (xfer_rst_n),
        .scan_en       (scan_en),
        .xfer_start    (xfer_start),
        .xfer_base     (xfer_base),
        .busy          (xfer_busy),
        .sample_written(sw_valid),
        .credit_clear  (credit_clear),
        .credit        (credit),
        .arrive_waiting(arrive_waiting),
        .fetch_req     (xfer_fetch_req),
        .fetch_addr    (xfer_fetch_addr),
        .fetch_gnt     (xfer_fetch_gnt),
        .fetch_data    (xfer_fetch_data),
        .owner         (owner),
        .swap_valid    (swap_valid),
        .swap_mask     (swap_mask),
        .chan_start    (chan_start),
        .start_addr    (start_addr),
        .start_file    (start_file),
        .start_entry   (start_entry),
        .start_row     (start_row),
        .start_last    (start_last),
        .chan_req_valid(chan_req_valid),
        .chan_busy     (chan_busy),
        .send_valid    (send_valid),
        .send_tag      (send_tag),
        .send_addr     (send_addr),
        .send_last     (send_last),
        .send_ready    (send_ready),
        .send_reading  (send_reading),
        .send_busy     (send_busy),
        .result_held   (result_held)
    );

    // Load channels first, then store channels
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        caq_channel #(
            .STORE(c >= LOADS)
        ) u_channel (
            .clk        (clk),
            .rst_n      (channel_rst_n),
            .scan_en    (scan_en),
            .start      (chan_start[c]),
            .start_addr (start_addr),
            .start_file (start_file),
            .start_entry(start_entry),
            .start_row  (start_row),
            .start_last (start_last),
            .req_valid  (chan_req_valid[c]),
            .req_addr   (chan_req_addr[c]),
            .req_file   (chan_req_file[c]),
            .req_entry  (chan_req_entry[c]),
            .gnt        (chan_gnt[c]),
            .busy       (chan_busy[c])
        );
    end

    // Result reader
    caq_result_reader u_result_reader (
        .clk         (clk),
        .rst_n       (reader_rst_n),
        .scan_en     (scan_en),
        .chain_id    (own_id),
        .send_valid  (send_valid),
        .send_tag    (send_tag),
        .send_addr   (send_addr),
        .send_last   (send_last),
        .send_ready  (send_ready),
        .reading     (send_reading),
        .busy        (send_busy),
        .req_valid   (reader_req_valid),
        .req_addr    (reader_req_addr),
        .gnt         (reader_gnt),
        .word_valid  (reader_word_valid),
        .word_data   (reader_word_data),
        .rs_valid    (rs_valid),
        .rs_sop      (rs_sop),
        .rs_data     (rs_data),
        .rs_ready    (rs_ready)
    );

    // Leave unused lane slices of the read paths at zero
    if (LANES < 4) begin : g_unused_lanes
        for (genvar b = 0; b < 4; b++) begin : g_path
            assign xr_data[b][63:16*LANES] = '0;
        end
    end

    // Bank crossbar
    caq_xbar #(
        .LOADS (LOADS),
        .STORES(STORES)
    ) u_xbar (
        .clk              (clk),
        .rst_n            (xbar_rst_n),
        .scan_en          (scan_en),
        .chan_req_valid   (chan_req_valid),
        .chan_req_addr    (chan_req_addr),
        .chan_req_file    (chan_req_file),
        .chan_req_entry   (chan_req_entry),
        .chan_gnt         (chan_gnt),
        .reader_req_valid (reader_req_valid),
        .reader_req_addr  (reader_req_addr),
        .reader_gnt       (reader_gnt),
        .reader_word_valid(reader_word_valid),
        .reader_word_data (reader_word_data),
        .sw_valid         (sw_valid),
        .sw_addr          (sw_addr),
        .sw_data          (sw_data),
        .bank_ce          (bank_ce),
        .bank_we          (bank_we),
        .bank_row         (bank_row),
        .bank_wdata       (bank_wdata),
        .bank_rdata       (bank_rdata),
        .xw_en            (xw_en),
        .xw_file          (xw_file),
        .xw_entry         (xw_entry),
        .xw_data          (xw_data),
        .xr_en            (xr_en),
        .xr_file          (xr_file),
        .xr_entry         (xr_entry),
        .xr_data          (xr_data)
    );

    // Data banks
    caq_sram_bank u_bank0 (
        .clk    (clk),
        .scan_en(scan_en),
        .ce     (bank_ce[0]),
        .we     (bank_we[0]),
        .row    (bank_row[0]),
        .wdata  (bank_wdata[0]),
        .rdata  (bank_rdata[0])
    );

    caq_sram_bank u_bank1 (
        .clk    (clk),
        .scan_en(scan_en),
        .ce     (bank_ce[1]),
        .we     (bank_we[1]),
        .row    (bank_row[1]),
        .wdata  (bank_wdata[1]),
        .rdata  (bank_rdata[1])
    );

    caq_sram_bank u_bank2 (
        .clk    (clk),
        .scan_en(scan_en),
        .ce     (bank_ce[2]),
        .we     (bank_we[2]),
        .row    (bank_row[2]),
        .wdata  (bank_wdata[2]),
        .rdata  (bank_rdata[2])
    );

    caq_sram_bank u_bank3 (
        .clk    (clk),
        .scan_en(scan_en),
        .ce     (bank_ce[3]),
        .we     (bank_we[3]),
        .row    (bank_row[3]),
        .wdata  (bank_wdata[3]),
        .rdata  (bank_rdata[3])
    );

endmodule
