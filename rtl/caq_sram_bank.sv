// Data bank SRAM wrapper
module caq_sram_bank (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  row,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic ram_clk;
    logic ram_ce;
    logic ram_we;

    // Clock the macro only for an access
    caq_clock_gate u_gate (
        .clk        (clk),
        .enable     (ce),
        .test_enable(scan_en),
        .gated_clk  (ram_clk)
    );

    // Block every access during scan shift
    assign ram_ce = ce & !scan_en;
    assign ram_we = we & !scan_en;

    fakeram_256x64 u_ram (
        .rd_out (rdata),
        .addr_in(row),
        .we_in  (ram_we),
        .wd_in  (wdata),
        .clk    (ram_clk),
        .ce_in  (ram_ce)
    );

endmodule
