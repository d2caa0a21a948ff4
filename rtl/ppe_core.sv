// ---------------------------------------------------------------------------
// ppe_core.sv
// Wombat-PPE core with pipeline, packet I/O and control
// ---------------------------------------------------------------------------

module ppe_core #(
    parameter int THREADS = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_block,
    input  logic        test_mode,

    input  logic        hdr_valid,
    output logic        hdr_ready,
    input  logic [31:0] hdr_data,
    input  logic        hdr_last,
    input  logic        hdr_port,
    input  logic [10:0] hdr_len,

    output logic        desc_valid,
    input  logic        desc_ready,
    output logic [63:0] desc_data,

    input  logic        host_req,
    input  logic        host_write,
    input  logic [15:0] host_addr,
    input  logic [31:0] host_wdata,
    input  logic [3:0]  host_wstrb,
    output logic        host_ack,
    output logic        host_idle,
    output logic [31:0] host_rdata,
    output logic [1:0]  host_resp,

    input  logic        bist_hold,
    output logic        core_idle,
    input  logic        bist_lock,
    input  logic        bist_running,
    input  logic        bist_done,
    input  logic [6:0]  bist_fail,

    output logic        irq,

    output logic        prog0_en,
    output logic        prog0_we,
    output logic [8:0]  prog0_addr,
    output logic [31:0] prog0_wdata,
    output logic [3:0]  prog0_wmask,
    input  logic [31:0] prog0_rdata,
    output logic        prog1_en,
    output logic        prog1_we,
    output logic [8:0]  prog1_addr,
    output logic [31:0] prog1_wdata,
    output logic [3:0]  prog1_wmask,
    input  logic [31:0] prog1_rdata,

    output logic        tbl0_en,
    output logic        tbl0_we,
    output logic [8:0]  tbl0_addr,
    output logic [63:0] tbl0_wdata,
    input  logic [63:0] tbl0_rdata,
    output logic        tbl1_en,
    output logic        tbl1_we,
    output logic [8:0]  tbl1_addr,
    output logic [63:0] tbl1_wdata,
    input  logic [63:0] tbl1_rdata,

    output logic        hdr0_wen,
    output logic [8:0]  hdr0_waddr,
    output logic [31:0] hdr0_wdata,
    output logic [3:0]  hdr0_wmask,
    output logic        hdr0_ren,
    output logic [8:0]  hdr0_raddr,
    input  logic [31:0] hdr0_rdata,
    output logic        hdr1_wen,
    output logic [8:0]  hdr1_waddr,
    output logic [31:0] hdr1_wdata,
    output logic [3:0]  hdr1_wmask,
    output logic        hdr1_ren,
    output logic [8:0]  hdr1_raddr,
    input  logic [31:0] hdr1_rdata,

    output logic        scr_en,
    output logic        scr_we,
    output logic [8:0]  scr_addr,
    output logic [31:0] scr_wdata,
    output logic [3:0]  scr_wmask,
    input  logic [31:0] scr_rdata
);

    // -- Thread control -----------------------------------------------------

    logic [THREADS-1:0]    run;
    logic [THREADS-1:0]    drain_req;
    logic [THREADS-1:0]    restart;
    logic [THREADS*12-1:0] start_pc;
    logic [THREADS-1:0]    drained;
    logic [THREADS-1:0]    sleeping;
    logic [THREADS-1:0]    release_halt;
    logic [THREADS-1:0]    walk_clear;
    logic [THREADS-1:0]    illegal_event;

    logic                  prog_req;
    logic                  prog_we;
    logic [9:0]            prog_index;
    logic [31:0]           prog_wdata;
    logic [3:0]            prog_wstrb;
    logic                  prog_done;
    logic [31:0]           prog_rdata;
    logic                  prog_busy;

    logic                  host_scr_req;
    logic                  host_scr_we;
    logic [8:0]            host_scr_addr;
    logic [31:0]           host_scr_wdata;
    logic [3:0]            host_scr_wstrb;
    logic                  host_scr_done;
    logic                  host_scr_busy;
    logic                  host_scr_waiting;

    logic                  host_tbl_req;
    logic                  host_tbl_we;
    logic [9:0]            host_tbl_index;
    logic [63:0]           host_tbl_wdata;
    logic                  host_tbl_done;
    logic [63:0]           host_tbl_rdata;

    // -- Unit status --------------------------------------------------------

    logic                  slot_avail;
    logic [4:0]            avail_slot;
    logic [9:0]            avail_seq;
    logic                  avail_port;
    logic [10:0]           avail_len;
    logic                  claim;
    logic [2:0]            claim_thread;
    logic [THREADS-1:0]    held;
    logic [THREADS*5-1:0]  held_slot;
    logic [THREADS*10-1:0] held_seq;
    logic [THREADS-1:0]    held_port;
    logic                  release_send;
    logic [2:0]            release_thread;
    logic                  frame_event;
    logic                  hdr_drop_event;
    logic                  halt_drop_event;
    logic                  hdr_idle;

    logic                  push;
    logic [63:0]           push_data;
    logic [2:0]            free_count;
    logic                  desc_sent_event;
    logic                  desc_space;

    logic                   walk_start;
    logic [2:0]             walk_start_thread;
    logic [31:0]            walk_start_key;
    logic [9:0]             walk_start_root;
    logic                   walk_collect;
    logic [2:0]             walk_collect_thread;
    logic [THREADS-1:0]     walk_done;
    logic [THREADS-1:0]     walk_busy;
    logic [THREADS*32-1:0]  walk_leaf;
    logic [THREADS*32-1:0]  walk_info;
    logic [THREADS-1:0]     rule_valid;
    logic [THREADS*5-1:0]   rule_index;
    logic [THREADS*256-1:0] rule_data;
    logic                   walk_scr_req;
    logic [8:0]             walk_scr_addr;
    logic                   walk_scr_gnt;
    logic                   walk_tbl0_en;
    logic                   walk_tbl1_en;
    logic                   walk_idle;

    // -- Pipeline -----------------------------------------------------------

    logic [THREADS-1:0] if_busy;
    logic               id_valid;
    logic               id_second;
    logic [2:0]         id_thread;
    logic [THREADS-1:0] id_busy;
    logic [9:0]         id_pc;
    logic [31:0]        id_inst;
    logic [31:0]        id_next;

    logic [3:0]         read_addr1;
    logic [3:0]         read_addr2;
    logic [31:0]        read_data1;
    logic [31:0]        read_data2;

    logic               ex_valid;
    logic [THREADS-1:0] ex_busy;
    logic [2:0]         ex_thread;
    logic [9:0]         ex_pc;
    logic [31:0]        ex_op1;
    logic [31:0]        ex_op2;
    logic [31:0]        ex_pair_op1;
    logic [31:0]        ex_pair_op2;
    logic [31:0]        ex_imm;
    logic [11:0]        ex_imm_next;
    logic [31:0]        ex_pre;
    logic [2:0]         ex_funct3;
    logic               ex_alt;
    logic               ex_use_imm;
    logic               ex_use_pre;
    logic               ex_branch;
    logic               ex_jal;
    logic               ex_jalr;
    logic [9:0]         ex_target_word;
    logic [8:0]         ex_target_row0;
    logic [9:0]         ex_step_word;
    logic [8:0]         ex_step_row0;
    logic               ex_load;
    logic               ex_store;
    logic [3:0]         ex_rd;
    logic               ex_w0;
    logic [3:0]         ex_rd2;
    logic               ex_w1;
    logic               ex_first;
    logic               ex_hget;
    logic               ex_twalk;
    logic               ex_dsend;
    logic               ex_crc;
    logic               ex_tmatch;
    logic               ex_illegal;
    logic [12:0]        ex_addr;

    logic [9:0]         redirect_word;
    logic [8:0]         redirect_row0;
    logic               pc_write;
    logic [9:0]         pc_write_word;
    logic [8:0]         pc_write_row0;
    logic               replay;
    logic [2:0]         replay_wait;

    logic               mem_valid;
    logic [THREADS-1:0] mem_busy;
    logic [31:0]        mem_result1;
    logic [31:0]        mem_result2;
    logic [3:0]         mem_rd;
    logic               mem_w0;
    logic [3:0]         mem_rd2;
    logic               mem_w1;
    logic               mem_first;
    logic               mem_load;
    logic [1:0]         mem_source;
    logic [1:0]         mem_offset;
    logic [2:0]         mem_funct3;

    logic [THREADS-1:0] wb_busy;
    logic               w0_en;
    logic [3:0]         w0_addr;
    logic [31:0]        w0_data;
    logic               w1_en;
    logic [3:0]         w1_addr;
    logic [31:0]        w1_data;

    // -- Thread select and fetch --------------------------------------------

    ppe_sched #(
        .THREADS (THREADS)
    ) u_sched (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .rst_block     (rst_block),
        .bist_hold     (bist_hold),
        .bist_lock     (bist_lock),
        .run           (run),
        .drain_req     (drain_req),
        .restart       (restart),
        .start_pc      (start_pc),
        .sleeping      (sleeping),
        .ex_busy       (ex_busy),
        .redirect_word (redirect_word),
        .redirect_row0 (redirect_row0),
        .pc_write      (pc_write),
        .pc_write_word (pc_write_word),
        .pc_write_row0 (pc_write_row0),
        .replay        (replay),
        .replay_wait   (replay_wait),
        .slot_avail    (slot_avail),
        .walk_done     (walk_done),
        .desc_space    (desc_space),
        .prog_req      (prog_req),
        .prog_we       (prog_we),
        .prog_index    (prog_index),
        .prog_wdata    (prog_wdata),
        .prog_wstrb    (prog_wstrb),
        .prog_done     (prog_done),
        .prog_rdata    (prog_rdata),
        .prog_busy     (prog_busy),
        .scr_waiting   (host_scr_waiting),
        .prog0_en      (prog0_en),
        .prog0_we      (prog0_we),
        .prog0_addr    (prog0_addr),
        .prog0_wdata   (prog0_wdata),
        .prog0_wmask   (prog0_wmask),
        .prog0_rdata   (prog0_rdata),
        .prog1_en      (prog1_en),
        .prog1_we      (prog1_we),
        .prog1_addr    (prog1_addr),
        .prog1_wdata   (prog1_wdata),
        .prog1_wmask   (prog1_wmask),
        .prog1_rdata   (prog1_rdata),
        .if_busy       (if_busy),
        .id_valid      (id_valid),
        .id_second     (id_second),
        .id_thread     (id_thread),
        .id_busy       (id_busy),
        .id_pc         (id_pc),
        .id_inst       (id_inst),
        .id_next       (id_next)
    );

    // -- Register file ------------------------------------------------------

    ppe_regfile #(
        .THREADS (THREADS)
    ) u_regfile (
        .clk          (clk),
        .test_mode    (test_mode),
        .read_thread  (id_busy),
        .read_addr1   (read_addr1),
        .read_addr2   (read_addr2),
        .read_data1   (read_data1),
        .read_data2   (read_data2),
        .write_thread (wb_busy),
        .w0_en        (w0_en),
        .w0_addr      (w0_addr),
        .w0_data      (w0_data),
        .w1_en        (w1_en),
        .w1_addr      (w1_addr),
        .w1_data      (w1_data)
    );

    // -- Decode -------------------------------------------------------------

    ppe_decode #(
        .THREADS (THREADS)
    ) u_decode (
        .clk            (clk),
        .rst_n          (rst_n),
        .id_valid       (id_valid),
        .id_second      (id_second),
        .id_thread      (id_thread),
        .id_busy        (id_busy),
        .id_pc          (id_pc),
        .id_inst        (id_inst),
        .id_next        (id_next),
        .read_addr1     (read_addr1),
        .read_addr2     (read_addr2),
        .read_data1     (read_data1),
        .read_data2     (read_data2),
        .write_thread   (wb_busy),
        .w0_en          (w0_en),
        .w0_addr        (w0_addr),
        .w0_data        (w0_data),
        .w1_en          (w1_en),
        .w1_addr        (w1_addr),
        .w1_data        (w1_data),
        .ex_valid       (ex_valid),
        .ex_busy        (ex_busy),
        .ex_thread      (ex_thread),
        .ex_pc          (ex_pc),
        .ex_op1         (ex_op1),
        .ex_op2         (ex_op2),
        .ex_pair_op1    (ex_pair_op1),
        .ex_pair_op2    (ex_pair_op2),
        .ex_imm         (ex_imm),
        .ex_imm_next    (ex_imm_next),
        .ex_pre         (ex_pre),
        .ex_funct3      (ex_funct3),
        .ex_alt         (ex_alt),
        .ex_use_imm     (ex_use_imm),
        .ex_use_pre     (ex_use_pre),
        .ex_branch      (ex_branch),
        .ex_jal         (ex_jal),
        .ex_jalr        (ex_jalr),
        .ex_target_word (ex_target_word),
        .ex_target_row0 (ex_target_row0),
        .ex_step_word   (ex_step_word),
        .ex_step_row0   (ex_step_row0),
        .ex_load        (ex_load),
        .ex_store       (ex_store),
        .ex_rd          (ex_rd),
        .ex_w0          (ex_w0),
        .ex_rd2         (ex_rd2),
        .ex_w1          (ex_w1),
        .ex_first       (ex_first),
        .ex_hget        (ex_hget),
        .ex_twalk       (ex_twalk),
        .ex_dsend       (ex_dsend),
        .ex_crc         (ex_crc),
        .ex_tmatch      (ex_tmatch),
        .ex_illegal     (ex_illegal)
    );

    // -- Execute ------------------------------------------------------------

    ppe_execute #(
        .THREADS (THREADS)
    ) u_execute (
        .clk            (clk),
        .rst_n          (rst_n),
        .ex_valid       (ex_valid),
        .ex_busy        (ex_busy),
        .ex_thread      (ex_thread),
        .ex_pc          (ex_pc),
        .ex_op1         (ex_op1),
        .ex_op2         (ex_op2),
        .ex_pair_op1    (ex_pair_op1),
        .ex_pair_op2    (ex_pair_op2),
        .ex_imm         (ex_imm),
        .ex_imm_next    (ex_imm_next),
        .ex_pre         (ex_pre),
        .ex_funct3      (ex_funct3),
        .ex_alt         (ex_alt),
        .ex_use_imm     (ex_use_imm),
        .ex_use_pre     (ex_use_pre),
        .ex_branch      (ex_branch),
        .ex_jal         (ex_jal),
        .ex_jalr        (ex_jalr),
        .ex_target_word (ex_target_word),
        .ex_target_row0 (ex_target_row0),
        .ex_step_word   (ex_step_word),
        .ex_step_row0   (ex_step_row0),
        .ex_load        (ex_load),
        .ex_rd          (ex_rd),
        .ex_w0          (ex_w0),
        .ex_rd2         (ex_rd2),
        .ex_w1          (ex_w1),
        .ex_first       (ex_first),
        .ex_hget        (ex_hget),
        .ex_twalk       (ex_twalk),
        .ex_dsend       (ex_dsend),
        .ex_crc         (ex_crc),
        .ex_tmatch      (ex_tmatch),
        .ex_illegal     (ex_illegal),
        .ex_addr        (ex_addr),
        .redirect_word  (redirect_word),
        .redirect_row0  (redirect_row0),
        .pc_write       (pc_write),
        .pc_write_word  (pc_write_word),
        .pc_write_row0  (pc_write_row0),
        .replay         (replay),
        .replay_wait    (replay_wait),
        .desc_space     (desc_space),
        .illegal_event  (illegal_event),
        .slot_avail     (slot_avail),
        .avail_slot     (avail_slot),
        .avail_seq      (avail_seq),
        .avail_port     (avail_port),
        .avail_len      (avail_len),
        .claim          (claim),
        .claim_thread   (claim_thread),
        .walk_done      (walk_done),
        .walk_busy      (walk_busy),
        .leaf           (walk_leaf),
        .info           (walk_info),
        .rule_valid     (rule_valid),
        .rule_index     (rule_index),
        .rule_data      (rule_data),
        .start          (walk_start),
        .start_thread   (walk_start_thread),
        .start_key      (walk_start_key),
        .start_root     (walk_start_root),
        .collect        (walk_collect),
        .collect_thread (walk_collect_thread),
        .free_count     (free_count),
        .held           (held),
        .held_slot      (held_slot),
        .held_seq       (held_seq),
        .held_port      (held_port),
        .push           (push),
        .push_data      (push_data),
        .release_send   (release_send),
        .release_thread (release_thread),
        .mem_valid      (mem_valid),
        .mem_busy       (mem_busy),
        .mem_result1       (mem_result1),
        .mem_result2       (mem_result2),
        .mem_rd         (mem_rd),
        .mem_w0         (mem_w0),
        .mem_rd2        (mem_rd2),
        .mem_w1         (mem_w1),
        .mem_first      (mem_first),
        .mem_load       (mem_load)
    );

    // -- Load and store -----------------------------------------------------

    ppe_lsu u_lsu (
        .clk           (clk),
        .rst_n         (rst_n),
        .rst_block     (rst_block),
        .bist_hold     (bist_hold),
        .ex_valid      (ex_valid),
        .ex_thread     (ex_thread),
        .ex_load       (ex_load),
        .ex_store      (ex_store),
        .ex_funct3     (ex_funct3),
        .ex_addr       (ex_addr),
        .ex_store_data (ex_op2),
        .host_req      (host_scr_req),
        .host_we       (host_scr_we),
        .host_addr     (host_scr_addr),
        .host_wdata    (host_scr_wdata),
        .host_wstrb    (host_scr_wstrb),
        .host_done     (host_scr_done),
        .host_busy     (host_scr_busy),
        .host_waiting  (host_scr_waiting),
        .walk_req      (walk_scr_req),
        .walk_addr     (walk_scr_addr),
        .walk_gnt      (walk_scr_gnt),
        .scr_en        (scr_en),
        .scr_we        (scr_we),
        .scr_addr      (scr_addr),
        .scr_wdata     (scr_wdata),
        .scr_wmask     (scr_wmask),
        .hdr0_ren      (hdr0_ren),
        .hdr0_raddr    (hdr0_raddr),
        .hdr1_ren      (hdr1_ren),
        .hdr1_raddr    (hdr1_raddr),
        .mem_source    (mem_source),
        .mem_offset    (mem_offset),
        .mem_funct3    (mem_funct3)
    );

    // -- Write back ---------------------------------------------------------

    ppe_writeback #(
        .THREADS (THREADS)
    ) u_writeback (
        .clk        (clk),
        .rst_n      (rst_n),
        .mem_valid  (mem_valid),
        .mem_busy   (mem_busy),
        .mem_result1   (mem_result1),
        .mem_result2   (mem_result2),
        .mem_rd     (mem_rd),
        .mem_w0     (mem_w0),
        .mem_rd2    (mem_rd2),
        .mem_w1     (mem_w1),
        .mem_first  (mem_first),
        .mem_load   (mem_load),
        .mem_source (mem_source),
        .mem_offset (mem_offset),
        .mem_funct3 (mem_funct3),
        .scr_rdata  (scr_rdata),
        .hdr0_rdata (hdr0_rdata),
        .hdr1_rdata (hdr1_rdata),
        .wb_busy    (wb_busy),
        .w0_en      (w0_en),
        .w0_addr    (w0_addr),
        .w0_data    (w0_data),
        .w1_en      (w1_en),
        .w1_addr    (w1_addr),
        .w1_data    (w1_data)
    );

    // -- Header writer ------------------------------------------------------

    ppe_hdr_writer #(
        .THREADS (THREADS)
    ) u_hdr_writer (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .block           (rst_block || bist_hold),
        .hdr_valid       (hdr_valid),
        .hdr_ready       (hdr_ready),
        .hdr_data        (hdr_data),
        .hdr_last        (hdr_last),
        .hdr_port        (hdr_port),
        .hdr_len         (hdr_len),
        .hdr0_wen        (hdr0_wen),
        .hdr0_waddr      (hdr0_waddr),
        .hdr0_wdata      (hdr0_wdata),
        .hdr0_wmask      (hdr0_wmask),
        .hdr1_wen        (hdr1_wen),
        .hdr1_waddr      (hdr1_waddr),
        .hdr1_wdata      (hdr1_wdata),
        .hdr1_wmask      (hdr1_wmask),
        .claim           (claim),
        .claim_thread    (claim_thread),
        .slot_avail      (slot_avail),
        .avail_slot      (avail_slot),
        .avail_seq       (avail_seq),
        .avail_port      (avail_port),
        .avail_len       (avail_len),
        .held            (held),
        .held_slot       (held_slot),
        .held_seq        (held_seq),
        .held_port       (held_port),
        .release_send    (release_send),
        .release_thread  (release_thread),
        .release_halt    (release_halt),
        .frame_event     (frame_event),
        .hdr_drop_event  (hdr_drop_event),
        .halt_drop_event (halt_drop_event),
        .idle            (hdr_idle)
    );

    // -- Descriptor queue ---------------------------------------------------

    ppe_desc_queue u_desc_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .block      (rst_block),
        .push       (push),
        .push_data  (push_data),
        .free_count (free_count),
        .desc_valid (desc_valid),
        .desc_ready (desc_ready),
        .desc_data  (desc_data),
        .sent_event (desc_sent_event),
        /* verilator lint_off PINCONNECTEMPTY */
        .empty      ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // -- Trie walker --------------------------------------------------------

    ppe_walker #(
        .THREADS (THREADS)
    ) u_walker (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .block          (bist_hold),
        .start          (walk_start),
        .start_thread   (walk_start_thread),
        .start_key      (walk_start_key),
        .start_root     (walk_start_root),
        .collect        (walk_collect),
        .collect_thread (walk_collect_thread),
        .clear          (walk_clear),
        .done           (walk_done),
        .busy           (walk_busy),
        .leaf           (walk_leaf),
        .info           (walk_info),
        .rule_valid     (rule_valid),
        .rule_index     (rule_index),
        .rule_data      (rule_data),
        .host_tbl_req   (host_tbl_req),
        .host_tbl_we    (host_tbl_we),
        .host_tbl_index (host_tbl_index),
        .host_tbl_wdata (host_tbl_wdata),
        .host_tbl_done  (host_tbl_done),
        .host_tbl_rdata (host_tbl_rdata),
        .tbl0_en        (walk_tbl0_en),
        .tbl0_we        (tbl0_we),
        .tbl0_addr      (tbl0_addr),
        .tbl0_wdata     (tbl0_wdata),
        .tbl0_rdata     (tbl0_rdata),
        .tbl1_en        (walk_tbl1_en),
        .tbl1_we        (tbl1_we),
        .tbl1_addr      (tbl1_addr),
        .tbl1_wdata     (tbl1_wdata),
        .tbl1_rdata     (tbl1_rdata),
        .scr_req        (walk_scr_req),
        .scr_addr       (walk_scr_addr),
        .scr_gnt        (walk_scr_gnt),
        .scr_rdata      (scr_rdata),
        .idle           (walk_idle)
    );

    // The walker's block input covers BIST only, so reset is kept off the
    // table banks here.
    assign tbl0_en = walk_tbl0_en && !rst_block;
    assign tbl1_en = walk_tbl1_en && !rst_block;

    // -- Control registers --------------------------------------------------

    ppe_control #(
        .THREADS (THREADS)
    ) u_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .block           (rst_block),
        .test_mode       (test_mode),
        .host_req        (host_req),
        .host_write      (host_write),
        .host_addr       (host_addr),
        .host_wdata      (host_wdata),
        .host_wstrb      (host_wstrb),
        .host_ack        (host_ack),
        .host_idle       (host_idle),
        .host_rdata      (host_rdata),
        .host_resp       (host_resp),
        .prog_req        (prog_req),
        .prog_we         (prog_we),
        .prog_index      (prog_index),
        .prog_wdata      (prog_wdata),
        .prog_wstrb      (prog_wstrb),
        .prog_done       (prog_done),
        .prog_rdata      (prog_rdata),
        .scr_req         (host_scr_req),
        .scr_we          (host_scr_we),
        .scr_addr        (host_scr_addr),
        .scr_wdata       (host_scr_wdata),
        .scr_wstrb       (host_scr_wstrb),
        .scr_done        (host_scr_done),
        .scr_rdata       (scr_rdata),
        .tbl_req         (host_tbl_req),
        .tbl_we          (host_tbl_we),
        .tbl_index       (host_tbl_index),
        .tbl_wdata       (host_tbl_wdata),
        .tbl_done        (host_tbl_done),
        .tbl_rdata       (host_tbl_rdata),
        .run             (run),
        .drain_req       (drain_req),
        .restart         (restart),
        .start_pc        (start_pc),
        .drained         (drained),
        .sleeping        (sleeping),
        .release_halt    (release_halt),
        .walk_clear      (walk_clear),
        .walk_busy       (walk_busy),
        .held            (held),
        .held_slot       (held_slot),
        .illegal_event   (illegal_event),
        .frame_event     (frame_event),
        .hdr_drop_event  (hdr_drop_event),
        .halt_drop_event (halt_drop_event),
        .desc_sent_event (desc_sent_event),
        .bist_lock       (bist_lock),
        .bist_running    (bist_running),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .irq             (irq)
    );

    // -- Status -------------------------------------------------------------

    logic [THREADS-1:0] in_flight;

    assign in_flight = if_busy | id_busy | ex_busy | mem_busy | wb_busy;
    assign drained = ~in_flight;
    assign core_idle = in_flight == '0 && walk_idle && hdr_idle && !prog_busy && !host_scr_busy;

endmodule
