// One clock gate and one scan flip-flop
module one_gate (clk, scan_en, enable, d, scan_in, q);
  input clk;
  input scan_en;
  input enable;
  input d;
  input scan_in;
  output q;
  wire gated_clk;

  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_reg (.CLK(gated_clk), .D(d), .SI(scan_in), .SE(scan_en), .QN(q));
endmodule
