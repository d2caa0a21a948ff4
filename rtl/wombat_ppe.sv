// ---------------------------------------------------------------------------
// wombat_ppe.sv
// Wombat-PPE packet-processing engine tile, top level
// ---------------------------------------------------------------------------

// Thread count of the build: three for the tile, four for its derivative
`ifndef WOMBAT_THREADS
`define WOMBAT_THREADS 3
`endif

module wombat_ppe #(
    parameter int THREADS = `WOMBAT_THREADS
) (
    input  logic        clk,
    input  logic        axi_clk,
    input  logic        rst_n,
    input  logic        axi_rst_n,
    input  logic        test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]  scan_out,

    input  logic        hdr_valid,
    output logic        hdr_ready,
    input  logic [31:0] hdr_data,
    input  logic        hdr_last,
    input  logic        hdr_port,
    input  logic [10:0] hdr_len,

    output logic        desc_valid,
    input  logic        desc_ready,
    output logic [63:0] desc_data,

    input  logic [15:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [15:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    input  logic        bist_en,
    input  logic        bist_start,
    output logic        bist_done,
    output logic [6:0]  bist_fail,

    output logic        irq
);

    logic        core_rst_n;
    logic        core_rst_block;
    logic        axi_rst_n_sync;
    logic        axi_rst_block;

    logic        host_req;
    logic        host_write;
    logic [15:0] host_addr;
    logic [31:0] host_wdata;
    logic [3:0]  host_wstrb;
    logic        host_ack;
    logic        host_idle;
    logic [31:0] host_rdata;
    logic [1:0]  host_resp;

    logic        bist_hold;
    logic        core_idle;
    logic        bist_lock;
    logic        bist_running;
    logic        mem_bist_en;
    logic        mem_bist_req;
    logic        mem_bist_we;
    logic [8:0]  mem_bist_addr;
    logic        mem_bist_data;
    logic        mem_bist_check;
    logic        mem_bist_expect;
    logic [6:0]  mem_bist_error;

    logic        prog0_en;
    logic        prog0_we;
    logic [8:0]  prog0_addr;
    logic [31:0] prog0_wdata;
    logic [3:0]  prog0_wmask;
    logic [31:0] prog0_rdata;
    logic        prog1_en;
    logic        prog1_we;
    logic [8:0]  prog1_addr;
    logic [31:0] prog1_wdata;
    logic [3:0]  prog1_wmask;
    logic [31:0] prog1_rdata;

    logic        tbl0_en;
    logic        tbl0_we;
    logic [8:0]  tbl0_addr;
    logic [63:0] tbl0_wdata;
    logic [63:0] tbl0_rdata;
    logic        tbl1_en;
    logic        tbl1_we;
    logic [8:0]  tbl1_addr;
    logic [63:0] tbl1_wdata;
    logic [63:0] tbl1_rdata;

    logic        hdr0_wen;
    logic [8:0]  hdr0_waddr;
    logic [31:0] hdr0_wdata;
    logic [3:0]  hdr0_wmask;
    logic        hdr0_ren;
    logic [8:0]  hdr0_raddr;
    logic [31:0] hdr0_rdata;
    logic        hdr1_wen;
    logic [8:0]  hdr1_waddr;
    logic [31:0] hdr1_wdata;
    logic [3:0]  hdr1_wmask;
    logic        hdr1_ren;
    logic [8:0]  hdr1_raddr;
    logic [31:0] hdr1_rdata;

    logic        scr_en;
    logic        scr_we;
    logic [8:0]  scr_addr;
    logic [31:0] scr_wdata;
    logic [3:0]  scr_wmask;
    logic [31:0] scr_rdata;

    // Scan chains are stitched after synthesis and take over this port.
    assign scan_out = 8'd0;

    // -- Resets -------------------------------------------------------------

    ppe_reset_sync u_rst_core (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_block  (core_rst_block),
        .rst_n_sync (core_rst_n)
    );

    ppe_reset_sync u_rst_axi (
        .clk        (axi_clk),
        .rst_n      (axi_rst_n),
        .test_mode  (test_mode),
        .rst_block  (axi_rst_block),
        .rst_n_sync (axi_rst_n_sync)
    );

    // -- AXI4-Lite slave ----------------------------------------------------

    ppe_axi_slave u_axi (
        .axi_clk        (axi_clk),
        .rst_n          (axi_rst_n_sync),
        .rst_block      (axi_rst_block),
        .core_rst_block (core_rst_block),
        .test_mode      (test_mode),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .host_req       (host_req),
        .host_write     (host_write),
        .host_addr      (host_addr),
        .host_wdata     (host_wdata),
        .host_wstrb     (host_wstrb),
        .host_ack       (host_ack),
        .host_idle      (host_idle),
        .host_rdata     (host_rdata),
        .host_resp      (host_resp)
    );

    // -- Core ---------------------------------------------------------------

    ppe_core #(
        .THREADS (THREADS)
    ) u_core (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .rst_block    (core_rst_block),
        .test_mode    (test_mode),
        .hdr_valid    (hdr_valid),
        .hdr_ready    (hdr_ready),
        .hdr_data     (hdr_data),
        .hdr_last     (hdr_last),
        .hdr_port     (hdr_port),
        .hdr_len      (hdr_len),
        .desc_valid   (desc_valid),
        .desc_ready   (desc_ready),
        .desc_data    (desc_data),
        .host_req     (host_req),
        .host_write   (host_write),
        .host_addr    (host_addr),
        .host_wdata   (host_wdata),
        .host_wstrb   (host_wstrb),
        .host_ack     (host_ack),
        .host_idle    (host_idle),
        .host_rdata   (host_rdata),
        .host_resp    (host_resp),
        .bist_hold    (bist_hold),
        .core_idle    (core_idle),
        .bist_lock    (bist_lock),
        .bist_running (bist_running),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail),
        .irq          (irq),
        .prog0_en     (prog0_en),
        .prog0_we     (prog0_we),
        .prog0_addr   (prog0_addr),
        .prog0_wdata  (prog0_wdata),
        .prog0_wmask  (prog0_wmask),
        .prog0_rdata  (prog0_rdata),
        .prog1_en     (prog1_en),
        .prog1_we     (prog1_we),
        .prog1_addr   (prog1_addr),
        .prog1_wdata  (prog1_wdata),
        .prog1_wmask  (prog1_wmask),
        .prog1_rdata  (prog1_rdata),
        .tbl0_en      (tbl0_en),
        .tbl0_we      (tbl0_we),
        .tbl0_addr    (tbl0_addr),
        .tbl0_wdata   (tbl0_wdata),
        .tbl0_rdata   (tbl0_rdata),
        .tbl1_en      (tbl1_en),
        .tbl1_we      (tbl1_we),
        .tbl1_addr    (tbl1_addr),
        .tbl1_wdata   (tbl1_wdata),
        .tbl1_rdata   (tbl1_rdata),
        .hdr0_wen     (hdr0_wen),
        .hdr0_waddr   (hdr0_waddr),
        .hdr0_wdata   (hdr0_wdata),
        .hdr0_wmask   (hdr0_wmask),
        .hdr0_ren     (hdr0_ren),
        .hdr0_raddr   (hdr0_raddr),
        .hdr0_rdata   (hdr0_rdata),
        .hdr1_wen     (hdr1_wen),
        .hdr1_waddr   (hdr1_waddr),
        .hdr1_wdata   (hdr1_wdata),
        .hdr1_wmask   (hdr1_wmask),
        .hdr1_ren     (hdr1_ren),
        .hdr1_raddr   (hdr1_raddr),
        .hdr1_rdata   (hdr1_rdata),
        .scr_en       (scr_en),
        .scr_we       (scr_we),
        .scr_addr     (scr_addr),
        .scr_wdata    (scr_wdata),
        .scr_wmask    (scr_wmask),
        .scr_rdata    (scr_rdata)
    );

    // -- Memory BIST --------------------------------------------------------

    ppe_bist u_bist (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .rst_block       (core_rst_block),
        .test_mode       (test_mode),
        .bist_en         (bist_en),
        .bist_start      (bist_start),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .core_idle       (core_idle),
        .bist_hold       (bist_hold),
        .bist_lock       (bist_lock),
        .bist_running    (bist_running),
        .mem_bist_en     (mem_bist_en),
        .mem_bist_req    (mem_bist_req),
        .mem_bist_we     (mem_bist_we),
        .mem_bist_addr   (mem_bist_addr),
        .mem_bist_data   (mem_bist_data),
        .mem_bist_check  (mem_bist_check),
        .mem_bist_expect (mem_bist_expect),
        .mem_bist_error  (mem_bist_error)
    );

    // -- Program banks ------------------------------------------------------

    ppe_mem_sp512x32 u_prog0 (
        .clk         (clk),
        .test_mode   (test_mode),
        .en          (prog0_en),
        .we          (prog0_we),
        .addr        (prog0_addr),
        .wdata       (prog0_wdata),
        .wmask       (prog0_wmask),
        .rdata       (prog0_rdata),
        .bist_en     (mem_bist_en),
        .bist_req    (mem_bist_req),
        .bist_we     (mem_bist_we),
        .bist_addr   (mem_bist_addr),
        .bist_data   (mem_bist_data),
        .bist_check  (mem_bist_check),
        .bist_expect (mem_bist_expect),
        .bist_error  (mem_bist_error[0])
    );

    ppe_mem_sp512x32 u_prog1 (
        .clk         (clk),
        .test_mode   (test_mode),
        .en          (prog1_en),
        .we          (prog1_we),
        .addr        (prog1_addr),
        .wdata       (prog1_wdata),
        .wmask       (prog1_wmask),
        .rdata       (prog1_rdata),
        .bist_en     (mem_bist_en),
        .bist_req    (mem_bist_req),
        .bist_we     (mem_bist_we),
        .bist_addr   (mem_bist_addr),
        .bist_data   (mem_bist_data),
        .bist_check  (mem_bist_check),
        .bist_expect (mem_bist_expect),
        .bist_error  (mem_bist_error[1])
    );

    // -- Table banks --------------------------------------------------------

    ppe_mem_sp512x64 u_tbl0 (
        .clk         (clk),
        .test_mode   (test_mode),
        .en          (tbl0_en),
        .we          (tbl0_we),
        .addr        (tbl0_addr),
        .wdata       (tbl0_wdata),
        .rdata       (tbl0_rdata),
        .bist_en     (mem_bist_en),
        .bist_req    (mem_bist_req),
        .bist_we     (mem_bist_we),
        .bist_addr   (mem_bist_addr),
        .bist_data   (mem_bist_data),
        .bist_check  (mem_bist_check),
        .bist_expect (mem_bist_expect),
        .bist_error  (mem_bist_error[2])
    );

    ppe_mem_sp512x64 u_tbl1 (
        .clk         (clk),
        .test_mode   (test_mode),
        .en          (tbl1_en),
        .we          (tbl1_we),
        .addr        (tbl1_addr),
        .wdata       (tbl1_wdata),
        .rdata       (tbl1_rdata),
        .bist_en     (mem_bist_en),
        .bist_req    (mem_bist_req),
        .bist_we     (mem_bist_we),
        .bist_addr   (mem_bist_addr),
        .bist_data   (mem_bist_data),
        .bist_check  (mem_bist_check),
        .bist_expect (mem_bist_expect),
        .bist_error  (mem_bist_error[3])
    );

    // -- Header banks -------------------------------------------------------

    ppe_mem_tp512x32 u_hdr0 (
        .clk         (clk),
        .test_mode   (test_mode),
        .wen         (hdr0_wen),
        .waddr       (hdr0_waddr),
        .wdata       (hdr0_wdata),
        .wmask       (hdr0_wmask),
        .ren         (hdr0_ren),
        .raddr       (hdr0_raddr),
        .rdata       (hdr0_rdata),
        .bist_en     (mem_bist_en),
        .bist_req    (mem_bist_req),
        .bist_we     (mem_bist_we),
        .bist_addr   (mem_bist_addr),
        .bist_data   (mem_bist_data),
        .bist_check  (mem_bist_check),
        .bist_expect (mem_bist_expect),
        .bist_error  (mem_bist_error[4])
    );

    ppe_mem_tp512x32 u_hdr1 (
        .clk         (clk),
        .test_mode   (test_mode),
        .wen         (hdr1_wen),
        .waddr       (hdr1_waddr),
        .wdata       (hdr1_wdata),
        .wmask       (hdr1_wmask),
        .ren         (hdr1_ren),
        .raddr       (hdr1_raddr),
        .rdata       (hdr1_rdata),
        .bist_en     (mem_bist_en),
        .bist_req    (mem_bist_req),
        .bist_we     (mem_bist_we),
        .bist_addr   (mem_bist_addr),
        .bist_data   (mem_bist_data),
        .bist_check  (mem_bist_check),
        .bist_expect (mem_bist_expect),
        .bist_error  (mem_bist_error[5])
    );

    // -- Scratch bank -------------------------------------------------------

    ppe_mem_sp512x32 u_scr (
        .clk         (clk),
        .test_mode   (test_mode),
        .en          (scr_en),
        .we          (scr_we),
        .addr        (scr_addr),
        .wdata       (scr_wdata),
        .wmask       (scr_wmask),
        .rdata       (scr_rdata),
        .bist_en     (mem_bist_en),
        .bist_req    (mem_bist_req),
        .bist_we     (mem_bist_we),
        .bist_addr   (mem_bist_addr),
        .bist_data   (mem_bist_data),
        .bist_check  (mem_bist_check),
        .bist_expect (mem_bist_expect),
        .bist_error  (mem_bist_error[6])
    );

endmodule
