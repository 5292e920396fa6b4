// Reset synchronizer with test bypass
module caq_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic reset_source
);

    logic reset_synced;
    logic functional_mode;

    // Synchronize the reset
    caq_sync u_sync (
        .clk(clk),
        .d  (rst_n),
        .q  (reset_synced)
    );

    // Bypass the stages in test mode
    // The select is built from library cells, so that synthesis cannot add a consensus term that gives rst_n
    // a path around the stages while test_mode is 0.
    INVx1_ASAP7_75t_R u_mode_inv (
        .A(test_mode),
        .Y(functional_mode)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1(test_mode),
        .A2(rst_n),
        .B1(functional_mode),
        .B2(reset_synced),
        .Y (reset_source)
    );

endmodule
