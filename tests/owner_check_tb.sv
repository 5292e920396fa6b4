// Half-file owner checks on the RTL
`timescale 1ns/1ps

package caq_owner_check;

  // Owners of this cycle, bit h set while the compute side owns half file h
  logic [7:0] owner;
  logic active;
  string violation = "";
  int operand_reads = 0;
  int result_writes = 0;
  int load_writes = 0;
  int store_reads = 0;

  // Keep the first access to a half file of the other side
  function automatic void report(input string message);
    if (violation == "") begin
      violation = $sformatf("%s at %0.3f ns", message, $realtime);
    end
  endfunction

endpackage

module caq_owner_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] owner,
  input logic       read_valid,
  input logic [4:0] read_addr_a,
  input logic [4:0] read_addr_b
);

  // Publish the owners while the queue is out of reset
  assign caq_owner_check::owner = owner;
  assign caq_owner_check::active = (rst_n === 1'b1);

  // Check the operand reads of the lanes
  always @(negedge clk) begin
    if (rst_n === 1'b1 && read_valid === 1'b1) begin
      caq_owner_check::operand_reads++;
      if (owner[read_addr_a[4:2]] !== 1'b1 || owner[read_addr_b[4:2]] !== 1'b1) begin
        caq_owner_check::report($sformatf("operand read of rows %0d and %0d with owners %02h", read_addr_a,
                                          read_addr_b, owner));
      end
    end
  end

endmodule

module caq_path_probe (
  input logic            clk,
  input logic            wr_en,
  input logic [4:0]      wr_addr,
  input logic [3:0]      xw_en,
  input logic [3:0][1:0] xw_file,
  input logic [3:0][2:0] xw_entry,
  input logic [3:0]      xr_en,
  input logic [3:0][1:0] xr_file,
  input logic [3:0][2:0] xr_entry
);

  logic [7:0] owner;

  assign owner = caq_owner_check::owner;

  // Check the result writes, the load writes and the store reads of this register bank
  always @(negedge clk) begin
    if (caq_owner_check::active === 1'b1) begin
      if (wr_en === 1'b1) begin
        caq_owner_check::result_writes++;
        if (owner[wr_addr[4:2]] !== 1'b1) begin
          caq_owner_check::report($sformatf("result write to row %0d with owners %02h", wr_addr, owner));
        end
      end
      for (int path = 0; path < 4; path++) begin
        if (xw_en[path] === 1'b1) begin
          caq_owner_check::load_writes++;
          if (owner[{xw_file[path], xw_entry[path][2]}] !== 1'b0) begin
            caq_owner_check::report($sformatf("load write to row %0d on path %0d with owners %02h",
                                              {xw_file[path], xw_entry[path]}, path, owner));
          end
        end
        if (xr_en[path] === 1'b1) begin
          caq_owner_check::store_reads++;
          if (owner[{xr_file[path], xr_entry[path][2]}] !== 1'b0) begin
            caq_owner_check::report($sformatf("store read of row %0d on path %0d with owners %02h",
                                              {xr_file[path], xr_entry[path]}, path, owner));
          end
        end
      end
    end
  end

endmodule

module owner_check_tb;

  caqueta_dsp_tb bench ();

  // Stop the run at the first access by the side that does not own its half file
  always @(negedge bench.clk) begin
    if (caq_owner_check::violation != "") begin
      $display("OWNER FAIL test=%s: %s", bench.test_name, caq_owner_check::violation);
      $fatal(1, "owner check failed");
    end
  end

  // Report the accesses checked, counted in each lane's register bank apart from the operand reads
  final begin
    $display("OWNER CHECKED operand_reads=%0d result_writes=%0d load_writes=%0d store_reads=%0d",
             caq_owner_check::operand_reads, caq_owner_check::result_writes, caq_owner_check::load_writes,
             caq_owner_check::store_reads);
  end

endmodule

// Bind to the RTL units, since the sign-off bench stays at the ports
bind caq_mop_queue caq_owner_probe owner_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .owner      (owner),
  .read_valid (read_valid),
  .read_addr_a(read_addr_a),
  .read_addr_b(read_addr_b)
);

bind caq_regbank caq_path_probe path_probe (
  .clk     (clk),
  .wr_en   (wr_en),
  .wr_addr (wr_addr),
  .xw_en   (xw_en),
  .xw_file (xw_file),
  .xw_entry(xw_entry),
  .xr_en   (xr_en),
  .xr_file (xr_file),
  .xr_entry(xr_entry)
);
