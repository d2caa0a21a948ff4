// ---------------------------------------------------------------------------
// ppe_mem_sp512x64.sv
// Single-port 512x64 table memory, IHP macro
// ---------------------------------------------------------------------------

module ppe_mem_sp512x64 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata,

    input  logic        bist_en,
    input  logic        bist_req,
    input  logic        bist_we,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_check,
    input  logic        bist_expect,
    output logic        bist_error
);

    logic        read_enable;
    logic        bist_read;
    logic [63:0] macro_dout;
    logic [63:0] capture;
    logic        capture_load;
    logic        capture_clk;
    logic        bist_en_seen;

    // -- Macro --------------------------------------------------------------

    assign read_enable = en & ~we;
    assign bist_read   = ~bist_we;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (read_enable),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_req),
        .A_BIST_WEN  (bist_we),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({64{bist_data}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // -- Read capture -------------------------------------------------------

    // The output changes only after an access edge, so the capture flop is
    // clocked on the edge after any access, functional or BIST, read or
    // write.
    always_ff @(posedge clk) begin
        capture_load <= en | bist_req;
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

    assign bist_error = bist_check & (capture != {64{bist_expect}});

    // -- Access around BIST enable changes ----------------------------------

    always_ff @(posedge clk) begin
        bist_en_seen <= bist_en;
        if (bist_en != bist_en_seen) begin
            assert (!(en | bist_req) && !capture_load);
        end
    end

endmodule
