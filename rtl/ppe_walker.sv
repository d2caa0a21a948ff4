// ---------------------------------------------------------------------------
// ppe_walker.sv
// Shared trie walker, table bank arbiter and rule buffers
// ---------------------------------------------------------------------------

module ppe_walker #(
    parameter int THREADS = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_mode,
    input  logic                   block,

    input  logic                   start,
    input  logic [2:0]             start_thread,
    input  logic [31:0]            start_key,
    input  logic [9:0]             start_root,
    input  logic                   collect,
    input  logic [2:0]             collect_thread,
    input  logic [THREADS-1:0]     clear,

    output logic [THREADS-1:0]     done,
    output logic [THREADS-1:0]     busy,
    output logic [THREADS*32-1:0]  leaf,
    output logic [THREADS*32-1:0]  info,
    output logic [THREADS-1:0]     rule_valid,
    output logic [THREADS*5-1:0]   rule_index,
    output logic [THREADS*256-1:0] rule_data,

    input  logic                   host_tbl_req,
    input  logic                   host_tbl_we,
    input  logic [9:0]             host_tbl_index,
    input  logic [63:0]            host_tbl_wdata,
    output logic                   host_tbl_done,
    output logic [63:0]            host_tbl_rdata,

    output logic                   tbl0_en,
    output logic                   tbl0_we,
    output logic [8:0]             tbl0_addr,
    output logic [63:0]            tbl0_wdata,
    input  logic [63:0]            tbl0_rdata,
    output logic                   tbl1_en,
    output logic                   tbl1_we,
    output logic [8:0]             tbl1_addr,
    output logic [63:0]            tbl1_wdata,
    input  logic [63:0]            tbl1_rdata,

    output logic                   scr_req,
    output logic [8:0]             scr_addr,
    input  logic                   scr_gnt,
    input  logic [31:0]            scr_rdata,

    output logic                   idle
);

    typedef enum logic [2:0] {
        WALK_IDLE   = 3'd0,
        WALK_ISSUE  = 3'd1,
        WALK_WAIT   = 3'd2,
        WALK_EVAL   = 3'd3,
        WALK_FINISH = 3'd4
    } walk_state_t;

    typedef enum logic [1:0] {
        HOST_IDLE  = 2'd0,
        HOST_WAIT  = 2'd1,
        HOST_DONE  = 2'd2
    } host_state_t;

    // -- Request slots -------------------------------------------------------

    logic [THREADS-1:0] request;
    // Rows are written on separate gated clocks. Each row is assigned as a
    // concatenation so that synthesis keeps the array as flops, because its
    // memory mapper takes a single write clock only.
    /* verilator lint_off MULTIDRIVEN */
    logic [31:0]        request_key [THREADS];
    logic [9:0]         request_root [THREADS];
    /* verilator lint_on MULTIDRIVEN */
    logic               pick_valid;
    logic [2:0]         pick_thread;
    logic [31:0]        pick_key;
    logic [9:0]         pick_root;
    logic [2:0]         round_robin;
    logic               walk_pick;

    for (genvar t = 0; t < THREADS; t++) begin : g_request
        logic slot_load;
        logic slot_clk;

        assign slot_load = start && start_thread == 3'(t);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                request[t] <= 1'b0;
            end else if (slot_load) begin
                request[t] <= 1'b1;
            end else if ((walk_pick && pick_thread == 3'(t)) || clear[t]) begin
                request[t] <= 1'b0;
            end
        end

        ppe_clock_gate u_slot_gate (
            .clk     (clk),
            .en      (slot_load),
            .test_en (test_mode),
            .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            {request_key[t], request_root[t]} <= {start_key, start_root};
        end
    end

    // Lowest offset from the round-robin pointer wins.
    always_comb begin
        logic [3:0] candidate;
        pick_valid = 1'b0;
        pick_thread = 3'd0;
        for (int offset = THREADS - 1; offset >= 0; offset--) begin
            candidate = {1'b0, round_robin} + 4'(offset);
            if (candidate >= 4'(THREADS)) begin
                candidate = candidate - 4'(THREADS);
            end
            for (int t = 0; t < THREADS; t++) begin
                if (candidate == 4'(t) && request[t]) begin
                    pick_valid = 1'b1;
                    pick_thread = 3'(t);
                end
            end
        end
    end

    always_comb begin
        pick_key = request_key[0];
        pick_root = request_root[0];
        for (int t = 1; t < THREADS; t++) begin
            if (pick_thread == 3'(t)) begin
                pick_key = request_key[t];
                pick_root = request_root[t];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_robin <= 3'd0;
        end else if (walk_pick) begin
            round_robin <= (pick_thread == 3'(THREADS - 1)) ? 3'd0 : pick_thread + 3'd1;
        end
    end

    // -- Table bank arbitration ----------------------------------------------

    host_state_t host_state;
    logic        host_take;
    logic        host_bank;
    logic        walk_grant;
    logic        walk_issue;
    logic [9:0]  walk_issue_node;

    assign host_take = host_tbl_req && host_state == HOST_IDLE && !block;
    assign walk_grant = !host_take && !block;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_state <= HOST_IDLE;
        end else begin
            case (host_state)
                HOST_IDLE: if (host_take) host_state <= HOST_WAIT;
                HOST_WAIT: host_state <= HOST_DONE;
                default:   host_state <= HOST_IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (host_take) begin
            host_bank <= host_tbl_index[0];
        end
    end

    assign host_tbl_done = host_state == HOST_DONE;
    assign host_tbl_rdata = host_bank ? tbl1_rdata : tbl0_rdata;

    assign tbl0_en = host_take ? !host_tbl_index[0] : walk_issue && !walk_issue_node[0];
    assign tbl1_en = host_take ? host_tbl_index[0] : walk_issue && walk_issue_node[0];
    assign tbl0_we = host_take && host_tbl_we;
    assign tbl1_we = host_take && host_tbl_we;
    assign tbl0_addr = host_take ? host_tbl_index[9:1] : walk_issue_node[9:1];
    assign tbl1_addr = host_take ? host_tbl_index[9:1] : walk_issue_node[9:1];
    assign tbl0_wdata = host_tbl_wdata;
    assign tbl1_wdata = host_tbl_wdata;

    // -- Walk engine ---------------------------------------------------------

    walk_state_t walk_state;
    logic [2:0]  walk_thread;
    logic [31:0] walk_key;
    logic [9:0]  walk_node;
    logic [5:0]  walk_consumed;
    logic        best_hit;
    logic [31:0] best_leaf;
    logic [5:0]  best_length;
    logic        best_rule_valid;
    logic [4:0]  best_rule;
    logic        load_active;
    logic        load_start;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] node_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        node_child;
    logic        node_result;
    logic [2:0]  node_stride;
    logic [9:0]  node_child_base;
    logic        walk_continue;
    logic [7:0]  key_slice;
    logic [9:0]  next_node;

    assign node_word = walk_node[0] ? tbl1_rdata : tbl0_rdata;
    assign node_child = node_word[63];
    assign node_result = node_word[62];
    assign node_stride = node_word[61:59];
    assign node_child_base = node_word[57:48];

    // Stride of the one-cycle path: extract the top stride bits of the key
    // and add them to the child base, nothing else.
    assign walk_continue = node_child && !walk_consumed[5];
    assign key_slice = walk_key[31:24] >> (3'd7 - node_stride);
    assign next_node = node_child_base + {2'b0, key_slice};

    assign walk_pick = walk_state == WALK_IDLE && pick_valid;
    assign walk_issue = walk_grant && (walk_state == WALK_ISSUE || (walk_state == WALK_EVAL && walk_continue));
    assign walk_issue_node = (walk_state == WALK_EVAL) ? next_node : walk_node;
    assign load_start = walk_state == WALK_FINISH && best_rule_valid && !load_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_state <= WALK_IDLE;
        end else begin
            case (walk_state)
                WALK_IDLE: begin
                    if (pick_valid) walk_state <= WALK_ISSUE;
                end
                WALK_ISSUE: begin
                    if (walk_issue) walk_state <= WALK_WAIT;
                end
                WALK_WAIT: begin
                    walk_state <= WALK_EVAL;
                end
                WALK_EVAL: begin
                    if (!walk_continue) walk_state <= WALK_FINISH;
                    else if (walk_issue) walk_state <= WALK_WAIT;
                    else walk_state <= WALK_ISSUE;
                end
                default: begin
                    if (!best_rule_valid || load_start) walk_state <= WALK_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (walk_pick) begin
            walk_thread <= pick_thread;
        end
    end

    // Walk position
    logic walk_load;
    logic walk_clk;

    assign walk_load = walk_pick || (walk_state == WALK_EVAL && walk_continue);

    ppe_clock_gate u_walk_gate (
        .clk     (clk),
        .en      (walk_load),
        .test_en (test_mode),
        .gclk    (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
        if (walk_pick) begin
            walk_key <= pick_key;
            walk_node <= pick_root;
            walk_consumed <= 6'd0;
        end else begin
            walk_key <= walk_key << ({3'b0, node_stride} + 6'd1);
            walk_node <= next_node;
            walk_consumed <= walk_consumed + {3'b0, node_stride} + 6'd1;
        end
    end

    // Best match
    logic best_load;
    logic best_clk;

    assign best_load = walk_pick || (walk_state == WALK_EVAL && node_result);

    ppe_clock_gate u_best_gate (
        .clk     (clk),
        .en      (best_load),
        .test_en (test_mode),
        .gclk    (best_clk)
    );

    always_ff @(posedge best_clk) begin
        if (walk_pick) begin
            best_hit <= 1'b0;
            best_leaf <= 32'd0;
            best_length <= 6'd0;
            best_rule_valid <= 1'b0;
            best_rule <= 5'd0;
        end else begin
            best_hit <= 1'b1;
            best_leaf <= node_word[31:0];
            best_length <= walk_consumed;
            best_rule_valid <= node_word[37];
            best_rule <= node_word[36:32];
        end
    end

    // -- Rule loader ---------------------------------------------------------

    logic [2:0] load_thread;
    logic [4:0] load_rule;
    logic [3:0] load_issued;
    logic       load_request;
    logic       load_grant;
    logic       arrive_first;
    logic       arrive_second;
    logic [2:0] arrive_first_word;
    logic [2:0] arrive_second_word;
    logic       load_complete;

    assign load_request = load_active && !load_issued[3];
    assign load_grant = scr_req && scr_gnt;
    assign load_complete = arrive_second && arrive_second_word == 3'd7;

    assign scr_req = load_request && !block;
    assign scr_addr = {1'b1, load_rule, load_issued[2:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_active <= 1'b0;
            load_issued <= 4'd0;
            arrive_first <= 1'b0;
            arrive_second <= 1'b0;
        end else begin
            if (load_start) begin
                load_active <= 1'b1;
                load_issued <= 4'd0;
            end else if (load_complete) begin
                load_active <= 1'b0;
            end else if (load_grant) begin
                load_issued <= load_issued + 4'd1;
            end
            arrive_first <= load_grant;
            arrive_second <= arrive_first;
        end
    end

    // Rule target
    logic rule_load;
    logic rule_clk;

    assign rule_load = load_start;

    ppe_clock_gate u_rule_gate (
        .clk     (clk),
        .en      (rule_load),
        .test_en (test_mode),
        .gclk    (rule_clk)
    );

    always_ff @(posedge rule_clk) begin
        load_thread <= walk_thread;
        load_rule <= best_rule;
    end

    always_ff @(posedge clk) begin
        arrive_first_word <= load_issued[2:0];
        arrive_second_word <= arrive_first_word;
    end

    // -- Per-thread results --------------------------------------------------

    logic               finish_plain;
    // Rows, and the words of a rule row, are written on separate gated clocks
    // and assigned as concatenations, as the request slots are.
    /* verilator lint_off MULTIDRIVEN */
    logic [31:0]        result_leaf [THREADS];
    logic [31:0]        result_info [THREADS];
    logic [4:0]         result_rule [THREADS];
    logic [255:0]       result_words [THREADS];
    /* verilator lint_on MULTIDRIVEN */

    assign finish_plain = walk_state == WALK_FINISH && !best_rule_valid;

    for (genvar t = 0; t < THREADS; t++) begin : g_result
        logic finish_here;
        logic load_here;
        logic complete_here;

        assign finish_here = (finish_plain || load_start) && walk_thread == 3'(t);
        assign load_here = load_start && walk_thread == 3'(t);
        assign complete_here = load_complete && load_thread == 3'(t);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                done[t] <= 1'b0;
                rule_valid[t] <= 1'b0;
            end else begin
                if (clear[t] || (collect && collect_thread == 3'(t)) || (start && start_thread == 3'(t))) begin
                    done[t] <= 1'b0;
                end else if ((finish_plain && walk_thread == 3'(t)) || complete_here) begin
                    done[t] <= 1'b1;
                end
                if (clear[t] || finish_here) begin
                    rule_valid[t] <= 1'b0;
                end else if (complete_here) begin
                    rule_valid[t] <= 1'b1;
                end
            end
        end

        // Walk result
        logic result_load;
        logic result_clk;

        assign result_load = finish_here;

        ppe_clock_gate u_result_gate (
            .clk     (clk),
            .en      (result_load),
            .test_en (test_mode),
            .gclk    (result_clk)
        );

        always_ff @(posedge result_clk) begin
            {result_leaf[t], result_info[t]} <= {best_leaf, best_hit, 17'b0, best_rule_valid, best_rule, 2'b0, best_length};
        end

        always_ff @(posedge clk) begin
            if (load_here) begin
                result_rule[t] <= best_rule;
            end
        end

        // One gate per rule word, since each word arrives in a cycle of its own.
        for (genvar w = 0; w < 8; w++) begin : g_word
            logic word_load;
            logic word_clk;

            assign word_load = arrive_second && load_thread == 3'(t) && arrive_second_word == 3'(w);

            ppe_clock_gate u_word_gate (
                .clk     (clk),
                .en      (word_load),
                .test_en (test_mode),
                .gclk    (word_clk)
            );

            always_ff @(posedge word_clk) begin
                {result_words[t][w*32 +: 32]} <= scr_rdata;
            end
        end

        assign busy[t] = request[t] || (walk_state != WALK_IDLE && walk_thread == 3'(t)) || (load_active && load_thread == 3'(t));
        assign leaf[t*32 +: 32] = result_leaf[t];
        assign info[t*32 +: 32] = result_info[t];
        assign rule_index[t*5 +: 5] = result_rule[t];
        assign rule_data[t*256 +: 256] = result_words[t];
    end

    // -- Idle ----------------------------------------------------------------

    assign idle = walk_state != WALK_WAIT && walk_state != WALK_EVAL && host_state == HOST_IDLE
                  && !scr_req && !arrive_first && !arrive_second;

endmodule
