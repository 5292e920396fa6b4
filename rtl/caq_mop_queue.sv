// Macro-operation queue
module caq_mop_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        mop_start,
    input  logic [6:0]  mop_base,

    output logic        fetch_req,
    output logic [6:0]  fetch_addr,
    input  logic        fetch_gnt,
    input  logic [63:0] fetch_data,

    output logic [7:0]  owner,
    input  logic        swap_valid,
    input  logic [7:0]  swap_mask,

    output logic        mop_busy,
    output logic [15:0] result_count,

    output logic        lane_active,
    output logic        cfg_load,
    output logic [45:0] cfg_word,
    output logic        read_valid,
    output logic [4:0]  read_addr_a,
    output logic [4:0]  read_addr_b,
    output logic        restart,
    output logic [2:0]  par_sel,
    output logic        result_we,
    output logic [4:0]  result_addr
);

    localparam logic [3:0] OP_END = 4'd0;
    localparam logic [3:0] OP_DEFA = 4'd1;
    localparam logic [3:0] OP_DEFB = 4'd2;
    localparam logic [3:0] OP_RUN = 4'd3;
    localparam logic [3:0] OP_GIVE = 4'd4;

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        SETUP,
        PREP,
        ISSUE,
        DRAIN
    } state_t;

    // Step a ring position by a signed offset of -23 to +22
    function automatic logic [4:0] ring_add(
        input logic [4:0] position,
        input logic [6:0] offset,
        input logic [1:0] files_m1
    );
        logic [7:0] sum;
        logic [4:0] wrap_up;
        logic [4:0] wrap_down;

        sum = {3'b000, position} + {offset[6], offset};
        wrap_up = sum[4:0] + 5'd24;
        wrap_down = sum[4:0] - 5'd24;
        case (files_m1)
            2'd0: ring_add = {2'b00, sum[2:0]};
            2'd1: ring_add = {1'b0, sum[3:0]};
            2'd2: begin
                if (sum[7]) begin
                    ring_add = wrap_up;
                end else if (sum >= 8'd24) begin
                    ring_add = wrap_down;
                end else begin
                    ring_add = sum[4:0];
                end
            end
            default: ring_add = sum[4:0];
        endcase
    endfunction

    // Name the half file of a ring position
    function automatic logic [2:0] half_of(input logic [1:0] first, input logic [4:0] position);
        half_of = 3'(({first, 3'b000} + position) >> 2);
    endfunction

    // Name the register-bank row of a ring position
    function automatic logic [4:0] row_of(input logic [1:0] first, input logic [4:0] position);
        row_of = {first + position[4:3], position[2:0]};
    endfunction

    // Turn a step code into -1, 0 or +1
    function automatic logic [6:0] step_of(input logic [1:0] code);
        case (code)
            2'd1: step_of = 7'd1;
            2'd3: step_of = 7'h7f;
            default: step_of = 7'd0;
        endcase
    endfunction

    // Turn a step code into -4, 0 or +4
    function automatic logic [6:0] stride_of(input logic [1:0] code);
        case (code)
            2'd1: stride_of = 7'd4;
            2'd3: stride_of = 7'h7c;
            default: stride_of = 7'd0;
        endcase
    endfunction

    // Multiply a step by the inner count minus one
    function automatic logic [6:0] span_of(input logic [1:0] code, input logic [2:0] inner_m1);
        case (code)
            2'd1: span_of = {4'd0, inner_m1};
            2'd3: span_of = 7'd0 - {4'd0, inner_m1};
            default: span_of = 7'd0;
        endcase
    endfunction

    // List the half files that a start passes when it moves by a restart step
    function automatic logic [7:0] passed_mask(
        input logic [1:0] first,
        input logic [1:0] files_m1,
        input logic [4:0] start,
        input logic [4:0] step
    );
        logic [2:0] passes;
        logic [2:0] distance;
        logic [7:0] ring_mask;

        // A step that carries the start round a one-file ring releases both half files, including the
        // one the start ends in, because the entries that the next output reads there are a lap newer.
        passes = 3'(({3'b000, start[1:0]} + {1'b0, step[3:0]}) >> 2);
        for (int h = 0; h < 8; h++) begin
            distance = 3'(h) - start[4:2];
            if (3'(h) < start[4:2]) begin
                distance = distance + {files_m1, 1'b0} + 3'd2;
            end
            ring_mask[h] = (3'(h) <= {files_m1, 1'b1}) && (distance < passes);
        end

        // A negative restart step passes nothing
        passed_mask = step[4] ? 8'h00 : (ring_mask << {first, 1'b0});
    endfunction

    // List the half files that one output reads through a pointer
    function automatic logic [7:0] window_mask(
        input logic [1:0] first,
        input logic [4:0] start,
        input logic [4:0] middle,
        input logic [4:0] finish,
        input logic       long_window
    );
        window_mask = (8'd1 << half_of(first, start)) | (8'd1 << half_of(first, finish));
        if (long_window) begin
            window_mask = window_mask | (8'd1 << half_of(first, middle));
        end
    endfunction

    state_t state;
    logic   main_clk;

    // Gate the queue while it is idle
    caq_clock_gate u_main_gate (
        .clk        (clk),
        .enable     (mop_busy | mop_start | swap_valid | !rst_n),
        .test_enable(scan_en),
        .gated_clk  (main_clk)
    );

    assign mop_busy = (state != IDLE);

    // List fetch with a two-entry prefetch buffer
    logic [6:0]  fetch_pc;
    logic [1:0]  slot_valid;
    logic        head_ptr;
    logic        tail_ptr;
    logic        in_flight;
    logic [63:0] slot_q [2];
    logic [63:0] head;
    logic        head_valid;
    logic [1:0]  occupancy;
    logic        pop;
    logic        flush;
    logic        fill;

    assign head = slot_q[head_ptr];
    assign head_valid = slot_valid[head_ptr];
    assign occupancy = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]} + {1'b0, in_flight};
    assign fill = in_flight && !flush;
    assign fetch_req = (state != IDLE) && !flush && ((occupancy < 2'd2) || ((occupancy == 2'd2) && pop));
    assign fetch_addr = fetch_pc;

    for (genvar s = 0; s < 2; s++) begin : g_slot
        logic slot_clk;

        caq_clock_gate u_slot_gate (
            .clk        (clk),
            .enable     (fill && (tail_ptr == 1'(s))),
            .test_enable(scan_en),
            .gated_clk  (slot_clk)
        );

        logic [63:0] data_q;

        always_ff @(posedge slot_clk) begin
            data_q <= fetch_data;
        end

        assign slot_q[s] = data_q;
    end

    always_ff @(posedge main_clk) begin
        if (!rst_n) begin
            fetch_pc <= 7'd0;
            slot_valid <= 2'b00;
            head_ptr <= 1'b0;
            tail_ptr <= 1'b0;
            in_flight <= 1'b0;
        end else begin
            if ((state == IDLE) && mop_start) begin
                fetch_pc <= mop_base;
            end else if (fetch_gnt) begin
                fetch_pc <= fetch_pc + 7'd1;
            end
            in_flight <= fetch_gnt && !flush;
            if (flush) begin
                slot_valid <= 2'b00;
                head_ptr <= 1'b0;
                tail_ptr <= 1'b0;
            end else begin
                if (fill) begin
                    slot_valid[tail_ptr] <= 1'b1;
                    tail_ptr <= !tail_ptr;
                end
                if (pop) begin
                    slot_valid[head_ptr] <= 1'b0;
                    head_ptr <= !head_ptr;
                end
            end
        end
    end

    // Decode the head entry
    logic [3:0] head_op;
    logic [1:0] head_reg;
    logic       decode_now;
    logic       run_seen;
    logic [3:0] def_a_we;
    logic [3:0] def_b_we;
    logic [7:0] give_mask;

    assign head_op = head[63:60];
    assign head_reg = head[59:58];
    assign decode_now = (state == DECODE) && head_valid;
    assign run_seen = decode_now && (head_op == OP_RUN);
    assign flush = decode_now && (head_op == OP_END);
    assign give_mask = (decode_now && (head_op == OP_GIVE)) ? head[7:0] : 8'h00;

    // A RUN stays at the head until its setup has read it
    assign pop = (decode_now && !run_seen) || (state == SETUP);

    for (genvar r = 0; r < 4; r++) begin : g_we
        assign def_a_we[r] = decode_now && (head_op == OP_DEFA) && (head_reg == 2'(r));
        assign def_b_we[r] = decode_now && (head_op == OP_DEFB) && (head_reg == 2'(r));
    end

    // Macro-operation registers
    logic [55:0] def_a [4];
    logic [55:0] def_b [4];
    logic [4:0]  saved_a [4];
    logic [4:0]  saved_b [4];
    logic [4:0]  saved_r [4];
    logic [15:0] saved_count [4];
    logic [1:0]  run_reg;
    logic        write_back;
    logic [4:0]  start_a;
    logic [4:0]  start_b;
    logic [4:0]  result_pos;
    logic [15:0] loop_count;

    for (genvar r = 0; r < 4; r++) begin : g_mop
        logic def_a_clk;
        logic def_b_clk;
        logic pointer_clk;
        logic count_clk;
        logic pointer_we;
        logic count_we;

        assign pointer_we = def_b_we[r] || (write_back && (run_reg == 2'(r)));
        assign count_we = (write_back && (run_reg == 2'(r))) || !rst_n;

        caq_clock_gate u_def_a_gate (
            .clk        (clk),
            .enable     (def_a_we[r]),
            .test_enable(scan_en),
            .gated_clk  (def_a_clk)
        );

        caq_clock_gate u_def_b_gate (
            .clk        (clk),
            .enable     (def_b_we[r]),
            .test_enable(scan_en),
            .gated_clk  (def_b_clk)
        );

        caq_clock_gate u_pointer_gate (
            .clk        (clk),
            .enable     (pointer_we),
            .test_enable(scan_en),
            .gated_clk  (pointer_clk)
        );

        caq_clock_gate u_count_gate (
            .clk        (clk),
            .enable     (count_we),
            .test_enable(scan_en),
            .gated_clk  (count_clk)
        );

        logic [55:0] def_a_q;
        logic [55:0] def_b_q;
        logic [4:0]  saved_a_q;
        logic [4:0]  saved_b_q;
        logic [4:0]  saved_r_q;
        logic [15:0] saved_count_q;

        always_ff @(posedge def_a_clk) begin
            def_a_q <= head[55:0];
        end

        always_ff @(posedge def_b_clk) begin
            def_b_q <= head[55:0];
        end

        // Set the pointers by DEFB or save them after a run
        always_ff @(posedge pointer_clk) begin
            if (write_back) begin
                saved_a_q <= start_a;
                saved_b_q <= start_b;
                saved_r_q <= result_pos;
            end else begin
                saved_a_q <= head[8:4];
                saved_b_q <= head[24:20];
                saved_r_q <= head[40:36];
            end
        end

        // Clear the loop counters at reset so that a RUN before any definition issues nothing
        always_ff @(posedge count_clk) begin
            if (!rst_n) begin
                saved_count_q <= 16'd0;
            end else begin
                saved_count_q <= loop_count;
            end
        end

        assign def_a[r] = def_a_q;
        assign def_b[r] = def_b_q;
        assign saved_a[r] = saved_a_q;
        assign saved_b[r] = saved_b_q;
        assign saved_r[r] = saved_r_q;
        assign saved_count[r] = saved_count_q;
    end

    // Definition of the running register
    logic [55:0] run_def_a;
    logic [55:0] run_def_b;

    assign run_def_a = def_a[run_reg];
    assign run_def_b = def_b[run_reg];
    assign cfg_word = run_def_a[45:0];

    // Copy the fields that the issue stage uses at run setup
    logic       setup_clk;
    logic [1:0] a_first;
    logic [1:0] a_files_m1;
    logic [1:0] a_step;
    logic [6:0] a_restart;
    logic [1:0] b_first;
    logic [1:0] b_files_m1;
    logic [1:0] b_step;
    logic [6:0] b_restart;
    logic [1:0] r_first;
    logic [1:0] r_files_m1;
    logic [6:0] r_step;
    logic [2:0] p_start;
    logic [1:0] p_step;
    logic [2:0] inner_m1;
    logic [1:0] release_sel;
    logic [3:0] acc_delay;
    logic [3:0] store_delay;
    logic [1:0] par_delay;

    caq_clock_gate u_setup_gate (
        .clk        (clk),
        .enable     (state == SETUP),
        .test_enable(scan_en),
        .gated_clk  (setup_clk)
    );

    // A store delay of 0 acts as 1
    always_ff @(posedge setup_clk) begin
        a_first <= run_def_b[1:0];
        a_files_m1 <= run_def_b[3:2];
        a_step <= run_def_b[10:9];
        a_restart <= {{2{run_def_b[15]}}, run_def_b[15:11]};
        b_first <= run_def_b[17:16];
        b_files_m1 <= run_def_b[19:18];
        b_step <= run_def_b[26:25];
        b_restart <= {{2{run_def_b[31]}}, run_def_b[31:27]};
        r_first <= run_def_b[33:32];
        r_files_m1 <= run_def_b[35:34];
        r_step <= {{2{run_def_b[45]}}, run_def_b[45:41]};
        p_start <= run_def_b[48:46];
        p_step <= run_def_b[50:49];
        inner_m1 <= run_def_b[53:51];
        release_sel <= run_def_b[55:54];
        acc_delay <= run_def_a[49:46];
        store_delay <= (run_def_a[53:50] == 4'd0) ? 4'd1 : run_def_a[53:50];
        par_delay <= run_def_a[55:54];
    end

    // Next-output positions and the half files they need
    logic [6:0] a_offset_start;
    logic [6:0] a_offset_middle;
    logic [6:0] a_offset_finish;
    logic [6:0] b_offset_start;
    logic [6:0] b_offset_middle;
    logic [6:0] b_offset_finish;
    logic [6:0] r_offset;
    logic [4:0] a_next_start;
    logic [4:0] a_next_middle;
    logic [4:0] a_next_finish;
    logic [4:0] b_next_start;
    logic [4:0] b_next_middle;
    logic [4:0] b_next_finish;
    logic [4:0] r_next;
    logic [7:0] next_mask;

    assign a_next_start = ring_add(start_a, a_offset_start, a_files_m1);
    assign a_next_middle = ring_add(start_a, a_offset_middle, a_files_m1);
    assign a_next_finish = ring_add(start_a, a_offset_finish, a_files_m1);
    assign b_next_start = ring_add(start_b, b_offset_start, b_files_m1);
    assign b_next_middle = ring_add(start_b, b_offset_middle, b_files_m1);
    assign b_next_finish = ring_add(start_b, b_offset_finish, b_files_m1);
    assign r_next = ring_add(result_pos, r_offset, r_files_m1);

    assign next_mask = window_mask(a_first, a_next_start, a_next_middle, a_next_finish, inner_m1[2])
                     | window_mask(b_first, b_next_start, b_next_middle, b_next_finish, inner_m1[2]);

    // Iteration steps
    logic [4:0] pos_a;
    logic [4:0] pos_b;
    logic [2:0] pos_p;
    logic [2:0] iteration;
    logic [4:0] pos_a_step;
    logic [4:0] pos_b_step;
    logic [2:0] pos_p_step;
    logic [2:0] p_direction;

    assign pos_a_step = ring_add(pos_a, step_of(a_step), a_files_m1);
    assign pos_b_step = ring_add(pos_b, step_of(b_step), b_files_m1);
    always_comb begin
        case (p_step)
            2'd1: p_direction = 3'd1;
            2'd3: p_direction = 3'd7;
            default: p_direction = 3'd0;
        endcase
    end

    assign pos_p_step = pos_p + p_direction;

    // The issue decision runs two cycles ahead of the register-bank read, so it
    // treats a half file as released as soon as its release is in the pipeline.
    logic [7:0] ring_release;
    logic [7:0] ring_release_1;
    logic [7:0] ring_release_2;
    logic [7:0] result_release_1;
    logic [7:0] result_release_2;
    logic [7:0] owned;
    logic [7:0] need_mask;
    logic [2:0] result_half;
    logic [7:0] result_pending;
    logic [7:0] result_free;

    assign owned = owner & ~(ring_release_1 | ring_release_2 | result_release_1 | result_release_2);

    // A result half file with a hand-back pending counts as not owned
    assign result_free = owned & ~result_pending;

    // Issue decision
    logic discrete;
    logic output_done;
    logic at_boundary;
    logic last_iteration;
    logic more_outputs;
    logic owner_ok;
    logic issue;
    logic finish;

    assign at_boundary = (iteration == 3'd0);
    assign last_iteration = (iteration == inner_m1);
    assign more_outputs = (loop_count != 16'd0) && !(discrete && output_done);
    assign owner_ok = ((need_mask & ~owned) == 8'h00) && result_free[result_half];
    assign issue = (state == ISSUE) && (!at_boundary || (more_outputs && owner_ok));
    assign finish = (state == ISSUE) && at_boundary && !more_outputs;
    assign write_back = finish;

    // Hand back every half file that the release pointer's start passes
    logic [7:0] a_passed;
    logic [7:0] b_passed;

    assign a_passed = passed_mask(a_first, a_files_m1, start_a, a_restart[4:0]);
    assign b_passed = passed_mask(b_first, b_files_m1, start_b, b_restart[4:0]);

    always_comb begin
        ring_release = 8'h00;
        if (issue && last_iteration) begin
            if (release_sel == 2'd1) begin
                ring_release = a_passed;
            end
            if (release_sel == 2'd2) begin
                ring_release = b_passed;
            end
        end
    end

    // Mark a result half file whose hand-back at write is still to come
    logic [7:0] pending_set;

    always_comb begin
        pending_set = 8'h00;
        if (issue && last_iteration && (half_of(r_first, result_pos) != half_of(r_first, r_next))) begin
            pending_set = 8'd1 << half_of(r_first, result_pos);
        end
    end

    // Working pointers and counter of the running register
    always_ff @(posedge main_clk) begin
        if (state == SETUP) begin
            if (head[56]) begin
                start_a <= run_def_b[8:4];
                pos_a <= run_def_b[8:4];
                start_b <= run_def_b[24:20];
                pos_b <= run_def_b[24:20];
                result_pos <= run_def_b[40:36];
            end else begin
                start_a <= saved_a[run_reg];
                pos_a <= saved_a[run_reg];
                start_b <= saved_b[run_reg];
                pos_b <= saved_b[run_reg];
                result_pos <= saved_r[run_reg];
            end
            if (head[55]) begin
                loop_count <= head[15:0];
            end else begin
                loop_count <= saved_count[run_reg];
            end
            discrete <= head[57];
            output_done <= 1'b0;
            iteration <= 3'd0;
            pos_p <= run_def_b[48:46];
        end else if (issue) begin
            if (last_iteration) begin
                iteration <= 3'd0;
                start_a <= a_next_start;
                pos_a <= a_next_start;
                start_b <= b_next_start;
                pos_b <= b_next_start;
                result_pos <= r_next;
                pos_p <= p_start;
                loop_count <= loop_count - 16'd1;
                output_done <= 1'b1;
            end else begin
                iteration <= iteration + 3'd1;
                pos_a <= pos_a_step;
                pos_b <= pos_b_step;
                pos_p <= pos_p_step;
            end
        end
    end

    // Load the offsets of the first output at setup and those of each restart after it
    always_ff @(posedge main_clk) begin
        if (state == SETUP) begin
            a_offset_start <= 7'd0;
            a_offset_middle <= stride_of(run_def_b[10:9]);
            a_offset_finish <= span_of(run_def_b[10:9], run_def_b[53:51]);
            b_offset_start <= 7'd0;
            b_offset_middle <= stride_of(run_def_b[26:25]);
            b_offset_finish <= span_of(run_def_b[26:25], run_def_b[53:51]);
            r_offset <= 7'd0;
        end else if (state == PREP) begin
            a_offset_start <= a_restart;
            a_offset_middle <= a_restart + stride_of(a_step);
            a_offset_finish <= a_restart + span_of(a_step, inner_m1);
            b_offset_start <= b_restart;
            b_offset_middle <= b_restart + stride_of(b_step);
            b_offset_finish <= b_restart + span_of(b_step, inner_m1);
            r_offset <= r_step;
        end
    end

    always_ff @(posedge main_clk) begin
        if ((state == PREP) || (issue && last_iteration)) begin
            need_mask <= next_mask;
            result_half <= half_of(r_first, r_next);
        end
    end

    // Issue register
    logic       issue_valid;
    logic       issue_first;
    logic       issue_last;
    logic [2:0] par_index;

    always_ff @(posedge main_clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_first <= 1'b0;
            issue_last <= 1'b0;
        end else begin
            issue_valid <= issue;
            issue_first <= issue && at_boundary;
            issue_last <= issue && last_iteration;
        end
    end

    assign read_valid = issue_valid;

    always_ff @(posedge main_clk) begin
        if (issue) begin
            read_addr_a <= row_of(a_first, pos_a);
            read_addr_b <= row_of(b_first, pos_b);
            par_index <= pos_p;
        end
    end

    // Restart, parameter and store delay lines
    logic [14:0] restart_line;
    logic [14:0] store_line;
    logic [2:0]  par_line [3];

    logic [14:0] restart_insert;
    logic [14:0] store_insert;

    // Enter each flag at its delay so that the lines shift without a tap multiplexer
    assign restart_insert = (issue_first && (acc_delay != 4'd0)) ? (15'd1 << (acc_delay - 4'd1)) : 15'd0;
    assign store_insert = issue_last ? (15'd1 << (store_delay - 4'd1)) : 15'd0;

    always_ff @(posedge main_clk) begin
        if (!rst_n) begin
            restart_line <= 15'd0;
            store_line <= 15'd0;
        end else begin
            restart_line <= {1'b0, restart_line[14:1]} | restart_insert;
            store_line <= {1'b0, store_line[14:1]} | store_insert;
        end
    end

    always_ff @(posedge main_clk) begin
        par_line[0] <= par_index;
        par_line[1] <= par_line[0];
        par_line[2] <= par_line[1];
    end

    assign restart = (acc_delay == 4'd0) ? issue_first : restart_line[0];
    always_comb begin
        case (par_delay)
            2'd0: par_sel = par_index;
            2'd1: par_sel = par_line[0];
            2'd2: par_sel = par_line[1];
            default: par_sel = par_line[2];
        endcase
    end

    // Store side result pointer and the result release rule
    logic       store_take;
    logic [4:0] write_pos;
    logic [4:0] write_next;
    logic       write_done;

    assign store_take = store_line[0];
    assign write_next = ring_add(write_pos, r_step, r_files_m1);

    always_ff @(posedge main_clk) begin
        if (state == SETUP) begin
            if (head[56]) begin
                write_pos <= run_def_b[40:36];
            end else begin
                write_pos <= saved_r[run_reg];
            end
        end else if (store_take) begin
            write_pos <= write_next;
        end
        if (store_take) begin
            result_addr <= row_of(r_first, write_pos);
        end
    end

    // Release a result half file in the cycle that the lanes write its last result
    always_ff @(posedge main_clk) begin
        if (!rst_n) begin
            result_we <= 1'b0;
            write_done <= 1'b0;
            result_release_1 <= 8'h00;
            result_release_2 <= 8'h00;
            ring_release_1 <= 8'h00;
            ring_release_2 <= 8'h00;
        end else begin
            result_we <= store_take;
            write_done <= result_we;
            if (store_take && (half_of(r_first, write_next) != half_of(r_first, write_pos))) begin
                result_release_1 <= 8'd1 << half_of(r_first, write_pos);
            end else begin
                result_release_1 <= 8'h00;
            end
            result_release_2 <= result_release_1;
            ring_release_1 <= ring_release;
            ring_release_2 <= ring_release_1;
        end
    end

    // Pending result hand-backs, cleared as the owner changes
    always_ff @(posedge main_clk) begin
        if (!rst_n) begin
            result_pending <= 8'h00;
        end else begin
            result_pending <= (result_pending & ~result_release_2) | pending_set;
        end
    end

    // Owners and the result counter
    always_ff @(posedge main_clk) begin
        if (!rst_n) begin
            owner <= 8'h00;
            result_count <= 16'd0;
        end else begin
            owner <= (owner | (swap_valid ? swap_mask : 8'h00)) & ~(ring_release_2 | result_release_2 | give_mask);
            result_count <= result_count + {15'd0, write_done};
        end
    end

    // Queue state
    logic pipe_busy;
    logic state_run;

    // Wait for pending restarts as well as results, so that a late restart never reaches the next run
    assign pipe_busy = issue_valid || (restart_line != 15'd0) || (store_line != 15'd0) || result_we || write_done;

    state_t state_next;

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (mop_start) begin
                    state_next = DECODE;
                end
            end
            DECODE: begin
                if (flush) begin
                    state_next = IDLE;
                end else if (run_seen) begin
                    state_next = SETUP;
                end
            end
            SETUP: state_next = PREP;
            PREP: state_next = ISSUE;
            ISSUE: begin
                if (finish) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (!pipe_busy) begin
                    state_next = DECODE;
                end
            end
            default: state_next = IDLE;
        endcase
    end

    assign state_run = (state_next == SETUP) || (state_next == PREP) || (state_next == ISSUE) || (state_next == DRAIN);

    always_ff @(posedge main_clk) begin
        if (!rst_n) begin
            state <= IDLE;
            lane_active <= 1'b0;
            cfg_load <= 1'b0;
        end else begin
            state <= state_next;
            lane_active <= state_run;
            cfg_load <= (state_next == SETUP);
        end
        if (run_seen) begin
            run_reg <= head_reg;
        end
    end

endmodule
