// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [63:0] w_data = '0;
  logic w_valid = 1'b0;
  logic w_sop = 1'b0;
  logic [3:0] chain_id_in = 4'h0;
  logic [7:0] scan_in = '0;
  logic e_ready = 1'b0;

  wire w_ready;
  wire [63:0] e_data;
  wire e_valid;
  wire e_sop;
  wire [3:0] chain_id_out;
  wire [7:0] scan_out;

  caqueta_dsp dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .w_data(w_data),
    .w_valid(w_valid),
    .w_sop(w_sop),
    .w_ready(w_ready),
    .chain_id_in(chain_id_in),
    .scan_in(scan_in),
    .e_data(e_data),
    .e_valid(e_valid),
    .e_sop(e_sop),
    .e_ready(e_ready),
    .chain_id_out(chain_id_out),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Record each chain's output, then drive its next input bit
  initial begin
    int cycles;
    int seed;
    cycles = 3000;
    seed = 1;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("scan-shift: %0d shift cycles at %0.1f ns with scan_en and test_mode at 1", cycles, PERIOD_NS);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = 8'($urandom);
      $display("SHIFT %0d %02h %02h", cycle, scan_in, scan_out);
      if (cycle % 1000 == 999) begin
        $display("scan-shift: cycle %0d", cycle + 1);
      end
    end

    $display("SCANSHIFT DONE cycles=%0d", cycles);
    $finish;
  end

endmodule
