// ---------------------------------------------------------------------------
// ppe_mem_tp512x32.sv
// Two-port 512x32 header memory, IHP macro
// ---------------------------------------------------------------------------

module ppe_mem_tp512x32 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        wen,
    input  logic [8:0]  waddr,
    input  logic [31:0] wdata,
    input  logic [3:0]  wmask,
    input  logic        ren,
    input  logic [8:0]  raddr,
    output logic [31:0] rdata,

    input  logic        bist_en,
    input  logic        bist_req,
    input  logic        bist_we,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_check,
    input  logic        bist_expect,
    output logic        bist_error
);

    logic [31:0] bit_mask;
    logic        bist_write;
    logic        bist_read;
    logic [31:0] macro_dout;
    logic [31:0] capture;
    logic        capture_load;
    logic        capture_clk;
    logic        bist_en_seen;

    // -- Macro --------------------------------------------------------------

    assign bit_mask   = {{8{wmask[3]}}, {8{wmask[2]}}, {8{wmask[1]}}, {8{wmask[0]}}};
    assign bist_write = bist_req & bist_we;
    assign bist_read  = bist_req & ~bist_we;

    // Port A only writes and port B only reads, in BIST as well.
    // verilator lint_off PINCONNECTEMPTY
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (wen),
        .A_WEN       (wen),
        .A_REN       (1'b0),
        .A_ADDR      (waddr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_write),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({32{bist_data}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (ren),
        .B_WEN       (1'b0),
        .B_REN       (ren),
        .B_ADDR      (raddr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        (32'd0),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_read),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_read),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );
    // verilator lint_on PINCONNECTEMPTY

    // -- Read capture -------------------------------------------------------

    // The output changes only after an access edge, so the capture flop is
    // clocked on the edge after any access. Port A writes count as well,
    // because the bench's coupled cell fault moves port B's output on a
    // write.
    always_ff @(posedge clk) begin
        capture_load <= wen | ren | bist_req;
    end

    ppe_clock_gate u_capture_gate (
        .clk     (clk),
        .en      (capture_load),
        .test_en (test_mode),
        .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture <= macro_dout;
    end

    assign rdata = capture;

    // -- BIST compare -------------------------------------------------------

    assign bist_error = bist_check & (capture != {32{bist_expect}});

    // -- Access around BIST enable changes ----------------------------------

    always_ff @(posedge clk) begin
        bist_en_seen <= bist_en;
        if (bist_en != bist_en_seen) begin
            assert (!(wen | ren | bist_req) && !capture_load);
        end
    end

endmodule
