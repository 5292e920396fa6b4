// Activity window of the workload run
`timescale 1ns/1ps

module power_window_tb;

  caqueta_dsp_tb bench ();

  // Record the design's activity between two times, then stop
  initial begin
    real start_ns;
    real end_ns;
    string path;
    if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns) &&
        $value$plusargs("activity=%s", path)) begin
      #(start_ns);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      $display("power window: recording from %0.3f ns", $realtime);
      #(end_ns - start_ns);
      $dumpflush;
      $display("POWERWINDOW DONE start_ns=%0.3f end_ns=%0.3f", start_ns, $realtime);
      $finish;
    end
  end

endmodule
