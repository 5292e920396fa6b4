// Reset bypass of the frozen RTL
module caq_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic reset_source
);

    logic reset_synced;

    caq_sync u_sync (
        .clk(clk),
        .d  (rst_n),
        .q  (reset_synced)
    );

    assign reset_source = test_mode ? rst_n : reset_synced;

endmodule
