// ---------------------------------------------------------------------------
// ppe_mem_sp512x64.sv
// Single-port 512x64 table memory, two sky130 macros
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

    logic        select;
    logic        write;
    logic        select_n;
    logic        write_n;
    logic [8:0]  macro_addr;
    logic [63:0] macro_din;
    logic [63:0] macro_dout;
    logic [63:0] capture;
    logic        capture_load;
    logic        capture_clk;
    logic        bist_en_seen;
    logic        access_seen;

    // -- BIST multiplexer ---------------------------------------------------

    assign select     = bist_en ? bist_req : en;
    assign write      = bist_en ? bist_we : we;
    assign macro_addr = bist_en ? bist_addr : addr;
    assign macro_din  = bist_en ? {64{bist_data}} : wdata;
    assign select_n   = ~select;
    assign write_n    = ~write;

    // -- Macros, bits 31:0 and 63:32 ----------------------------------------

    // verilator lint_off PINCONNECTEMPTY
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_lo (
        .clk0   (clk),
        .csb0   (select_n),
        .web0   (write_n),
        .wmask0 (4'hf),
        .addr0  (macro_addr),
        .din0   (macro_din[31:0]),
        .dout0  (macro_dout[31:0]),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );
    // verilator lint_on PINCONNECTEMPTY

    // verilator lint_off PINCONNECTEMPTY
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_hi (
        .clk0   (clk),
        .csb0   (select_n),
        .web0   (write_n),
        .wmask0 (4'hf),
        .addr0  (macro_addr),
        .din0   (macro_din[63:32]),
        .dout0  (macro_dout[63:32]),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );
    // verilator lint_on PINCONNECTEMPTY

    // -- Read capture -------------------------------------------------------

    // The macros drive dout0 only in the cycle after a read, functional or
    // BIST, and leave it unknown otherwise, so the capture flop is clocked
    // only on the edge after a read.
    always_ff @(posedge clk) begin
        capture_load <= select & ~write;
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
        access_seen  <= en | bist_req;
        if (bist_en != bist_en_seen) begin
            assert (!(en | bist_req) && !access_seen);
        end
    end

endmodule
