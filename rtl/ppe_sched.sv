// ---------------------------------------------------------------------------
// ppe_sched.sv
// Thread select, fetch and pair lock
// ---------------------------------------------------------------------------

module ppe_sched #(
    parameter int THREADS = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,
    input  logic                  rst_block,
    input  logic                  bist_hold,
    input  logic                  bist_lock,

    input  logic [THREADS-1:0]    run,
    input  logic [THREADS-1:0]    drain_req,
    input  logic [THREADS-1:0]    restart,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [THREADS*12-1:0] start_pc,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [THREADS-1:0]    sleeping,

    input  logic [THREADS-1:0]    ex_busy,
    input  logic [9:0]            redirect_word,
    input  logic [8:0]            redirect_row0,
    input  logic                  pc_write,
    input  logic [9:0]            pc_write_word,
    input  logic [8:0]            pc_write_row0,
    input  logic                  replay,
    input  logic [2:0]            replay_wait,
    input  logic                  slot_avail,
    input  logic [THREADS-1:0]    walk_done,
    input  logic                  desc_space,

    input  logic                  prog_req,
    input  logic                  prog_we,
    input  logic [9:0]            prog_index,
    input  logic [31:0]           prog_wdata,
    input  logic [3:0]            prog_wstrb,
    output logic                  prog_done,
    output logic [31:0]           prog_rdata,
    output logic                  prog_busy,
    input  logic                  scr_waiting,

    output logic                  prog0_en,
    output logic                  prog0_we,
    output logic [8:0]            prog0_addr,
    output logic [31:0]           prog0_wdata,
    output logic [3:0]            prog0_wmask,
    input  logic [31:0]           prog0_rdata,
    output logic                  prog1_en,
    output logic                  prog1_we,
    output logic [8:0]            prog1_addr,
    output logic [31:0]           prog1_wdata,
    output logic [3:0]            prog1_wmask,
    input  logic [31:0]           prog1_rdata,

    output logic [THREADS-1:0]    if_busy,
    output logic                  id_valid,
    output logic                  id_second,
    output logic [2:0]            id_thread,
    output logic [THREADS-1:0]    id_busy,
    output logic [9:0]            id_pc,
    output logic [31:0]           id_inst,
    output logic [31:0]           id_next
);

    localparam logic [6:0] OP_CUSTOM1 = 7'b0101011;

    // Rows are written on separate gated clocks.
    /* verilator lint_off MULTIDRIVEN */
    logic [9:0]         pc_word [THREADS];
    logic [8:0]         pc_row0 [THREADS];
    /* verilator lint_on MULTIDRIVEN */
    logic [2:0]         sleep_wait [THREADS];
    logic [THREADS-1:0] ready;
    logic [THREADS-1:0] above;
    logic [THREADS-1:0] pick;
    logic [THREADS-1:0] grant;
    logic [2:0]         grant_thread;
    logic               starve;
    logic               hold;
    logic               fetch_want;
    logic               ts_fire;
    logic               host_open;
    logic               host_slot;
    logic               host_grant;

    // -- Thread state -------------------------------------------------------

    for (genvar t = 0; t < THREADS; t++) begin : g_thread
        logic [9:0] start_word;
        logic [8:0] start_row0;
        logic       pc_load;
        logic       pc_clk;

        assign start_word = start_pc[t*12+2 +: 10];
        assign start_row0 = 9'((start_word + 10'd1) >> 1);
        assign pc_load = restart[t] || (pc_write && ex_busy[t]);

        ppe_clock_gate u_pc_gate (
            .clk     (clk),
            .en      (pc_load),
            .test_en (test_mode),
            .gclk    (pc_clk)
        );

        always_ff @(posedge pc_clk or negedge rst_n) begin
            if (!rst_n) begin
                pc_word[t] <= 10'd0;
                pc_row0[t] <= 9'd0;
            end else if (restart[t]) begin
                pc_word[t] <= start_word;
                pc_row0[t] <= start_row0;
            end else begin
                pc_word[t] <= pc_write_word;
                pc_row0[t] <= pc_write_row0;
            end
        end

        // Wait bits are {descriptor space, walk done, header slot}.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                sleep_wait[t] <= 3'd0;
            end else if (restart[t] || !run[t]) begin
                sleep_wait[t] <= 3'd0;
            end else if (replay && ex_busy[t]) begin
                sleep_wait[t] <= replay_wait;
            end else begin
                sleep_wait[t] <= sleep_wait[t] & ~{desc_space, walk_done[t], slot_avail};
            end
        end

        assign sleeping[t] = sleep_wait[t] != 3'd0;

        // A thread whose instruction replays in EX this cycle must not fetch
        // the next one, because its PC stays on the replayed instruction.
        assign ready[t] = run[t] && !drain_req[t] && !restart[t] && !sleeping[t] && !bist_lock
                       && !if_busy[t] && !id_busy[t] && !(replay && ex_busy[t]);
    end

    // -- Round robin --------------------------------------------------------

    assign pick = ((ready & above) != '0) ? (ready & above) : ready;
    assign grant = pick & (~pick + THREADS'(1));

    always_comb begin
        grant_thread = 3'd0;
        for (int t = 0; t < THREADS; t++) begin
            if (grant[t]) begin
                grant_thread = grant_thread | 3'(t);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            above <= '1;
        end else if (ts_fire) begin
            above <= ~((grant << 1) - THREADS'(1));
        end
    end

    // -- Fetch address ------------------------------------------------------

    logic       from_ex;
    logic [9:0] chosen_word;
    logic [8:0] chosen_row0;
    logic [9:0] fetch_word;
    logic [8:0] fetch_row0;

    always_comb begin
        chosen_word = 10'd0;
        chosen_row0 = 9'd0;
        for (int t = 0; t < THREADS; t++) begin
            chosen_word = chosen_word | (pc_word[t] & {10{grant[t]}});
            chosen_row0 = chosen_row0 | (pc_row0[t] & {9{grant[t]}});
        end
    end

    // The thread in EX resolves its next PC this cycle, so the redirect is
    // the last select before the bank address.
    assign from_ex = (grant & ex_busy) != '0;
    assign fetch_word = from_ex ? redirect_word : chosen_word;
    assign fetch_row0 = from_ex ? redirect_row0 : chosen_row0;

    // -- Pair lock ----------------------------------------------------------

    logic [31:0] fetch_inst;
    logic [31:0] pair_word;

    assign fetch_inst = id_pc[0] ? prog1_rdata : prog0_rdata;
    assign id_next = id_pc[0] ? prog0_rdata : prog1_rdata;
    assign id_inst = id_second ? pair_word : fetch_inst;

    // The first word of a pair holds TS and IF for one cycle. No bank is read
    // in that cycle, so the macros keep the word already fetched for IF.
    assign hold = id_valid && !id_second && fetch_inst[6:0] == OP_CUSTOM1;

    always_ff @(posedge clk) begin
        if (hold) begin
            pair_word <= id_next;
        end
    end

    // -- Issue --------------------------------------------------------------

    assign fetch_want = ready != '0 && !starve;
    assign ts_fire = fetch_want && !hold && !bist_hold && !rst_block;

    logic [2:0] if_thread;
    logic [9:0] if_pc;
    logic       if_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            if_valid <= 1'b0;
            if_busy <= '0;
            id_valid <= 1'b0;
            id_busy <= '0;
            id_second <= 1'b0;
        end else begin
            if (!hold) begin
                if_valid <= ts_fire;
                if_busy <= ts_fire ? grant : '0;
            end
            id_valid <= hold || if_valid;
            id_busy <= hold ? id_busy : if_busy;
            id_second <= hold;
        end
    end

    always_ff @(posedge clk) begin
        if (!hold) begin
            if_thread <= grant_thread;
            if_pc <= fetch_word;
        end
        id_thread <= hold ? id_thread : if_thread;
        id_pc <= hold ? id_pc + 10'd1 : if_pc;
    end

    // -- Host access --------------------------------------------------------

    logic host_sent;
    logic host_bank_sent;
    logic host_bank_done;

    assign host_slot = prog_req && host_open && !fetch_want && !bist_hold && !rst_block;
    assign host_grant = host_slot && !hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_open <= 1'b1;
            host_sent <= 1'b0;
            prog_done <= 1'b0;
        end else begin
            host_sent <= host_grant;
            prog_done <= host_sent;
            if (host_grant) begin
                host_open <= 1'b0;
            end else if (!host_sent && !prog_done && !prog_req) begin
                host_open <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        host_bank_sent <= prog_index[0];
        host_bank_done <= host_bank_sent;
    end

    assign prog_rdata = host_bank_done ? prog1_rdata : prog0_rdata;
    assign prog_busy = host_sent || prog_done;

    // -- Host bubble --------------------------------------------------------

    logic       host_waiting;
    logic [3:0] wait_count;

    assign host_waiting = (prog_req && host_open && !host_grant) || scr_waiting;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_count <= 4'd0;
            starve <= 1'b0;
        end else if (!host_waiting) begin
            wait_count <= 4'd0;
            starve <= 1'b0;
        end else begin
            if (wait_count != 4'd15) begin
                wait_count <= wait_count + 4'd1;
            end
            if (wait_count == 4'd15) begin
                starve <= 1'b1;
            end
        end
    end

    // -- Program banks ------------------------------------------------------

    assign prog0_en = ts_fire || (host_grant && !prog_index[0]);
    assign prog1_en = ts_fire || (host_grant && prog_index[0]);
    assign prog0_we = host_slot && prog_we;
    assign prog1_we = host_slot && prog_we;
    assign prog0_addr = host_slot ? prog_index[9:1] : fetch_row0;
    assign prog1_addr = host_slot ? prog_index[9:1] : fetch_word[9:1];
    assign prog0_wdata = prog_wdata;
    assign prog1_wdata = prog_wdata;
    assign prog0_wmask = prog_wstrb;
    assign prog1_wmask = prog_wstrb;

endmodule
