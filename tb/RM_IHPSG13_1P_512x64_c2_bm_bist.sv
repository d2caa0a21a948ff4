// ---------------------------------------------------------------------------
// RM_IHPSG13_1P_512x64_c2_bm_bist.sv
// Kit memory core with an injectable faulty cell
// ---------------------------------------------------------------------------

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    logic        clock;
    logic        enable;
    logic        write;
    logic        read;
    logic [8:0]  address;
    logic [63:0] data;
    logic [63:0] mask;
    logic [63:0] core_dout;

    // -- Kit core -----------------------------------------------------------

    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH (64),
        .P_ADDR_WIDTH (9)
    ) i_SRAM_1P_behavioral_bm_bist (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DLY       (A_DLY),
        .A_DIN       (A_DIN),
        .A_DOUT      (core_dout),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

    // -- Faulty cell --------------------------------------------------------

    assign clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    assign enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    assign write   = enable & (A_BIST_EN ? A_BIST_WEN : A_WEN);
    assign read    = enable & (A_BIST_EN ? A_BIST_REN : A_REN);
    assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    assign mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

    ppe_fault_cell #(
        .WIDTH (64)
    ) u_fault (
        .clk           (clock),
        .write         (write),
        .write_address (address),
        .data          (data),
        .mask          (mask),
        .read          (read),
        .read_address  (address),
        .core_dout     (core_dout),
        .dout          (A_DOUT)
    );

endmodule
