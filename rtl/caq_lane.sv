// Lane datapath
module caq_lane (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             lane_active,
    input  logic             cfg_load,
    input  logic [45:0]      cfg_word,
    input  logic             read_valid,
    input  logic [4:0]       read_addr_a,
    input  logic [4:0]       read_addr_b,
    input  logic             restart,
    input  logic [2:0]       par_sel,
    input  logic             result_we,
    input  logic [4:0]       result_addr,
    input  logic [7:0][15:0] param,

    output logic [4:0]       rb_addr_a,
    output logic [4:0]       rb_addr_b,
    input  logic [15:0]      rb_data_a,
    input  logic [15:0]      rb_data_b,
    output logic             rb_we,
    output logic [4:0]       rb_waddr,
    output logic [15:0]      rb_wdata
);

    localparam logic [39:0] ACC_MAX = {1'b0, {39{1'b1}}};
    localparam logic [39:0] ACC_MIN = {1'b1, {39{1'b0}}};

    // Select one of the six sources, one-hot
    function automatic logic [39:0] connect(
        input logic [5:0]  sel,
        input logic [39:0] mul_value,
        input logic [39:0] shf_value,
        input logic [39:0] alu1_value,
        input logic [39:0] alu2_value,
        input logic [39:0] operand_value,
        input logic [39:0] par_value
    );
        connect = ({40{sel[0]}} & mul_value)
                | ({40{sel[1]}} & shf_value)
                | ({40{sel[2]}} & alu1_value)
                | ({40{sel[3]}} & alu2_value)
                | ({40{sel[4]}} & operand_value)
                | ({40{sel[5]}} & par_value);
    endfunction

    // Decode a source code, codes 6 and 7 select zero
    function automatic logic [5:0] source_onehot(input logic [2:0] code);
        source_onehot = 6'b000000;
        case (code)
            3'd0: source_onehot = 6'b000001;
            3'd1: source_onehot = 6'b000010;
            3'd2: source_onehot = 6'b000100;
            3'd3: source_onehot = 6'b001000;
            3'd4: source_onehot = 6'b010000;
            3'd5: source_onehot = 6'b100000;
            default: source_onehot = 6'b000000;
        endcase
    endfunction

    // Compute one ALU result
    function automatic logic [39:0] alu(
        input logic [7:0]  op,
        input logic        subtract,
        input logic [39:0] a,
        input logic [39:0] b
    );
        logic [39:0] b_term;
        logic [39:0] sum;
        logic [39:0] negated;
        logic        overflow;
        logic        less;
        logic        take_sum;
        logic        take_a;
        logic        take_b;
        logic        take_negated;
        logic        take_max;
        logic        take_min;

        b_term = b ^ {40{subtract}};
        sum = a + b_term + {39'd0, subtract};
        negated = ~a + 40'd1;
        overflow = ~(a[39] ^ b_term[39]) & (sum[39] ^ a[39]);
        less = sum[39] ^ overflow;

        take_sum = op[0] | op[1] | (op[7] & ~overflow);
        take_a = op[2] | (op[4] & ~less) | (op[5] & less) | (op[6] & ~a[39]);
        take_b = (op[4] & less) | (op[5] & ~less);
        take_negated = op[3] | (op[6] & a[39]);
        take_max = op[7] & overflow & ~a[39];
        take_min = op[7] & overflow & a[39];

        alu = ({40{take_sum}} & sum)
            | ({40{take_a}} & a)
            | ({40{take_b}} & b)
            | ({40{take_negated}} & negated)
            | ({40{take_max}} & ACC_MAX)
            | ({40{take_min}} & ACC_MIN);
    endfunction

    logic lane_clk;
    logic cfg_clk;

    // Gate the datapath and the configuration
    caq_clock_gate u_lane_gate (
        .clk        (clk),
        .enable     (lane_active | !rst_n),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
    );

    caq_clock_gate u_cfg_gate (
        .clk        (clk),
        .enable     (cfg_load),
        .test_enable(scan_en),
        .gated_clk  (cfg_clk)
    );

    // Configuration registers
    logic [5:0] mul_a_sel;
    logic [5:0] mul_b_sel;
    logic [5:0] shf_a_sel;
    logic [5:0] shf_b_sel;
    logic [5:0] alu1_a_cfg;
    logic [5:0] alu1_b_cfg;
    logic [5:0] alu2_a_cfg;
    logic [5:0] alu2_b_cfg;
    logic [7:0] alu1_op;
    logic [7:0] alu2_op;
    logic       alu1_subtract;
    logic       alu2_subtract;
    logic [3:0] shf_op;
    logic [5:0] shf_amount;
    logic       shf_var;
    logic [3:0] store_sel;
    logic [4:0] scale;

    logic [7:0] alu1_op_next;
    logic [7:0] alu2_op_next;
    logic [5:0] shf_amount_field;

    // Decode the unit functions
    always_comb begin
        alu1_op_next = 8'd1 << cfg_word[26:24];
        alu2_op_next = 8'd1 << cfg_word[29:27];
        shf_amount_field = cfg_word[37:32];
    end

    // Load the configuration at run start
    always_ff @(posedge cfg_clk) begin
        mul_a_sel <= source_onehot(cfg_word[2:0]);
        mul_b_sel <= source_onehot(cfg_word[5:3]);
        shf_a_sel <= source_onehot(cfg_word[8:6]);
        shf_b_sel <= source_onehot(cfg_word[11:9]);
        alu1_a_cfg <= source_onehot(cfg_word[14:12]);
        alu1_b_cfg <= source_onehot(cfg_word[17:15]);
        alu2_a_cfg <= source_onehot(cfg_word[20:18]);
        alu2_b_cfg <= source_onehot(cfg_word[23:21]);
        alu1_op <= alu1_op_next;
        alu2_op <= alu2_op_next;
        alu1_subtract <= alu1_op_next[1] | alu1_op_next[4] | alu1_op_next[5];
        alu2_subtract <= alu2_op_next[1] | alu2_op_next[4] | alu2_op_next[5];
        shf_op <= 4'd1 << cfg_word[31:30];
        shf_amount <= (shf_amount_field > 6'd39) ? 6'd39 : shf_amount_field;
        shf_var <= cfg_word[38];
        store_sel <= 4'd1 << cfg_word[40:39];
        scale <= cfg_word[45:41];
    end

    // Issue bundle registers
    logic       rb_we_q;
    logic       read_valid_q;
    logic [4:0] rb_waddr_q;
    logic [4:0] rb_addr_a_q;
    logic [4:0] rb_addr_b_q;
    logic [2:0] par_sel_q;
    logic [5:0] alu1_a_sel;
    logic [5:0] alu1_b_sel;
    logic [5:0] alu2_a_sel;
    logic [5:0] alu2_b_sel;

    always_ff @(posedge lane_clk) begin
        if (!rst_n) begin
            rb_we_q <= 1'b0;
            read_valid_q <= 1'b0;
        end else begin
            rb_we_q <= result_we;
            read_valid_q <= read_valid;
        end
    end

    // Clear the chained inputs one cycle ahead of a restart cycle
    always_ff @(posedge lane_clk) begin
        rb_waddr_q <= result_addr;
        rb_addr_a_q <= read_addr_a;
        rb_addr_b_q <= read_addr_b;
        par_sel_q <= par_sel;
        alu1_a_sel <= alu1_a_cfg & ~{3'b000, restart, 2'b00};
        alu1_b_sel <= alu1_b_cfg & ~{3'b000, restart, 2'b00};
        alu2_a_sel <= alu2_a_cfg & ~{2'b00, restart, 3'b000};
        alu2_b_sel <= alu2_b_cfg & ~{2'b00, restart, 3'b000};
    end

    assign rb_addr_a = rb_addr_a_q;
    assign rb_addr_b = rb_addr_b_q;

    // Load the operand registers only for issued iterations, they hold through stalls
    logic        operand_clk;
    logic [15:0] rda;
    logic [15:0] rdb;
    logic [15:0] par;

    caq_clock_gate u_operand_gate (
        .clk        (clk),
        .enable     (read_valid_q),
        .test_enable(scan_en),
        .gated_clk  (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        rda <= rb_data_a;
        rdb <= rb_data_b;
    end

    always_ff @(posedge lane_clk) begin
        par <= param[par_sel_q];
    end

    // Unit output registers
    logic [32:0] mul_out;
    logic [39:0] shf_out;
    logic [39:0] alu1_out;
    logic [39:0] alu2_out;

    logic [39:0] mul_value;
    logic [39:0] rda_value;
    logic [39:0] rdb_value;
    logic [39:0] par_value;

    // Sign extend the sources
    assign mul_value = {{7{mul_out[32]}}, mul_out};
    assign rda_value = {{24{rda[15]}}, rda};
    assign rdb_value = {{24{rdb[15]}}, rdb};
    assign par_value = {{24{par[15]}}, par};

    // Connection multiplexer
    logic [39:0] shf_a;
    logic [39:0] alu1_a;
    logic [39:0] alu1_b;
    logic [39:0] alu2_a;
    logic [39:0] alu2_b;
    logic [16:0] mul_a;
    logic [15:0] mul_b;
    logic [5:0]  shf_b;

    assign shf_a = connect(shf_a_sel, mul_value, shf_out, alu1_out, alu2_out, rda_value, par_value);
    assign alu1_a = connect(alu1_a_sel, mul_value, shf_out, alu1_out, alu2_out, rda_value, par_value);
    assign alu1_b = connect(alu1_b_sel, mul_value, shf_out, alu1_out, alu2_out, rdb_value, par_value);
    assign alu2_a = connect(alu2_a_sel, mul_value, shf_out, alu1_out, alu2_out, rda_value, par_value);
    assign alu2_b = connect(alu2_b_sel, mul_value, shf_out, alu1_out, alu2_out, rdb_value, par_value);

    // Narrow inputs of the multiplier and the shift amount
    assign mul_a = ({17{mul_a_sel[0]}} & mul_out[16:0])
                 | ({17{mul_a_sel[1]}} & shf_out[16:0])
                 | ({17{mul_a_sel[2]}} & alu1_out[16:0])
                 | ({17{mul_a_sel[3]}} & alu2_out[16:0])
                 | ({17{mul_a_sel[4]}} & {rda[15], rda})
                 | ({17{mul_a_sel[5]}} & {par[15], par});
    assign mul_b = ({16{mul_b_sel[0]}} & mul_out[15:0])
                 | ({16{mul_b_sel[1]}} & shf_out[15:0])
                 | ({16{mul_b_sel[2]}} & alu1_out[15:0])
                 | ({16{mul_b_sel[3]}} & alu2_out[15:0])
                 | ({16{mul_b_sel[4]}} & rdb)
                 | ({16{mul_b_sel[5]}} & par);
    assign shf_b = ({6{shf_b_sel[0]}} & mul_out[5:0])
                 | ({6{shf_b_sel[1]}} & shf_out[5:0])
                 | ({6{shf_b_sel[2]}} & alu1_out[5:0])
                 | ({6{shf_b_sel[3]}} & alu2_out[5:0])
                 | ({6{shf_b_sel[4]}} & rdb[5:0])
                 | ({6{shf_b_sel[5]}} & par[5:0]);

    // Multiply in two stages, splitting b into bytes
    logic signed [16:0] mul_a_signed;
    logic signed [8:0]  mul_b_low;
    logic signed [7:0]  mul_b_high;
    logic signed [25:0] mul_low_product;
    logic signed [24:0] mul_high_product;
    logic [25:0]        mul_low_q;
    logic [24:0]        mul_high_q;

    assign mul_a_signed = mul_a;
    assign mul_b_low = {1'b0, mul_b[7:0]};
    assign mul_b_high = mul_b[15:8];
    assign mul_low_product = mul_a_signed * mul_b_low;
    assign mul_high_product = mul_a_signed * mul_b_high;

    always_ff @(posedge lane_clk) begin
        mul_low_q <= mul_low_product;
        mul_high_q <= mul_high_product;
        mul_out <= {mul_high_q, 8'd0} + {{7{mul_low_q[25]}}, mul_low_q};
    end

    // Shift amount, limited to 39
    logic [5:0]         shift_request;
    logic [5:0]         shift_count;
    logic signed [40:0] shf_extended;
    logic signed [40:0] shf_right;
    logic [39:0]        shf_left;
    logic [39:0]        shf_rounded;
    logic [39:0]        shf_result;

    assign shift_request = shf_var ? shf_b : shf_amount;
    assign shift_count = (shift_request > 6'd39) ? 6'd39 : shift_request;

    // Shift right with the round bit below the result
    assign shf_extended = {shf_a, 1'b0};
    assign shf_right = shf_extended >>> shift_count;
    assign shf_left = shf_a << shift_count;
    assign shf_rounded = shf_right[40:1] + {39'd0, shf_right[0]};

    assign shf_result = ({40{shf_op[0]}} & shf_a)
                      | ({40{shf_op[1]}} & shf_right[40:1])
                      | ({40{shf_op[2]}} & shf_left)
                      | ({40{shf_op[3]}} & shf_rounded);

    always_ff @(posedge lane_clk) begin
        shf_out <= shf_result;
    end

    // ALU1 and ALU2, the chaining path
    always_ff @(posedge lane_clk) begin
        alu1_out <= alu(alu1_op, alu1_subtract, alu1_a, alu1_b);
        alu2_out <= alu(alu2_op, alu2_subtract, alu2_a, alu2_b);
    end

    // Take the stored unit and shift it by the scale
    logic [39:0]        store_value;
    logic signed [40:0] store_extended;
    logic signed [40:0] store_shifted;
    logic [39:0]        store_q;
    logic               store_round_q;

    assign store_value = ({40{store_sel[0]}} & mul_value)
                       | ({40{store_sel[1]}} & shf_out)
                       | ({40{store_sel[2]}} & alu1_out)
                       | ({40{store_sel[3]}} & alu2_out);
    assign store_extended = {store_value, 1'b0};
    assign store_shifted = store_extended >>> scale;

    always_ff @(posedge lane_clk) begin
        store_q <= store_shifted[40:1];
        store_round_q <= store_shifted[0];
    end

    // Round half up and saturate to 16 bits
    logic [39:0] store_rounded;
    logic        store_high;
    logic        store_low;

    assign store_rounded = store_q + {39'd0, store_round_q};
    assign store_high = !store_rounded[39] && (store_rounded[38:15] != 24'h000000);
    assign store_low = store_rounded[39] && (store_rounded[38:15] != 24'hffffff);

    always_comb begin
        if (store_high) begin
            rb_wdata = 16'h7fff;
        end else if (store_low) begin
            rb_wdata = 16'h8000;
        end else begin
            rb_wdata = store_rounded[15:0];
        end
    end

    assign rb_we = rb_we_q;
    assign rb_waddr = rb_waddr_q;

endmodule
