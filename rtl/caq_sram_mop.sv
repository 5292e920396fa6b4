// Macro-operation list SRAM wrapper
module caq_sram_mop (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        list_we,
    input  logic [6:0]  list_waddr,
    input  logic [63:0] list_wdata,
    input  logic        fetch_req,
    input  logic [6:0]  fetch_addr,
    output logic        fetch_gnt,
    output logic [63:0] fetch_data
);

    logic       ram_clk;
    logic       ram_ce;
    logic       ram_we;
    logic [6:0] ram_addr;

    // Clock the macro only for an access
    caq_clock_gate u_gate (
        .clk        (clk),
        .enable     (list_we | fetch_req),
        .test_enable(scan_en),
        .gated_clk  (ram_clk)
    );

    // Let a configuration write win over a fetch
    assign fetch_gnt = fetch_req & !list_we & !scan_en;

    // Block every access during scan shift
    assign ram_we = list_we & !scan_en;
    assign ram_ce = ram_we | fetch_gnt;
    assign ram_addr = list_we ? list_waddr : fetch_addr;

    fakeram7_128x64 u_ram (
        .rd_out (fetch_data),
        .addr_in(ram_addr),
        .we_in  (ram_we),
        .wd_in  (list_wdata),
        .clk    (ram_clk),
        .ce_in  (ram_ce)
    );

endmodule
