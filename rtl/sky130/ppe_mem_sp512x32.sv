// ---------------------------------------------------------------------------
// ppe_mem_sp512x32.sv
// Single-port 512x32 memory, sky130 macro
// ---------------------------------------------------------------------------

module ppe_mem_sp512x32 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    input  logic [3:0]  wmask,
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

    logic        select;
    logic        write;
    logic        select_n;
    logic        write_n;
    logic [8:0]  macro_addr;
    logic [31:0] macro_din;
    logic [3:0]  macro_wmask;
    logic [31:0] macro_dout;
    logic [31:0] capture;
    logic        capture_load;
    logic        capture_clk;
    logic        bist_en_seen;
    logic        access_seen;

    // -- BIST multiplexer ---------------------------------------------------

    assign select      = bist_en ? bist_req : en;
    assign write       = bist_en ? bist_we : we;
    assign macro_addr  = bist_en ? bist_addr : addr;
    assign macro_din   = bist_en ? {32{bist_data}} : wdata;
    assign macro_wmask = bist_en ? 4'hf : wmask;
    assign select_n    = ~select;
    assign write_n     = ~write;

    // -- Macro --------------------------------------------------------------

    // verilator lint_off PINCONNECTEMPTY
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (select_n),
        .web0   (write_n),
        .wmask0 (macro_wmask),
        .addr0  (macro_addr),
        .din0   (macro_din),
        .dout0  (macro_dout),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );
    // verilator lint_on PINCONNECTEMPTY

    // -- Read capture -------------------------------------------------------

    // The macro drives dout0 only in the cycle after a read, functional or
    // BIST, and leaves it unknown otherwise, so the capture flop is clocked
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

    assign bist_error = bist_check & (capture != {32{bist_expect}});

    // -- Access around BIST enable changes ----------------------------------

    always_ff @(posedge clk) begin
        bist_en_seen <= bist_en;
        access_seen  <= en | bist_req;
        if (bist_en != bist_en_seen) begin
            assert (!(en | bist_req) && !access_seen);
        end
    end

endmodule
