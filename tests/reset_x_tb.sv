// Reset unknown check
`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int RESET_CYCLES = 12;
  localparam int CHECK_FROM = 8;
  localparam int RUN_CYCLES = 400;
  localparam int REPORT_LIMIT = 3;
  localparam logic [3:0] OWN_ID = 4'h5;

  localparam logic [3:0] TYPE_SAMPLE = 4'd0;
  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_MOP_LIST = 4'd2;
  localparam logic [3:0] TYPE_XFER_LIST = 4'd3;
  localparam logic [3:0] TYPE_RESULT = 4'd4;
  localparam logic [3:0] TYPE_STATUS_REQUEST = 4'd5;
  localparam logic [3:0] TYPE_STATUS_REPLY = 4'd6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [63:0] w_data = '0;
  logic w_valid = 1'b0;
  logic w_sop = 1'b0;
  logic [3:0] chain_id_in = OWN_ID;
  logic [7:0] scan_in = '0;
  logic e_ready = 1'b1;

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

  // Words to send, sop in bit 64
  logic [64:0] words [$];
  int cycle = 0;
  int unknown_count = 0;
  int west_words = 0;
  int east_words = 0;
  int result_packets = 0;
  int status_packets = 0;
  int forwarded_packets = 0;
  int status_sent = 0;
  int forwarded_sent = 0;
  bit offering = 1'b0;
  bit offer_taken = 1'b0;

  function automatic logic [63:0] header(input logic [3:0] chain, input logic [3:0] kind, input int length,
                                         input logic [31:0] address);
    return {chain, kind, 8'd0, 16'(length), address};
  endfunction

  task automatic add_packet(input logic [3:0] chain, input logic [3:0] kind, input logic [31:0] address,
                            input logic [63:0] payload [$]);
    words.push_back({1'b1, header(chain, kind, payload.size(), address)});
    foreach (payload[i]) begin
      words.push_back({1'b0, payload[i]});
    end
  endtask

  task automatic add_forwarded();
    logic [63:0] payload [$];
    int length;
    length = $urandom_range(0, 5);
    for (int i = 0; i < length; i++) begin
      payload.push_back({$urandom, $urandom});
    end
    add_packet(OWN_ID + 4'd1 + 4'($urandom_range(0, 13)), 4'($urandom_range(0, 3)), $urandom, payload);
    forwarded_sent++;
  endtask

  task automatic add_status_request();
    logic [63:0] none [$];
    add_packet(OWN_ID, TYPE_STATUS_REQUEST, 32'd0, none);
    status_sent++;
  endtask

  // Build the traffic: samples, both lists, a start of both queues, status requests and forwarded packets
  task automatic build_traffic();
    logic [63:0] samples [$];
    logic [63:0] transfers [$];
    logic [63:0] operations [$];
    logic [63:0] bases [$];
    logic [63:0] control [$];

    for (int i = 0; i < 8; i++) begin
      samples.push_back({16'(4 * i + 3), 16'(4 * i + 2), 16'(4 * i + 1), 16'(4 * i)});
    end

    // Send bank words 0 to 7 east, then end the transfer list
    transfers.push_back({32'd0, 4'd4, 12'd0, 16'h5a5a});
    transfers.push_back({32'd0, 13'd0, 9'd7, 10'd0});
    transfers.push_back(64'd0);

    // End the macro-operation list at once
    operations.push_back(64'd0);

    // Set both list bases to 0, then start both queues
    bases.push_back(64'd0);
    bases.push_back(64'd0);
    control.push_back(64'd3);

    add_status_request();
    add_forwarded();
    add_packet(OWN_ID, TYPE_SAMPLE, 32'd0, samples);
    add_forwarded();
    add_packet(OWN_ID, TYPE_XFER_LIST, 32'd0, transfers);
    add_packet(OWN_ID, TYPE_MOP_LIST, 32'd0, operations);
    add_packet(OWN_ID, TYPE_CONFIG, 32'd1, bases);
    add_status_request();
    add_packet(OWN_ID, TYPE_CONFIG, 32'd0, control);
    for (int i = 0; i < 30; i++) begin
      add_forwarded();
      if (i % 6 == 0) begin
        add_status_request();
      end
    end
  endtask

  // Count unknown samples of each output
  string names [5] = '{"w_ready", "e_valid", "e_sop", "chain_id_out", "e_data"};
  int unknown_of [5] = '{0, 0, 0, 0, 0};
  int first_of [5] = '{0, 0, 0, 0, 0};

  task automatic unknown(input int index, input logic [63:0] value);
    unknown_count++;
    unknown_of[index]++;
    if (unknown_of[index] == 1) begin
      first_of[index] = cycle;
    end
    if (unknown_of[index] <= REPORT_LIMIT) begin
      $display("unknown %s at cycle %0d: %h", names[index], cycle, value);
    end
  endtask

  task automatic check_outputs();
    if ($isunknown(w_ready)) unknown(0, 64'(w_ready));
    if ($isunknown(e_valid)) unknown(1, 64'(e_valid));
    if ($isunknown(e_sop)) unknown(2, 64'(e_sop));
    if (!$isunknown(chain_id_in) && $isunknown(chain_id_out)) unknown(3, 64'(chain_id_out));
    if (e_valid === 1'b1 && $isunknown(e_data)) unknown(4, e_data);
  endtask

  // Count the words that leave east at the next edge
  task automatic observe_east();
    if (e_valid === 1'b1 && e_ready === 1'b1) begin
      east_words++;
      if (e_sop === 1'b1) begin
        case (e_data[59:56])
          TYPE_RESULT: result_packets++;
          TYPE_STATUS_REPLY: status_packets++;
          default: forwarded_packets++;
        endcase
      end
    end
  endtask

  // Offer the next word, with gaps, and hold it until it is taken
  task automatic drive_west();
    if (offer_taken) begin
      void'(words.pop_front());
      west_words++;
      offering = 1'b0;
    end
    if (!offering && rst_n && words.size() > 0 && $urandom_range(0, 3) != 0) begin
      offering = 1'b1;
    end
    w_valid = offering;
    w_sop = offering && words[0][64];
    w_data = offering ? words[0][63:0] : '0;
    offer_taken = offering && w_ready === 1'b1;
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    build_traffic();
    $display("reset-x: %0d words of traffic, reset for %0d cycles, checks from cycle %0d, seed %0d", words.size(),
             RESET_CYCLES, CHECK_FROM, seed);

    repeat (RESET_CYCLES + RUN_CYCLES) begin
      @(negedge clk);
      cycle++;
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        $display("reset-x: rst_n released at cycle %0d", cycle);
      end
      e_ready = $urandom_range(0, 9) < 7;
      if (cycle >= CHECK_FROM) begin
        check_outputs();
        observe_east();
      end
      drive_west();
      if (cycle % 100 == 0) begin
        $display("reset-x: cycle %0d, %0d words taken west, %0d sent east, %0d unknown", cycle, west_words,
                 east_words, unknown_count);
      end
    end

    foreach (names[i]) begin
      $display("RESETX OUTPUT %s unknown=%0d first=%0d", names[i], unknown_of[i], first_of[i]);
    end
    $display("RESETX TRAFFIC west=%0d east=%0d left=%0d results=%0d/1 status=%0d/%0d forwarded=%0d/%0d", west_words,
             east_words, words.size(), result_packets, status_packets, status_sent, forwarded_packets,
             forwarded_sent);
    $display("RESETX SUMMARY cycles=%0d from=%0d unknown=%0d", cycle - CHECK_FROM + 1, CHECK_FROM, unknown_count);
    if (unknown_count > 0) begin
      $error("%0d unknown control outputs after reset", unknown_count);
    end
    $finish;
  end

endmodule
