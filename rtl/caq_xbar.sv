// Bank crossbar
module caq_xbar #(
    parameter int LOADS  = 8,
    parameter int STORES = 4
) (
    input  logic                                 clk,
    input  logic                                 rst_n,
    input  logic                                 scan_en,

    // channel requests, loads first
    input  logic [LOADS+STORES-1:0]              chan_req_valid,
    input  logic [LOADS+STORES-1:0][9:0]         chan_req_addr,
    input  logic [LOADS+STORES-1:0][1:0]         chan_req_file,
    input  logic [LOADS+STORES-1:0][2:0]         chan_req_entry,
    output logic [LOADS+STORES-1:0]              chan_gnt,

    // result reader
    input  logic                                 reader_req_valid,
    input  logic [9:0]                           reader_req_addr,
    output logic                                 reader_gnt,
    output logic                                 reader_word_valid,
    output logic [63:0]                          reader_word_data,

    // sample writer
    input  logic                                 sw_valid,
    input  logic [9:0]                           sw_addr,
    input  logic [63:0]                          sw_data,

    // bank SRAMs
    output logic [3:0]                           bank_ce,
    output logic [3:0]                           bank_we,
    output logic [3:0][7:0]                      bank_row,
    output logic [3:0][63:0]                     bank_wdata,
    input  logic [3:0][63:0]                     bank_rdata,

    // register bank write paths
    output logic [3:0]                           xw_en,
    output logic [3:0][1:0]                      xw_file,
    output logic [3:0][2:0]                      xw_entry,
    output logic [3:0][63:0]                     xw_data,

    // register bank read paths
    output logic [3:0]                           xr_en,
    output logic [3:0][1:0]                      xr_file,
    output logic [3:0][2:0]                      xr_entry,
    input  logic [3:0][63:0]                     xr_data
);

    localparam int CHANNELS = LOADS + STORES;
    localparam int SOURCES  = CHANNELS + 1;
    localparam int READER   = CHANNELS;

    logic                       gated_clk;
    logic                       pipeline_busy;

    // requesters, the result reader last
    logic [SOURCES-1:0]         source_valid;
    logic [SOURCES-1:0][9:0]    source_addr;

    // arbitration, cycle c
    logic [3:0]                 writer_bank;
    logic [3:0][SOURCES-1:0]    request;
    logic [3:0][SOURCES-1:0]    masked;
    logic [3:0][SOURCES-1:0]    grant;
    logic [3:0][SOURCES-1:0]    priority_mask;
    logic [3:0]                 grant_load;
    logic [3:0]                 grant_store;
    logic [3:0]                 grant_reader;
    logic [3:0][7:0]            grant_row;
    logic [3:0][1:0]            load_file;
    logic [3:0][2:0]            load_entry;
    logic [3:0][1:0]            store_file;
    logic [3:0][2:0]            store_entry;

    // SRAM input stage, cycle c+1
    logic [3:0]                 ram_ce;
    logic [3:0]                 ram_we;
    logic [3:0]                 ram_store;
    logic [3:0]                 ram_load;
    logic [3:0]                 ram_reader;
    logic [3:0][7:0]            ram_row;
    logic [3:0][1:0]            ram_file;
    logic [3:0][2:0]            ram_entry;
    logic [63:0]                sample_data;

    // SRAM read stage, cycle c+2
    logic [3:0]                 mem_load;
    logic [3:0]                 mem_reader;
    logic [3:0][1:0]            mem_file;
    logic [3:0][2:0]            mem_entry;

    // read data stage, cycle c+3
    logic [3:0]                 read_load;
    logic [3:0]                 read_reader;
    logic [3:0][1:0]            read_file;
    logic [3:0][2:0]            read_entry;
    logic [3:0][63:0]           read_data;

    assign source_valid = {reader_req_valid, chan_req_valid};
    assign source_addr = {reader_req_addr, chan_req_addr};

    // Run the pipeline while a request or a word is in it
    assign pipeline_busy = (|source_valid) | sw_valid | (|ram_ce) | (|mem_load) | (|mem_reader) | (|read_load) | (|read_reader);

    caq_clock_gate u_gate (
        .clk        (clk),
        .enable     (pipeline_busy | !rst_n),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    // Arbitrate each bank, the sample writer first
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            writer_bank[b] = sw_valid & (sw_addr[1:0] == 2'(b));
            for (int k = 0; k < SOURCES; k++) begin
                request[b][k] = source_valid[k] & (source_addr[k][1:0] == 2'(b));
            end
            masked[b] = request[b] & priority_mask[b];
            if (writer_bank[b]) begin
                grant[b] = '0;
            end else if (|masked[b]) begin
                grant[b] = masked[b] & (~masked[b] + SOURCES'(1));
            end else begin
                grant[b] = request[b] & (~request[b] + SOURCES'(1));
            end
        end
    end

    // Select the winner's row and register-bank target
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            grant_row[b] = '0;
            load_file[b] = '0;
            load_entry[b] = '0;
            store_file[b] = '0;
            store_entry[b] = '0;
            for (int k = 0; k < SOURCES; k++) begin
                grant_row[b] = grant_row[b] | (source_addr[k][9:2] & {8{grant[b][k]}});
            end
            for (int k = 0; k < LOADS; k++) begin
                load_file[b] = load_file[b] | (chan_req_file[k] & {2{grant[b][k]}});
                load_entry[b] = load_entry[b] | (chan_req_entry[k] & {3{grant[b][k]}});
            end
            for (int k = LOADS; k < CHANNELS; k++) begin
                store_file[b] = store_file[b] | (chan_req_file[k] & {2{grant[b][k]}});
                store_entry[b] = store_entry[b] | (chan_req_entry[k] & {3{grant[b][k]}});
            end
            grant_load[b] = |grant[b][LOADS-1:0];
            grant_store[b] = |grant[b][CHANNELS-1:LOADS];
            grant_reader[b] = grant[b][READER];
        end
    end

    // Return the grants
    always_comb begin
        chan_gnt = '0;
        reader_gnt = 1'b0;
        for (int b = 0; b < 4; b++) begin
            chan_gnt = chan_gnt | grant[b][CHANNELS-1:0];
            reader_gnt = reader_gnt | grant[b][READER];
        end
    end

    // Read the store's row in the grant cycle
    assign xr_en = grant_store;
    assign xr_file = store_file;
    assign xr_entry = store_entry;

    // Advance the pipeline control
    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            priority_mask <= '0;
            ram_ce <= '0;
            ram_we <= '0;
            ram_store <= '0;
            ram_load <= '0;
            ram_reader <= '0;
            mem_load <= '0;
            mem_reader <= '0;
            read_load <= '0;
            read_reader <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (|grant[b]) begin
                    priority_mask[b] <= ~(grant[b] | (grant[b] - SOURCES'(1)));
                end
            end
            ram_ce <= writer_bank | grant_load | grant_store | grant_reader;
            ram_we <= writer_bank | grant_store;
            ram_store <= grant_store;
            ram_load <= grant_load;
            ram_reader <= grant_reader;
            mem_load <= ram_load;
            mem_reader <= ram_reader;
            read_load <= mem_load;
            read_reader <= mem_reader;
        end
    end

    // Carry rows, targets and data
    always_ff @(posedge gated_clk) begin
        if (sw_valid) begin
            sample_data <= sw_data;
        end
        for (int b = 0; b < 4; b++) begin
            ram_row[b] <= writer_bank[b] ? sw_addr[9:2] : grant_row[b];
            ram_file[b] <= load_file[b];
            ram_entry[b] <= load_entry[b];
            mem_file[b] <= ram_file[b];
            mem_entry[b] <= ram_entry[b];
            read_file[b] <= mem_file[b];
            read_entry[b] <= mem_entry[b];
            if (mem_load[b] | mem_reader[b]) begin
                read_data[b] <= bank_rdata[b];
            end
        end
    end

    // Drive the SRAMs
    assign bank_ce = ram_ce;
    assign bank_we = ram_we;
    assign bank_row = ram_row;

    // Take store data straight from the register bank's read register, so that every access reaches the SRAM one cycle after its grant
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_wdata[b] = ram_store[b] ? xr_data[b] : sample_data;
        end
    end

    // Distribute the read words
    assign xw_en = read_load;
    assign xw_file = read_file;
    assign xw_entry = read_entry;
    assign xw_data = read_data;

    always_comb begin
        reader_word_valid = |read_reader;
        reader_word_data = '0;
        for (int b = 0; b < 4; b++) begin
            reader_word_data = reader_word_data | (read_data[b] & {64{read_reader[b]}});
        end
    end

endmodule
