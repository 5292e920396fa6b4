// Send completion at END
`timescale 1ns/1ps

module send_complete_tb;

  localparam logic [3:0] OWN_ID = 4'h5;
  localparam logic [3:0] OTHER_ID = 4'h6;
  localparam int BANK_WORDS = 64;
  localparam logic [7:0] LIST_ENTRY = 8'h20;
  localparam int SECOND_ADDRESS = 8;
  localparam int RESET_CYCLES = 8;
  localparam int READY_LIMIT = 40;
  localparam int DRAIN_LIMIT = 600;
  localparam int SETTLE_CYCLES = 30;
  localparam int START_MARGIN = 6;

  localparam logic [3:0] TYPE_SAMPLE = 4'd0;
  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_XFER_LIST = 4'd3;
  localparam logic [3:0] TYPE_RESULT = 4'd4;
  localparam logic [3:0] TYPE_STATUS_REQUEST = 4'd5;
  localparam logic [3:0] TYPE_STATUS_REPLY = 4'd6;

  localparam int READY_HIGH = 0;
  localparam int READY_WINDOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HOLD = 3;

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

  real period_ns = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Case settings
  int case_number = 0;
  int ready_mode = READY_HIGH;
  int window_start = 0;
  int window_length = 0;
  string ready_name = "high";

  // Hold of the last result word
  bit hold_from_header = 1'b0;
  int hold_cycles = 0;
  int hold_begin = -1;
  int hold_end = 0;
  logic [63:0] held_word;
  bit held_changed = 1'b0;

  // Cycle count and the cycle in which the CONTROL word was taken
  int cycle = 0;
  int control_cycle = -1;
  bit east_on = 1'b0;

  // East packets of the case
  typedef struct {
    logic [63:0] header;
    logic [63:0] payload [$];
    int last_cycle;
  } packet_t;

  packet_t packets [$];
  packet_t open_packet;
  bit packet_open = 1'b0;
  int payload_left = 0;
  string misses [$];

  int cases_run = 0;
  int cases_missed = 0;
  int cases_checked = 0;

  function automatic logic [63:0] header(input logic [3:0] chain, input logic [3:0] kind, input int length,
                                         input logic [31:0] address);
    return {chain, kind, 8'd0, 16'(length), address};
  endfunction

  function automatic logic [63:0] bank_word(input int address);
    return {16'hD000 + 16'(address), 16'hC000 + 16'(address), 16'hB000 + 16'(address), 16'hA000 + 16'(address)};
  endfunction

  function automatic logic [63:0] forward_header();
    return header(OTHER_ID, TYPE_CONFIG, 2, 32'h0000_0008);
  endfunction

  function automatic logic [63:0] forward_payload(input int index);
    return {16'h0F0F, 16'(case_number), 16'(index), 16'h5A5A};
  endfunction

  function automatic void miss(input string message);
    misses.push_back(message);
  endfunction

  // Choose e_ready for this cycle
  function automatic logic ready_now();
    int offset;
    if (ready_mode == READY_HOLD) begin
      if (hold_begin < 0 && hold_word_on_east()) begin
        hold_begin = cycle;
        hold_end = cycle + hold_cycles;
        held_word = e_data;
      end else if (hold_begin >= 0 && cycle <= hold_end && !held_changed &&
                   (e_valid !== 1'b1 || e_data !== held_word)) begin
        held_changed = 1'b1;
        miss($sformatf("e_data changed in cycle %0d of the hold", cycle - hold_begin));
      end
      return !(hold_begin >= 0 && cycle < hold_end);
    end
    if (ready_mode == READY_RANDOM) begin
      return $urandom_range(0, 9) < 6;
    end
    if (ready_mode == READY_WINDOW && control_cycle >= 0) begin
      offset = cycle - control_cycle;
      return !(offset >= window_start && offset < window_start + window_length);
    end
    return 1'b1;
  endfunction

  // Collect the word that leaves east at the next edge
  task automatic observe_east();
    if (!east_on) begin
      return;
    end
    if ($isunknown(e_valid)) begin
      miss($sformatf("e_valid unknown in cycle %0d", cycle));
      return;
    end
    if (e_valid !== 1'b1 || e_ready !== 1'b1) begin
      return;
    end
    if (e_sop === 1'b1) begin
      if (packet_open) begin
        miss($sformatf("packet %016h cut short by a header in cycle %0d", open_packet.header, cycle));
        packets.push_back(open_packet);
      end
      open_packet.header = e_data;
      open_packet.payload.delete();
      open_packet.last_cycle = cycle;
      payload_left = int'(e_data[47:32]);
      if (e_data[59:56] == TYPE_STATUS_REQUEST) begin
        payload_left = 0;
      end
      packet_open = payload_left > 0;
      if (!packet_open) begin
        packets.push_back(open_packet);
      end
    end else if (!packet_open) begin
      miss($sformatf("payload word %016h outside a packet in cycle %0d", e_data, cycle));
    end else begin
      open_packet.payload.push_back(e_data);
      open_packet.last_cycle = cycle;
      payload_left--;
      if (payload_left == 0) begin
        packet_open = 1'b0;
        packets.push_back(open_packet);
      end
    end
  endtask

  // Advance one cycle to the falling edge, where the outputs are settled
  task automatic tick();
    @(negedge clk);
    cycle++;
    e_ready = ready_now();
    observe_east();
    w_valid = 1'b0;
    w_sop = 1'b0;
  endtask

  // Offer one word until it is taken, and return the cycle of its edge
  task automatic offer(input logic sop, input logic [63:0] data, output int taken);
    int waited;
    waited = 0;
    do begin
      tick();
      w_valid = 1'b1;
      w_sop = sop;
      w_data = data;
      waited++;
    end while (w_ready !== 1'b1 && waited < DRAIN_LIMIT);
    if (w_ready !== 1'b1) begin
      miss($sformatf("w_ready low for %0d cycles", DRAIN_LIMIT));
    end
    taken = cycle;
  endtask

  task automatic send_packet(input logic [63:0] head, input logic [63:0] payload [$], output int last_taken);
    offer(1'b1, head, last_taken);
    foreach (payload[i]) begin
      offer(1'b0, payload[i], last_taken);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // Reset the block and wait for w_ready
  task automatic reset_block();
    int waited;
    east_on = 1'b0;
    rst_n = 1'b0;
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    waited = 0;
    while (w_ready !== 1'b1 && waited < READY_LIMIT) begin
      tick();
      waited++;
    end
    if (w_ready !== 1'b1) begin
      miss($sformatf("w_ready low %0d cycles after reset", READY_LIMIT));
    end
    packets.delete();
    packet_open = 1'b0;
    east_on = 1'b1;
  endtask

  // Load the bank words once, since a reset keeps them
  task automatic load_bank();
    logic [63:0] samples [$];
    int taken;
    for (int address = 0; address < BANK_WORDS; address++) begin
      samples.push_back(bank_word(address));
    end
    send_packet(header(OWN_ID, TYPE_SAMPLE, BANK_WORDS, 32'd0), samples, taken);
    idle(SETTLE_CYCLES);
    $display("send-complete: %0d bank words loaded by cycle %0d", BANK_WORDS, taken);
  endtask

  // Count the packets of one kind
  function automatic int count_of(input logic [3:0] kind, input int tag);
    int count;
    count = 0;
    foreach (packets[i]) begin
      if (packets[i].header[59:56] == kind && (tag < 0 || int'(packets[i].header[31:16]) == tag)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Find the word that starts the hold, the last result word or the header ahead of it
  function automatic bit hold_word_on_east();
    if (e_valid !== 1'b1 || count_of(TYPE_RESULT, -1) != 1) begin
      return 1'b0;
    end
    if (hold_from_header) begin
      return e_sop === 1'b1 && e_data[59:56] == TYPE_RESULT;
    end
    return e_sop === 1'b0 && packet_open && open_packet.header[59:56] == TYPE_RESULT && payload_left == 1;
  endfunction

  function automatic bit drained(input int replies);
    return count_of(TYPE_RESULT, -1) >= 2 && count_of(TYPE_STATUS_REPLY, -1) >= replies &&
           count_of(TYPE_CONFIG, -1) >= 1 && !packet_open;
  endfunction

  function automatic int later(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // Check one result packet against the bank words
  function automatic int check_result(input packet_t packet, input int tag, input int address, input int length);
    logic [63:0] expected;
    expected = header(OWN_ID, TYPE_RESULT, length, {16'(tag), 6'd0, 10'(address)});
    if (packet.header !== expected) begin
      miss($sformatf("result header %016h, expected %016h", packet.header, expected));
    end else if (packet.payload.size() != length) begin
      miss($sformatf("result of tag %0d has %0d words, expected %0d", tag, packet.payload.size(), length));
    end else begin
      foreach (packet.payload[i]) begin
        if (packet.payload[i] !== bank_word(address + i)) begin
          miss($sformatf("result of tag %0d word %0d is %016h, expected %016h", tag, i, packet.payload[i],
                         bank_word(address + i)));
        end
      end
    end
    return packet.last_cycle;
  endfunction

  // Write the list, XFER_BASE and CONTROL
  task automatic start_list(input int length);
    logic [63:0] payload [$];
    int taken;
    payload.push_back({32'd0, 4'd4, 12'd0, 16'd1});
    payload.push_back({32'd0, 13'd0, 9'(length - 1), 10'd0});
    payload.push_back({32'd0, 4'd4, 12'd0, 16'd2});
    payload.push_back({32'd0, 13'd0, 9'd0, 10'(SECOND_ADDRESS)});
    payload.push_back(64'd0);
    send_packet(header(OWN_ID, TYPE_XFER_LIST, payload.size(), {24'd0, LIST_ENTRY}), payload, taken);
    payload.delete();
    payload.push_back({56'd0, LIST_ENTRY});
    send_packet(header(OWN_ID, TYPE_CONFIG, 1, 32'h0000_0002), payload, taken);
    payload.delete();
    payload.push_back(64'd2);
    send_packet(header(OWN_ID, TYPE_CONFIG, 1, 32'h0000_0000), payload, control_cycle);
  endtask

  // Run one case and print its line
  task automatic run_case(input int length, input int gap, input int mode, input int start, input int span);
    logic [63:0] status;
    int taken;
    int forward_cycle;
    int request_cycle;
    int waited;
    int last_result;
    int reply_cycle;
    int replies;
    bit busy;
    bit final_busy;
    bit before_last;
    string order;
    string verdict;
    string line;

    case_number++;
    ready_mode = mode;
    window_start = start;
    window_length = span;
    case (mode)
      READY_WINDOW: ready_name = $sformatf("low@%0d+%0d", start, span);
      READY_RANDOM: ready_name = "random";
      default: ready_name = "high";
    endcase
    if (mode == READY_RANDOM) begin
      void'($urandom(case_number));
    end
    misses.delete();
    control_cycle = -1;
    reset_block();

    start_list(length);

    // Send the forwarded packet after the gap, then the status request
    idle(gap);
    offer(1'b1, forward_header(), forward_cycle);
    offer(1'b0, forward_payload(0), taken);
    offer(1'b0, forward_payload(1), taken);
    offer(1'b1, header(OWN_ID, TYPE_STATUS_REQUEST, 0, 32'd0), request_cycle);

    // Wait for both results, the forwarded packet and the reply
    waited = 0;
    while (!drained(1) && waited < DRAIN_LIMIT) begin
      tick();
      waited++;
    end
    if (!drained(1)) begin
      miss($sformatf("east traffic not drained %0d cycles after the request", DRAIN_LIMIT));
    end

    // Ask again once everything has left
    ready_mode = READY_HIGH;
    idle(SETTLE_CYCLES);
    offer(1'b1, header(OWN_ID, TYPE_STATUS_REQUEST, 0, 32'd0), taken);
    waited = 0;
    while (!drained(2) && waited < DRAIN_LIMIT) begin
      tick();
      waited++;
    end
    if (!drained(2)) begin
      miss("no reply to the final status request");
    end
    idle(4);

    // Check the packets in the order they left
    last_result = -1;
    reply_cycle = -1;
    replies = 0;
    busy = 1'b0;
    final_busy = 1'b0;
    order = "";
    foreach (packets[i]) begin
      case (packets[i].header[59:56])
        TYPE_RESULT: begin
          if (packets[i].header[31:16] == 16'd1) begin
            order = {order, "1"};
            last_result = later(last_result, check_result(packets[i], 1, 0, length));
          end else begin
            order = {order, "2"};
            last_result = later(last_result, check_result(packets[i], 2, SECOND_ADDRESS, 1));
          end
        end
        TYPE_STATUS_REPLY: begin
          order = {order, "S"};
          replies++;
          if (packets[i].header !== header(OWN_ID, TYPE_STATUS_REPLY, 1, 32'd0) ||
              packets[i].payload.size() != 1) begin
            miss($sformatf("status reply header %016h", packets[i].header));
            continue;
          end
          status = packets[i].payload[0];
          if ({status[63:2], status[0]} !== '0) begin
            miss($sformatf("status word %016h has fields set other than bit 1", status));
          end
          if (replies == 1) begin
            busy = status[1];
            reply_cycle = packets[i].last_cycle;
          end else begin
            final_busy = status[1];
          end
        end
        default: begin
          order = {order, "F"};
          if (packets[i].header !== forward_header() || packets[i].payload.size() != 2 ||
              packets[i].payload[0] !== forward_payload(0) || packets[i].payload[1] !== forward_payload(1)) begin
            miss($sformatf("forwarded packet changed: header %016h, %0d payload words", packets[i].header,
                           packets[i].payload.size()));
          end
        end
      endcase
    end

    // Judge the order and the busy bits
    if (order.len() != 5 || count_of(TYPE_RESULT, 1) != 1 || count_of(TYPE_RESULT, 2) != 1 || replies != 2 ||
        count_of(TYPE_CONFIG, -1) != 1) begin
      miss($sformatf("east packets %s, expected each result, the forwarded packet and two replies once", order));
    end
    before_last = reply_cycle >= 0 && last_result >= 0 && reply_cycle < last_result;
    if (before_last) begin
      cases_checked++;
      if (!busy) begin
        miss("busy clear before the last result word");
      end
    end
    if (final_busy) begin
      miss("busy set after the list drained");
    end

    cases_run++;
    if (misses.size() > 0) begin
      cases_missed++;
      verdict = "MISS";
      foreach (misses[i]) begin
        verdict = {verdict, i == 0 ? " " : "; ", misses[i]};
      end
    end else begin
      verdict = "PASS";
    end
    line = $sformatf("SENDDONE CASE %0d first=%0d delay=%0d ready=%s forward=%0d request=%0d", case_number, length,
                     gap, ready_name, forward_cycle - control_cycle, request_cycle - control_cycle);
    line = {line, $sformatf(" reply=%0d last=%0d order=%s busy=%0d final=%0d %s", reply_cycle - control_cycle,
                            last_result - control_cycle, order == "" ? "-" : order, busy, final_busy, verdict)};
    $display("%s", line);
  endtask

  // Run one case with the last result word held, start the queue while it waits, and print its line
  task automatic run_hold_case(input int length, input bit from_header, input int hold, input int start);
    logic [63:0] payload [$];
    logic [63:0] status;
    int taken;
    int start_taken;
    int waited;
    int results;
    int held_left;
    int replies;
    bit final_busy;
    string order;
    string verdict;
    string line;

    case_number++;
    ready_mode = READY_HIGH;
    start_taken = -1;
    misses.delete();
    control_cycle = -1;
    reset_block();

    // Arm the hold once the packets of the last case are cleared
    hold_from_header = from_header;
    hold_cycles = hold;
    hold_begin = -1;
    hold_end = 0;
    held_changed = 1'b0;
    ready_mode = READY_HOLD;
    start_list(length);

    // Wait for the word that starts the hold
    waited = 0;
    while (hold_begin < 0 && waited < DRAIN_LIMIT) begin
      tick();
      waited++;
    end

    // Start the transfer queue while the last result word waits
    if (hold_begin < 0) begin
      miss("the last result word never reached e_data");
    end else begin
      idle(start - 2);
      payload.push_back(64'd2);
      send_packet(header(OWN_ID, TYPE_CONFIG, 1, 32'h0000_0000), payload, start_taken);

      // Keep e_ready low for START_MARGIN cycles after the start word, because the specification gives no
      // latency from a CONTROL write to the queue and a start that acts after the word has left may be taken.
      hold_end = later(hold_end, start_taken + START_MARGIN);
    end

    // Let the results drain, then ask for the status
    waited = 0;
    while ((count_of(TYPE_RESULT, -1) < 2 || packet_open) && waited < DRAIN_LIMIT) begin
      tick();
      waited++;
    end
    if (count_of(TYPE_RESULT, -1) < 2) begin
      miss($sformatf("%0d result packets %0d cycles after the hold", count_of(TYPE_RESULT, -1), DRAIN_LIMIT));
    end
    idle(SETTLE_CYCLES);
    offer(1'b1, header(OWN_ID, TYPE_STATUS_REQUEST, 0, 32'd0), taken);
    waited = 0;
    while ((count_of(TYPE_STATUS_REPLY, -1) < 1 || packet_open) && waited < DRAIN_LIMIT) begin
      tick();
      waited++;
    end
    if (count_of(TYPE_STATUS_REPLY, -1) < 1) begin
      miss("no reply to the final status request");
    end
    idle(SETTLE_CYCLES);

    // Check the packets in the order they left
    results = 0;
    held_left = -1;
    replies = 0;
    final_busy = 1'b0;
    order = "";
    foreach (packets[i]) begin
      case (packets[i].header[59:56])
        TYPE_RESULT: begin
          results++;
          if (packets[i].header[31:16] == 16'd1) begin
            order = {order, "1"};
            void'(check_result(packets[i], 1, 0, length));
          end else begin
            order = {order, "2"};
            void'(check_result(packets[i], 2, SECOND_ADDRESS, 1));
          end
          if (results == 2) begin
            held_left = packets[i].last_cycle;
          end
        end
        TYPE_STATUS_REPLY: begin
          order = {order, "S"};
          replies++;
          if (packets[i].header !== header(OWN_ID, TYPE_STATUS_REPLY, 1, 32'd0) ||
              packets[i].payload.size() != 1) begin
            miss($sformatf("status reply header %016h", packets[i].header));
            continue;
          end
          status = packets[i].payload[0];
          if ({status[63:2], status[0]} !== '0) begin
            miss($sformatf("status word %016h has fields set other than bit 1", status));
          end
          final_busy = status[1];
        end
        default: begin
          order = {order, "F"};
          miss($sformatf("unexpected packet %016h on the east edge", packets[i].header));
        end
      endcase
    end

    // Judge the results and the final busy bit
    if (count_of(TYPE_RESULT, 1) > 1 || count_of(TYPE_RESULT, 2) > 1) begin
      miss("start taken while the last result word waited");
    end else if (count_of(TYPE_RESULT, 1) != 1 || count_of(TYPE_RESULT, 2) != 1) begin
      miss($sformatf("east packets %s, expected each result once", order == "" ? "-" : order));
    end
    if (replies != 1) begin
      miss($sformatf("%0d status replies to one request", replies));
    end
    if (final_busy) begin
      miss("busy set after the list drained");
    end

    // Confirm that the word still waited when the start could act
    if (start_taken >= 0 && held_left >= 0 && held_left - start_taken < START_MARGIN) begin
      miss($sformatf("last result word left %0d cycles after the start, fewer than %0d", held_left - start_taken,
                     START_MARGIN));
    end

    cases_run++;
    if (misses.size() > 0) begin
      cases_missed++;
      verdict = "MISS";
      foreach (misses[i]) begin
        verdict = {verdict, i == 0 ? " " : "; ", misses[i]};
      end
    end else begin
      verdict = "PASS";
    end
    line = $sformatf("SENDDONE HOLD %0d first=%0d from=%s hold=%0d start=%0d", case_number, length,
                     from_header ? "header" : "last", hold, start);
    line = {line, $sformatf(" low=%0d left=%0d order=%s final=%0d %s", hold_begin < 0 ? -1 : hold_end - hold_begin,
                            start_taken < 0 || held_left < 0 ? -1 : held_left - start_taken,
                            order == "" ? "-" : order, final_busy, verdict)};
    $display("%s", line);
  endtask

  initial begin
    static int lengths [3] = '{1, 3, 6};
    static int window_gaps [3] = '{4, 16, 22};
    static int hold_lengths [3] = '{9, 14, 20};

    // Leave the first reset and load the banks
    $display("send-complete: own chain ID %0d, clock %0.3f ns", OWN_ID, period_ns);
    reset_block();
    east_on = 1'b0;
    load_bank();

    // Sweep the forwarded packet's start with e_ready high
    foreach (lengths[index]) begin
      for (int gap = 0; gap <= 24; gap++) begin
        run_case(lengths[index], gap, READY_HIGH, 0, 0);
      end
    end

    // Hold e_ready low for six cycles from two to six cycles after the forwarded header
    foreach (lengths[index]) begin
      foreach (window_gaps[slot]) begin
        for (int start = 3; start <= 7; start += 2) begin
          run_case(lengths[index], window_gaps[slot], READY_WINDOW, window_gaps[slot] + start, 6);
        end
      end
    end

    // Drop e_ready at random
    foreach (lengths[index]) begin
      for (int gap = 0; gap <= 24; gap += 3) begin
        run_case(lengths[index], gap, READY_RANDOM, 0, 0);
      end
    end

    // Hold the last result word, or the header ahead of it, and start the queue early and late in the hold
    foreach (lengths[index]) begin
      foreach (hold_lengths[slot]) begin
        for (int from_header = 0; from_header <= 1; from_header++) begin
          run_hold_case(lengths[index], from_header, hold_lengths[slot], 2);
          run_hold_case(lengths[index], from_header, hold_lengths[slot], hold_lengths[slot] - START_MARGIN);
        end
      end
    end

    $display("SENDDONE SUMMARY cases=%0d missed=%0d checked=%0d cycles=%0d", cases_run, cases_missed, cases_checked,
             cycle);
    if (cases_missed > 0) begin
      $fatal(1, "%0d of %0d send-complete cases missed", cases_missed, cases_run);
    end
    $finish;
  end

endmodule
