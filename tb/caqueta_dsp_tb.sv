// Caqueta DSP top-level testbench
`timescale 1ns/1ps

module caqueta_dsp_tb;

  localparam int CASE_LINES = 16384;
  localparam int HEADER_LINES = 6;
  localparam int RESET_SETTLE = 8;
  localparam int READY_AFTER_RESET = 30;
  localparam int INITIAL_RESET = 12;
  localparam int STALL_LIMIT = 4000;
  localparam int FORWARD_LATENCY_GOAL = 3;
  localparam real FIR_CYCLES_GOAL = 8.0;
  localparam int TAIL_CYCLES = 40;

  // Case file tags
  localparam logic [7:0] TAG_WORD = 8'h10;
  localparam logic [7:0] TAG_IDLE = 8'h20;
  localparam logic [7:0] TAG_DRAIN = 8'h21;
  localparam logic [7:0] TAG_RESET = 8'h30;
  localparam logic [7:0] TAG_CHAIN = 8'h31;
  localparam logic [7:0] TAG_MARK = 8'h32;
  localparam logic [7:0] TAG_LOST_RESET = 8'h33;
  localparam logic [7:0] TAG_RESET_DONE = 8'h34;
  localparam logic [7:0] TAG_END = 8'h3F;

  localparam int FLAG_RANDOM_WEST = 1;
  localparam int FLAG_RANDOM_EAST = 2;
  localparam int FLAG_MEASURE_FIR = 4;

  localparam int STREAM_NONE = 0;
  localparam int STREAM_OWN = 1;
  localparam int STREAM_FORWARD = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] w_data = '0;
  logic w_valid = 1'b0;
  logic w_sop = 1'b0;
  logic [3:0] chain_id_in = '0;
  logic [7:0] scan_in = '0;
  logic e_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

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

  // Run settings
  string test_name = "workload";
  string case_path = "";
  real period_ns = 1.25;
  int seed = 1;
  int flags = 0;
  int watchdog = 0;

  logic [71:0] case_memory [CASE_LINES];
  int command_count = 0;
  int own_count = 0;
  int forward_count = 0;
  int own_base = 0;
  int forward_base = 0;

  // Driver state
  int cycle = 0;
  int command_index = 0;
  int idle_left = 0;
  bit presenting = 1'b0;
  bit present_forward = 1'b0;
  int reset_left = 0;
  int reset_hold = 0;
  int reset_fall_cycle = 0;
  int reset_release_cycle = 0;
  bit awaiting_ready = 1'b0;
  bit east_hold = 1'b0;
  int reset_delay = 0;
  int reset_cycles = 0;
  bit reset_window = 1'b1;
  int chain_check_from = RESET_SETTLE;
  int last_progress = 0;
  bit commands_done = 1'b0;
  int tail_left = TAIL_CYCLES;
  bit finished = 1'b0;
  bit failed = 1'b0;

  // Scoreboard state
  int own_index = 0;
  int forward_index = 0;
  int stream = STREAM_NONE;
  int forward_taken = 0;
  int arrival_cycle [CASE_LINES];
  bit arrival_clear [CASE_LINES];
  int departure_cycle = -100;
  int last_ready_low = -1;
  bit hold_pending = 1'b0;
  logic [64:0] hold_word = '0;

  // Figures
  int forward_measured = 0;
  int forward_latency_max = 0;
  int fir_first_cycle = -1;
  int fir_last_cycle = -1;
  int fir_outputs = 0;
  bit header_open = 1'b0;
  real mark_time [4];
  bit mark_set [4];

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL test=%s cycle=%0d: %s", test_name, cycle, message);
    end
    failed = 1'b1;
    finished = 1'b1;
  endtask

  function automatic logic [7:0] tag_of(input int line);
    return case_memory[line][71:64];
  endfunction

  function automatic logic [63:0] data_of(input int line);
    return case_memory[line][63:0];
  endfunction

  function automatic logic [64:0] own_word(input int index);
    return {case_memory[own_base + index][64], case_memory[own_base + index][63:0]};
  endfunction

  function automatic logic [64:0] forward_word(input int index);
    return {case_memory[forward_base + index][64], case_memory[forward_base + index][63:0]};
  endfunction

  // Read the case file
  task automatic load_case();
    int handle;
    handle = $fopen(case_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", case_path));
      return;
    end
    $fclose(handle);
    $readmemh(case_path, case_memory);
    if (tag_of(0) !== 8'hA0 || tag_of(1) !== 8'hA1 || tag_of(2) !== 8'hA2 || tag_of(3) !== 8'hA3 ||
        tag_of(4) !== 8'hA4 || tag_of(5) !== 8'hA5) begin
      fail($sformatf("%s has no valid header", case_path));
      return;
    end
    command_count = int'(data_of(0));
    own_count = int'(data_of(1));
    forward_count = int'(data_of(2));
    flags = int'(data_of(3));
    watchdog = int'(data_of(4));
    chain_id_in = data_of(5)[3:0];
    command_index = HEADER_LINES;
    own_base = HEADER_LINES + command_count;
    forward_base = own_base + own_count;
    if (forward_base + forward_count > CASE_LINES) begin
      fail("case file is longer than the case memory");
      return;
    end
    if (tag_of(own_base - 1) !== TAG_END) begin
      fail("case file does not end its commands with END");
      return;
    end
    $display("case %s: %0d commands, %0d own words, %0d forwarded words, watchdog %0d cycles",
             case_path, command_count, own_count, forward_count, watchdog);
  endtask

  // Check one east word against the expected streams
  task automatic observe_east(output bit own_on_link);
    logic [64:0] word;
    bit next_is_payload;
    word = {e_sop, e_data};
    own_on_link = (stream == STREAM_OWN);
    if (e_valid !== 1'b1) begin
      return;
    end

    if (e_sop && header_open) begin
      // The header was classified in an earlier cycle and is held by e_ready
    end else if (e_sop) begin
      if (stream == STREAM_OWN) begin
        fail($sformatf("header %016h inside a packet of the block's own", e_data));
        return;
      end
      if (stream == STREAM_FORWARD) begin
        fail($sformatf("header %016h inside a forwarded packet", e_data));
        return;
      end
      if (forward_index < forward_count && forward_word(forward_index) === word) begin
        stream = STREAM_FORWARD;
      end else if (own_index < own_count && own_word(own_index) === word) begin
        stream = STREAM_OWN;
        own_on_link = 1'b1;
        if ((flags & FLAG_MEASURE_FIR) != 0 && e_data[59:56] == 4'd4) begin
          if (fir_first_cycle < 0) begin
            fir_first_cycle = cycle;
          end else begin
            fir_last_cycle = cycle;
            fir_outputs += int'(e_data[47:32]);
          end
        end
      end else begin
        fail($sformatf("unexpected header %016h, expected forwarded %017h (%0d of %0d) or own %017h (%0d of %0d)",
                       e_data, forward_index < forward_count ? forward_word(forward_index) : 65'h0,
                       forward_index, forward_count, own_index < own_count ? own_word(own_index) : 65'h0,
                       own_index, own_count));
        return;
      end
      header_open = 1'b1;
    end else if (stream == STREAM_OWN) begin
      if (own_word(own_index) !== word) begin
        fail($sformatf("own word %0d is %017h, expected %017h", own_index, word, own_word(own_index)));
        return;
      end
    end else if (stream == STREAM_FORWARD) begin
      if (forward_word(forward_index) !== word) begin
        fail($sformatf("forwarded word %0d is %017h, expected %017h", forward_index, word,
                       forward_word(forward_index)));
        return;
      end
    end else begin
      fail($sformatf("payload word %016h outside any packet", e_data));
      return;
    end

    if (e_ready !== 1'b1) begin
      return;
    end

    // Take the word
    last_progress = cycle;
    header_open = 1'b0;
    if (stream == STREAM_OWN) begin
      own_index++;
      next_is_payload = own_index < own_count && own_word(own_index)[64] == 1'b0;
    end else begin
      take_forward();
      forward_index++;
      next_is_payload = forward_index < forward_count && forward_word(forward_index)[64] == 1'b0;
    end
    if (!next_is_payload) begin
      stream = STREAM_NONE;
    end
  endtask

  // Measure the forward latency of a word that found the east link free
  task automatic take_forward();
    int latency;
    if (forward_index >= forward_taken) begin
      fail($sformatf("forwarded word %0d left before it arrived", forward_index));
      return;
    end
    latency = cycle - arrival_cycle[forward_index];
    if (arrival_clear[forward_index] && last_ready_low < arrival_cycle[forward_index] &&
        departure_cycle <= arrival_cycle[forward_index] + 2) begin
      forward_measured++;
      if (latency > forward_latency_max) begin
        forward_latency_max = latency;
      end
      if (latency > FORWARD_LATENCY_GOAL) begin
        fail($sformatf("forwarded word %0d took %0d cycles with the east link free", forward_index, latency));
      end
    end
    departure_cycle = cycle;
  endtask

  // Check the port rules of this cycle
  task automatic check_ports();
    if (cycle >= RESET_SETTLE) begin
      if ($isunknown(e_valid) || $isunknown(e_sop)) begin
        fail("e_valid or e_sop is unknown");
        return;
      end
      if ($isunknown(w_ready)) begin
        fail("w_ready is unknown");
        return;
      end
    end
    if (cycle >= chain_check_from && chain_id_out !== chain_id_in + 4'd1) begin
      fail($sformatf("chain_id_out is %h with chain_id_in %h", chain_id_out, chain_id_in));
      return;
    end
    if (rst_n == 1'b0 && cycle >= reset_fall_cycle + RESET_SETTLE) begin
      if (w_ready !== 1'b0) begin
        fail("w_ready is high while the link is in reset");
        return;
      end
      if (e_valid !== 1'b0) begin
        fail("e_valid is high while the link is in reset");
        return;
      end
    end
    if (awaiting_ready) begin
      if (w_ready === 1'b1) begin
        awaiting_ready = 1'b0;
        reset_window = 1'b0;
      end else if (cycle > reset_release_cycle + READY_AFTER_RESET) begin
        fail("w_ready stays low after reset");
        return;
      end
    end
    if (hold_pending && !reset_window) begin
      if (e_valid !== 1'b1 || {e_sop, e_data} !== hold_word) begin
        fail("east word changed while e_ready was low");
        return;
      end
    end
  endtask

  task automatic start_reset(input int cycles);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    reset_left = cycles;
    reset_hold = RESET_SETTLE;
    reset_window = 1'b1;
    hold_pending = 1'b0;
    header_open = 1'b0;
  endtask

  // Drive the west edge and run the case commands
  task automatic drive_west(input bit own_on_link);
    logic [7:0] tag;
    bit taken;
    w_valid = 1'b0;
    w_sop = 1'b0;

    if (reset_delay > 0) begin
      reset_delay--;
      if (reset_delay == 0) begin
        start_reset(reset_cycles);
      end
    end
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        reset_release_cycle = cycle;
        awaiting_ready = 1'b1;
        east_hold = 1'b0;
      end
    end
    if (reset_hold > 0) begin
      reset_hold--;
      return;
    end
    if (commands_done) begin
      return;
    end

    tag = tag_of(command_index);
    if (presenting) begin
      w_valid = 1'b1;
      w_sop = tag[0];
      w_data = data_of(command_index);
    end else if ((tag & 8'hF0) == TAG_WORD) begin
      if ((flags & FLAG_RANDOM_WEST) == 0 || $urandom_range(99) >= 25) begin
        presenting = 1'b1;
        present_forward = tag[1];
        w_valid = 1'b1;
        w_sop = tag[0];
        w_data = data_of(command_index);
      end
    end else begin
      run_command(tag);
      return;
    end

    taken = presenting && w_ready === 1'b1;
    if (taken) begin
      last_progress = cycle;
      if (present_forward) begin
        arrival_cycle[forward_taken] = cycle;
        arrival_clear[forward_taken] = !own_on_link && e_ready === 1'b1;
        forward_taken++;
      end
      presenting = 1'b0;
      command_index++;
    end
  endtask

  task automatic run_command(input logic [7:0] tag);
    logic [63:0] data;
    data = data_of(command_index);
    case (tag)
      TAG_IDLE: begin
        if (idle_left == 0) begin
          idle_left = int'(data);
        end
        idle_left--;
        last_progress = cycle;
        if (idle_left == 0) begin
          command_index++;
        end
      end
      TAG_DRAIN: begin
        if (own_index >= int'(data[63:32]) && forward_index >= int'(data[31:0])) begin
          command_index++;
        end
      end
      TAG_RESET: begin
        start_reset(int'(data));
        command_index++;
      end
      TAG_LOST_RESET: begin
        east_hold = 1'b1;
        reset_delay = int'(data[63:32]);
        reset_cycles = int'(data[31:0]);
        command_index++;
      end
      TAG_CHAIN: begin
        chain_id_in = data[3:0];
        chain_check_from = cycle + 3;
        command_index++;
      end
      TAG_MARK: begin
        mark_time[data[1:0]] = $realtime;
        mark_set[data[1:0]] = 1'b1;
        command_index++;
      end
      TAG_RESET_DONE: begin
        if (reset_delay == 0 && reset_left == 0 && !awaiting_ready) begin
          command_index++;
        end
      end
      TAG_END: begin
        commands_done = 1'b1;
      end
      default: begin
        fail($sformatf("unknown case command %02h at line %0d", tag, command_index));
      end
    endcase
  endtask

  // Run one cycle at the falling edge, where every output is settled
  task automatic step();
    bit own_on_link;
    cycle++;
    if (east_hold) begin
      e_ready = 1'b0;
    end else if ((flags & FLAG_RANDOM_EAST) != 0 && cycle > INITIAL_RESET) begin
      e_ready = $urandom_range(99) < 60;
    end else begin
      e_ready = 1'b1;
    end
    if (e_ready == 1'b0) begin
      last_ready_low = cycle;
    end

    check_ports();
    if (finished) return;

    if (cycle >= RESET_SETTLE && !reset_window && !east_hold) begin
      observe_east(own_on_link);
    end else begin
      own_on_link = 1'b0;
    end
    if (finished) return;
    hold_pending = e_valid === 1'b1 && e_ready == 1'b0;
    hold_word = {e_sop, e_data};

    drive_west(own_on_link);
    if (finished) return;

    if (commands_done && own_index >= own_count && forward_index >= forward_count) begin
      tail_left--;
      if (tail_left == 0) begin
        finished = 1'b1;
      end
    end
    if (cycle > watchdog) begin
      fail("watchdog expired");
    end else if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles at command %0d, own %0d of %0d, forwarded %0d of %0d",
                     STALL_LIMIT, command_index, own_index, own_count, forward_index, forward_count));
    end
  endtask

  task automatic report();
    real cycles_per_output;
    if (!failed && (flags & FLAG_MEASURE_FIR) != 0) begin
      if (fir_outputs == 0) begin
        fail("no result packets to measure the FIR throughput");
      end else begin
        cycles_per_output = real'(fir_last_cycle - fir_first_cycle) / fir_outputs;
        $display("FIGURE fir_cycles_per_output %0.2f", cycles_per_output);
        if (cycles_per_output > FIR_CYCLES_GOAL) begin
          fail("the FIR gives fewer than one output every eight cycles");
        end
      end
    end
    if (failed) begin
      $fatal(1, "%s failed", test_name);
    end

    $display("FIGURE cycles %0d", cycle);
    if (forward_measured > 0) begin
      $display("FIGURE forward_latency_cycles %0d", forward_latency_max);
    end
    if (mark_set[0]) $display("FIGURE load_start_ns %0.3f", mark_time[0]);
    if (mark_set[1]) $display("FIGURE load_end_ns %0.3f", mark_time[1]);
    if (mark_set[2]) $display("FIGURE idle_start_ns %0.3f", mark_time[2]);
    if (mark_set[3]) $display("FIGURE idle_end_ns %0.3f", mark_time[3]);
    $display("checked %0d own and %0d forwarded words, %0d forwarded words timed", own_index, forward_index,
             forward_measured);
    $display("BENCH PASS");
  endtask

  // Clock from the period plusarg
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    for (int index = 0; index < 4; index++) begin
      mark_time[index] = 0.0;
      mark_set[index] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      test_name = $sformatf("%s_%0d", test_name, seed);
    end
    void'($urandom(seed));
    case_path = $sformatf("tests/cases/%s.hex", test_name);
    $display("running %s with seed %0d", test_name, seed);

    // Hold reset from the start, with the scan controls off
    rst_n = 1'b0;
    reset_fall_cycle = 0;
    reset_left = INITIAL_RESET;
    reset_hold = RESET_SETTLE;
    load_case();

    while (!finished) begin
      @(negedge clk);
      step();
      if (!finished && command_index >= own_base) begin
        fail("commands ran past END");
      end
      if (cycle % 1000 == 0 && !finished) begin
        $display("cycle %0d: command %0d of %0d, own %0d of %0d, forwarded %0d of %0d", cycle,
                 command_index - HEADER_LINES, command_count, own_index, own_count, forward_index,
                 forward_count);
      end
    end
    report();
    $finish;
  end

endmodule
