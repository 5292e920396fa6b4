// Control registers
module caq_csr (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             cfg_we,
    input  logic [7:0]       cfg_index,
    input  logic [63:0]      cfg_data,

    output logic             mop_start,
    output logic [6:0]       mop_base,
    output logic             xfer_start,
    output logic             credit_clear,
    output logic [7:0]       xfer_base,
    output logic [7:0][63:0] param
);

    localparam logic [7:0] INDEX_CONTROL = 8'h00;
    localparam logic [7:0] INDEX_MOP_BASE = 8'h01;
    localparam logic [7:0] INDEX_XFER_BASE = 8'h02;
    localparam logic [4:0] INDEX_PARAM = 5'b00001;

    logic       base_clk;
    logic       base_enable;
    logic [7:0] param_clk;
    logic [7:0] param_enable;
    logic       write_mop_base;
    logic       write_xfer_base;

    // Decode start pulses
    assign mop_start = cfg_we && (cfg_index == INDEX_CONTROL) && cfg_data[0];
    assign xfer_start = cfg_we && (cfg_index == INDEX_CONTROL) && cfg_data[1];
    assign credit_clear = cfg_we && (cfg_index == INDEX_CONTROL) && cfg_data[2];

    // List base registers
    assign write_mop_base = cfg_we && (cfg_index == INDEX_MOP_BASE);
    assign write_xfer_base = cfg_we && (cfg_index == INDEX_XFER_BASE);
    assign base_enable = write_mop_base || write_xfer_base || !rst_n;

    caq_clock_gate u_base_gate (
        .clk        (clk),
        .enable     (base_enable),
        .test_enable(scan_en),
        .gated_clk  (base_clk)
    );

    always_ff @(posedge base_clk) begin
        if (!rst_n) begin
            mop_base <= 7'd0;
            xfer_base <= 8'd0;
        end else begin
            if (write_mop_base) begin
                mop_base <= cfg_data[6:0];
            end
            if (write_xfer_base) begin
                xfer_base <= cfg_data[7:0];
            end
        end
    end

    // Parameter registers, one clock gate each
    for (genvar p = 0; p < 8; p++) begin : g_param
        logic [63:0] word;

        assign param_enable[p] = (cfg_we && (cfg_index[7:3] == INDEX_PARAM) && (cfg_index[2:0] == 3'(p))) || !rst_n;

        caq_clock_gate u_param_gate (
            .clk        (clk),
            .enable     (param_enable[p]),
            .test_enable(scan_en),
            .gated_clk  (param_clk[p])
        );

        always_ff @(posedge param_clk[p]) begin
            if (!rst_n) begin
                word <= 64'd0;
            end else begin
                word <= cfg_data;
            end
        end

        assign param[p] = word;
    end

endmodule
