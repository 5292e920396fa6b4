// Output port trace
`timescale 1ns/1ps

module port_trace (
  input logic        clk,
  input logic [63:0] e_data,
  input logic        e_valid,
  input logic        e_sop,
  input logic        w_ready,
  input logic [3:0]  chain_id_out,
  input logic [7:0]  scan_out
);

  string prefix;
  int handle = 0;
  int cycle = 0;

  // Open one file for each instance of the block
  initial begin
    if ($value$plusargs("port_trace=%s", prefix)) begin
      handle = $fopen($sformatf("%s.%m.trace", prefix), "w");
      if (handle == 0) begin
        $error("port trace: cannot open %s.%m.trace", prefix);
      end
    end
  end

  // Write the outputs as they stand at each rising edge, before the edge updates them
  always @(posedge clk) begin
    cycle++;
    if (handle != 0) begin
      $fwrite(handle, "%0d %0.3f %b %b %b %b %b %b\n", cycle, $realtime, e_data, e_valid, e_sop, w_ready,
              chain_id_out, scan_out);
    end
  end

  final begin
    if (handle != 0) begin
      $fclose(handle);
    end
  end

endmodule

bind caqueta_dsp port_trace u_port_trace (.*);
