// ---------------------------------------------------------------------------
// ppe_control.sv
// Host register decode, thread control and counters
// ---------------------------------------------------------------------------

module ppe_control #(
    parameter int THREADS = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   block,
    input  logic                   test_mode,

    input  logic                   host_req,
    input  logic                   host_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]            host_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]            host_wdata,
    input  logic [3:0]             host_wstrb,
    output logic                   host_ack,
    output logic                   host_idle,
    output logic [31:0]            host_rdata,
    output logic [1:0]             host_resp,

    output logic                   prog_req,
    output logic                   prog_we,
    output logic [9:0]             prog_index,
    output logic [31:0]            prog_wdata,
    output logic [3:0]             prog_wstrb,
    input  logic                   prog_done,
    input  logic [31:0]            prog_rdata,

    output logic                   scr_req,
    output logic                   scr_we,
    output logic [8:0]             scr_addr,
    output logic [31:0]            scr_wdata,
    output logic [3:0]             scr_wstrb,
    input  logic                   scr_done,
    input  logic [31:0]            scr_rdata,

    output logic                   tbl_req,
    output logic                   tbl_we,
    output logic [9:0]             tbl_index,
    output logic [63:0]            tbl_wdata,
    input  logic                   tbl_done,
    input  logic [63:0]            tbl_rdata,

    output logic [THREADS-1:0]     run,
    output logic [THREADS-1:0]     drain_req,
    output logic [THREADS-1:0]     restart,
    output logic [THREADS*12-1:0]  start_pc,
    input  logic [THREADS-1:0]     drained,
    input  logic [THREADS-1:0]     sleeping,

    output logic [THREADS-1:0]     release_halt,
    output logic [THREADS-1:0]     walk_clear,
    input  logic [THREADS-1:0]     walk_busy,
    input  logic [THREADS-1:0]     held,
    input  logic [THREADS*5-1:0]   held_slot,

    input  logic [THREADS-1:0]     illegal_event,
    input  logic                   frame_event,
    input  logic                   hdr_drop_event,
    input  logic                   halt_drop_event,
    input  logic                   desc_sent_event,

    input  logic                   bist_lock,
    input  logic                   bist_running,
    input  logic                   bist_done,
    input  logic [6:0]             bist_fail,

    output logic                   irq
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_DECERR = 2'b11;

    typedef enum logic [2:0] {
        HOST_IDLE     = 3'd0,
        HOST_DISPATCH = 3'd1,
        HOST_MEMORY   = 3'd2,
        HOST_THREADS  = 3'd3,
        HOST_ACK      = 3'd4
    } host_state_t;

    // -- Request capture and decode ------------------------------------------

    host_state_t host_state;
    logic        request_write;
    logic [12:2] request_addr;
    logic [31:0] request_wdata;
    logic [3:0]  request_wstrb;
    logic        region_program;
    logic        region_table;
    logic        region_scratch;
    logic        region_thread;
    logic        region_global;
    logic        accept;
    logic        request_load;
    logic        request_clk;

    assign accept = host_state == HOST_IDLE && host_req && !block;
    assign request_load = accept;

    ppe_clock_gate u_request_gate (
        .clk     (clk),
        .en      (request_load),
        .test_en (test_mode),
        .gclk    (request_clk)
    );

    // The AXI slave holds the request fields until the acknowledge falls,
    // so an open gate in test mode reloads the same request.
    always_ff @(posedge request_clk) begin
        request_write <= host_write;
        request_addr <= host_addr[12:2];
        request_wdata <= host_wdata;
        request_wstrb <= host_wstrb;
    end

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            region_program <= 1'b0;
            region_table <= 1'b0;
            region_scratch <= 1'b0;
            region_thread <= 1'b0;
            region_global <= 1'b0;
        end else begin
            region_program <= host_addr[15:12] == 4'h0;
            region_table <= host_addr[15:13] == 3'b001;
            region_scratch <= host_addr[15:11] == 5'b01000;
            region_thread <= host_addr[15:8] == 8'h60 && host_addr[7:4] < 4'(THREADS) && !host_addr[3];
            region_global <= host_addr[15:8] == 8'h61 && host_addr[7:2] <= 6'd8;
        end
    end

    logic [3:0] thread_field;
    logic [5:0] global_field;
    logic       upper_word;
    logic       table_stage;

    assign thread_field = request_addr[7:4];
    assign global_field = request_addr[7:2];
    assign upper_word = request_addr[2];
    assign table_stage = region_table && request_write && !upper_word;

    // -- Host state machine --------------------------------------------------

    logic                  memory_done;
    logic [THREADS-1:0]    drain_pending;
    logic [THREADS-1:0]    start_pending;
    logic                  threads_settled;

    assign memory_done = prog_done || scr_done || tbl_done;
    assign threads_settled = drain_pending == '0 && start_pending == '0 && restart == '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_state <= HOST_IDLE;
        end else if (block) begin
            host_state <= HOST_IDLE;
        end else begin
            case (host_state)
                HOST_IDLE: begin
                    if (accept) host_state <= HOST_DISPATCH;
                end
                HOST_DISPATCH: begin
                    if ((region_program || region_table || region_scratch) && !table_stage) host_state <= HOST_MEMORY;
                    else if (region_thread || region_global) host_state <= HOST_THREADS;
                    else host_state <= HOST_ACK;
                end
                HOST_MEMORY: begin
                    if (memory_done) host_state <= HOST_ACK;
                end
                HOST_THREADS: begin
                    if (threads_settled) host_state <= HOST_ACK;
                end
                default: begin
                    if (!host_req) host_state <= HOST_IDLE;
                end
            endcase
        end
    end

    // The core drops ack in the first cycle of rst_block, one cycle before
    // the flops clear.
    assign host_ack = host_state == HOST_ACK && !block;

    // The AXI slave starts its next request only here, since a request that
    // an AXI reset abandoned may still be in progress.
    assign host_idle = host_state == HOST_IDLE;

    // -- Memory clients ------------------------------------------------------

    logic dispatch_memory;

    assign dispatch_memory = host_state == HOST_DISPATCH && !block;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prog_req <= 1'b0;
            scr_req <= 1'b0;
            tbl_req <= 1'b0;
        end else if (block || memory_done) begin
            prog_req <= 1'b0;
            scr_req <= 1'b0;
            tbl_req <= 1'b0;
        end else if (dispatch_memory) begin
            prog_req <= region_program;
            scr_req <= region_scratch;
            tbl_req <= region_table && !table_stage;
        end
    end

    logic [31:0] table_staged;
    logic        table_staged_load;
    logic        table_staged_clk;

    assign table_staged_load = dispatch_memory && table_stage;

    ppe_clock_gate u_table_staged_gate (
        .clk     (clk),
        .en      (table_staged_load),
        .test_en (test_mode),
        .gclk    (table_staged_clk)
    );

    // The hold term stays so that the lower word survives the upper word's
    // request with the gate open in test mode.
    always_ff @(posedge table_staged_clk) begin
        if (table_staged_load) begin
            table_staged <= request_wdata;
        end
    end

    assign prog_we = request_write;
    assign prog_index = request_addr[11:2];
    assign prog_wdata = request_wdata;
    assign prog_wstrb = request_wstrb;

    assign scr_we = request_write;
    assign scr_addr = request_addr[10:2];
    assign scr_wdata = request_wdata;
    assign scr_wstrb = request_wstrb;

    assign tbl_we = request_write;
    assign tbl_index = request_addr[12:3];
    assign tbl_wdata = {request_wdata, table_staged};

    // -- Thread registers ----------------------------------------------------

    logic [9:0]         start_word [THREADS];
    logic [THREADS-1:0] illegal_seen;
    logic [THREADS-1:0] drain_aged;
    logic [THREADS-1:0] drain_finish;
    logic [THREADS-1:0] thread_write;
    logic [THREADS-1:0] run_write;
    logic [THREADS-1:0] halt_request;
    logic [THREADS-1:0] start_request;
    logic               global_write;

    assign global_write = host_state == HOST_DISPATCH && !block && region_global && request_write;

    for (genvar t = 0; t < THREADS; t++) begin : g_thread
        assign thread_write[t] = host_state == HOST_DISPATCH && !block && region_thread && request_write
                                 && thread_field == 4'(t) && !upper_word;
        assign run_write[t] = global_write && global_field == 6'd0 && !bist_lock;
        assign halt_request[t] = (run_write[t] && run[t] && !request_wdata[t]) || (thread_write[t] && run[t]);
        assign start_request[t] = run_write[t] && !run[t] && request_wdata[t];

        // A drain finishes only after drain_req has been seen for a full
        // cycle, so that an instruction selected in the same cycle is counted.
        // Under the BIST lock a walk waiting in the walker cannot move until
        // the exit, and the thread stays halted until a core reset, so the
        // drain does not wait for it.
        assign drain_finish[t] = drain_pending[t] && drain_aged[t] && !restart[t] && drained[t]
                                 && (!walk_busy[t] || bist_lock);

        logic start_word_load;
        logic start_word_clk;

        assign start_word_load = thread_write[t];

        ppe_clock_gate u_start_word_gate (
            .clk     (clk),
            .en      (start_word_load),
            .test_en (test_mode),
            .gclk    (start_word_clk)
        );

        // Hold term kept for test mode, where the gate is open and a later
        // RUN write would otherwise replace the start address
        always_ff @(posedge start_word_clk or negedge rst_n) begin
            if (!rst_n) begin
                start_word[t] <= 10'd0;
            end else if (start_word_load) begin
                start_word[t] <= request_wdata[11:2];
            end
        end

        assign start_pc[t*12 +: 12] = {start_word[t], 2'b00};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= '0;
            drain_pending <= '0;
            drain_aged <= '0;
            start_pending <= '0;
            restart <= '0;
            illegal_seen <= '0;
        end else begin
            drain_aged <= drain_pending;
            restart <= drain_finish | start_request;
            start_pending <= start_request;
            drain_pending <= (drain_pending | halt_request) & ~restart;
            illegal_seen <= (illegal_seen & ~thread_write) | illegal_event;
            if (bist_lock) begin
                run <= '0;
            end else begin
                run <= (run & ~(run_write & halt_request)) | start_pending;
            end
        end
    end

    // The halt actions are pulsed together with restart, while drain_req is
    // still high, so the scheduler never selects the thread with its old PC.
    assign drain_req = drain_pending;
    assign release_halt = restart & drain_pending;
    assign walk_clear = restart & drain_pending;

    // -- Counters ------------------------------------------------------------

    logic [31:0] frames;
    logic [31:0] descriptors;
    logic [31:0] header_drops;
    logic [31:0] halt_drops;
    logic        frames_clk;
    logic        descriptors_clk;
    logic        header_drops_clk;
    logic        halt_drops_clk;

    ppe_clock_gate u_frames_gate (
        .clk     (clk),
        .en      (frame_event),
        .test_en (test_mode),
        .gclk    (frames_clk)
    );

    ppe_clock_gate u_descriptors_gate (
        .clk     (clk),
        .en      (desc_sent_event),
        .test_en (test_mode),
        .gclk    (descriptors_clk)
    );

    ppe_clock_gate u_header_drops_gate (
        .clk     (clk),
        .en      (hdr_drop_event),
        .test_en (test_mode),
        .gclk    (header_drops_clk)
    );

    ppe_clock_gate u_halt_drops_gate (
        .clk     (clk),
        .en      (halt_drop_event),
        .test_en (test_mode),
        .gclk    (halt_drops_clk)
    );

    // Each counter adds its event bit rather than a constant one, so that it
    // still counts events alone when test mode holds its gate open.
    always_ff @(posedge frames_clk or negedge rst_n) begin
        if (!rst_n) begin
            frames <= 32'd0;
        end else begin
            frames <= frames + 32'(frame_event);
        end
    end

    always_ff @(posedge descriptors_clk or negedge rst_n) begin
        if (!rst_n) begin
            descriptors <= 32'd0;
        end else begin
            descriptors <= descriptors + 32'(desc_sent_event);
        end
    end

    always_ff @(posedge header_drops_clk or negedge rst_n) begin
        if (!rst_n) begin
            header_drops <= 32'd0;
        end else begin
            header_drops <= header_drops + 32'(hdr_drop_event);
        end
    end

    always_ff @(posedge halt_drops_clk or negedge rst_n) begin
        if (!rst_n) begin
            halt_drops <= 32'd0;
        end else begin
            halt_drops <= halt_drops + 32'(halt_drop_event);
        end
    end

    // -- Interrupts ----------------------------------------------------------

    logic [3:0] irq_status;
    logic [3:0] irq_mask;
    logic [3:0] irq_set;
    logic [3:0] irq_clear;
    logic       bist_done_last;

    // The edge detector resets to one, so that a BIST result still standing
    // after a core reset raises no interrupt.
    assign irq_set = {bist_done && !bist_done_last, |illegal_event, halt_drop_event, hdr_drop_event};
    assign irq_clear = (global_write && global_field == 6'd1) ? request_wdata[3:0] : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 4'd0;
            irq_mask <= 4'd0;
            bist_done_last <= 1'b1;
            irq <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            if (global_write && global_field == 6'd2) begin
                irq_mask <= request_wdata[3:0];
            end
            bist_done_last <= bist_done;
            irq <= |(irq_status & irq_mask);
        end
    end

    // -- Read data and response ----------------------------------------------

    logic [31:0] register_data;
    logic        prog_read_done;
    logic        scr_read_done;
    logic        tbl_read_done;
    logic        host_rdata_load;
    logic        host_rdata_clk;

    always_comb begin
        register_data = 32'd0;
        if (region_thread) begin
            for (int t = 0; t < THREADS; t++) begin
                if (thread_field == 4'(t)) begin
                    register_data = upper_word
                        ? {15'd0, illegal_seen[t], 3'd0, held[t] ? held_slot[t*5 +: 5] : 5'd0, 5'd0, held[t], sleeping[t], run[t]}
                        : {20'd0, start_word[t], 2'b00};
                end
            end
        end else begin
            case (global_field)
                6'd0:    register_data = 32'(run);
                6'd1:    register_data = {28'd0, irq_status};
                6'd2:    register_data = {28'd0, irq_mask};
                6'd3:    register_data = {17'd0, bist_fail, 5'd0, bist_lock, bist_running, bist_done};
                6'd4:    register_data = frames;
                6'd5:    register_data = descriptors;
                6'd6:    register_data = header_drops;
                6'd7:    register_data = halt_drops;
                default: register_data = 32'(THREADS);
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_resp <= RESP_OKAY;
        end else if (host_state == HOST_DISPATCH) begin
            host_resp <= (region_program || region_table || region_scratch || region_thread || region_global)
                         ? RESP_OKAY : RESP_DECERR;
        end
    end

    assign prog_read_done = prog_req && prog_done && !request_write;
    assign scr_read_done = scr_req && scr_done && !request_write;
    assign tbl_read_done = tbl_req && tbl_done && !request_write;
    assign host_rdata_load = host_state == HOST_DISPATCH || prog_read_done || scr_read_done || tbl_read_done;

    ppe_clock_gate u_host_rdata_gate (
        .clk     (clk),
        .en      (host_rdata_load),
        .test_en (test_mode),
        .gclk    (host_rdata_clk)
    );

    // Hold term kept for test mode, where the gate is open and the read data
    // must last until the AXI slave takes it in HOST_ACK
    always_ff @(posedge host_rdata_clk) begin
        if (host_state == HOST_DISPATCH) begin
            host_rdata <= (region_thread || region_global) && !request_write ? register_data : 32'd0;
        end else if (prog_read_done) begin
            host_rdata <= prog_rdata;
        end else if (scr_read_done) begin
            host_rdata <= scr_rdata;
        end else if (tbl_read_done) begin
            host_rdata <= upper_word ? tbl_rdata[63:32] : tbl_rdata[31:0];
        end
    end

endmodule
