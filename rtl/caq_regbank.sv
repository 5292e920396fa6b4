// Lane register bank
module caq_regbank (
    input  logic             clk,
    input  logic             scan_en,

    input  logic [4:0]       rd_addr_a,
    input  logic [4:0]       rd_addr_b,
    output logic [15:0]      rd_data_a,
    output logic [15:0]      rd_data_b,

    input  logic             wr_en,
    input  logic [4:0]       wr_addr,
    input  logic [15:0]      wr_data,

    input  logic [3:0]       xw_en,
    input  logic [3:0][1:0]  xw_file,
    input  logic [3:0][2:0]  xw_entry,
    input  logic [3:0][15:0] xw_data,

    input  logic [3:0]       xr_en,
    input  logic [3:0][1:0]  xr_file,
    input  logic [3:0][2:0]  xr_entry,
    output logic [3:0][15:0] xr_data
);

    logic [15:0] row [32];

    // Half files, each on its own write-enabled clock
    for (genvar h = 0; h < 8; h++) begin : g_half
        logic [3:0]       hit_result;
        logic [3:0][3:0]  hit_transfer;
        logic [3:0]       half_write;
        logic             half_clk;
        logic [3:0][15:0] entry_q;

        // Match every write path against the four entries
        for (genvar e = 0; e < 4; e++) begin : g_match
            assign hit_result[e] = wr_en && (wr_addr == 5'(4 * h + e));
            for (genvar b = 0; b < 4; b++) begin : g_path
                assign hit_transfer[b][e] = xw_en[b] && ({xw_file[b], xw_entry[b]} == 5'(4 * h + e));
            end
            assign half_write[e] = hit_result[e] || (hit_transfer[0][e] || hit_transfer[1][e] || hit_transfer[2][e] || hit_transfer[3][e]);
        end

        // The register bank has no reset, so the gate needs none
        caq_clock_gate u_half_gate (
            .clk        (clk),
            .enable     (|half_write),
            .test_enable(scan_en),
            .gated_clk  (half_clk)
        );

        // Pick the write source, the highest transfer path first
        for (genvar e = 0; e < 4; e++) begin : g_entry
            logic [5:0] source;

            assign source[5] = hit_transfer[3][e];
            assign source[4] = hit_transfer[2][e] && !hit_transfer[3][e];
            assign source[3] = hit_transfer[1][e] && !(hit_transfer[2][e] || hit_transfer[3][e]);
            assign source[2] = hit_transfer[0][e] && !(hit_transfer[1][e] || hit_transfer[2][e] || hit_transfer[3][e]);
            assign source[1] = hit_result[e] && !(hit_transfer[0][e] || hit_transfer[1][e] || hit_transfer[2][e] || hit_transfer[3][e]);
            assign source[0] = !half_write[e];

            always_ff @(posedge half_clk) begin
                entry_q[e] <= ({16{source[0]}} & entry_q[e])
                            | ({16{source[1]}} & wr_data)
                            | ({16{source[2]}} & xw_data[0])
                            | ({16{source[3]}} & xw_data[1])
                            | ({16{source[4]}} & xw_data[2])
                            | ({16{source[5]}} & xw_data[3]);
            end

            assign row[4 * h + e] = entry_q[e];
        end
    end

    // Operand read ports
    assign rd_data_a = row[rd_addr_a];
    assign rd_data_b = row[rd_addr_b];

    // Transfer read ports, registered
    logic xr_clk;

    caq_clock_gate u_read_gate (
        .clk        (clk),
        .enable     (|xr_en),
        .test_enable(scan_en),
        .gated_clk  (xr_clk)
    );

    for (genvar b = 0; b < 4; b++) begin : g_read
        always_ff @(posedge xr_clk) begin
            xr_data[b] <= row[{xr_file[b], xr_entry[b]}];
        end
    end

endmodule
