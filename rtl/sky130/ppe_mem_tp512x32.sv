// ---------------------------------------------------------------------------
// ppe_mem_tp512x32.sv
// Two-port 512x32 header memory, sky130 macro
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

    logic        write_select;
    logic        read_select;
    logic        write_select_n;
    logic        read_select_n;
    logic [8:0]  write_addr;
    logic [8:0]  read_addr;
    logic [31:0] macro_din;
    logic [3:0]  macro_wmask;
    logic [31:0] macro_dout;
    logic [31:0] capture;
    logic        capture_load;
    logic        capture_clk;
    logic        bist_en_seen;
    logic        access_seen;

    // -- BIST multiplexer ---------------------------------------------------

    assign write_select   = bist_en ? bist_req & bist_we : wen;
    assign read_select    = bist_en ? bist_req & ~bist_we : ren;
    assign write_addr     = bist_en ? bist_addr : waddr;
    assign read_addr      = bist_en ? bist_addr : raddr;
    assign macro_din      = bist_en ? {32{bist_data}} : wdata;
    assign macro_wmask    = bist_en ? 4'hf : wmask;
    assign write_select_n = ~write_select;
    assign read_select_n  = ~read_select;

    // -- Macro --------------------------------------------------------------

    // Port 0 only writes and port 1 only reads, in BIST as well.
    // verilator lint_off PINCONNECTEMPTY
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (write_select_n),
        .web0   (1'b0),
        .wmask0 (macro_wmask),
        .addr0  (write_addr),
        .din0   (macro_din),
        .dout0  (),
        .clk1   (clk),
        .csb1   (read_select_n),
        .addr1  (read_addr),
        .dout1  (macro_dout)
    );
    // verilator lint_on PINCONNECTEMPTY

    // -- Read capture -------------------------------------------------------

    // The macro drives dout1 only in the cycle after a read, functional or
    // BIST, and leaves it unknown otherwise, so the capture flop is clocked
    // only on the edge after a read.
    always_ff @(posedge clk) begin
        capture_load <= read_select;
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
        access_seen  <= wen | ren | bist_req;
        if (bist_en != bist_en_seen) begin
            assert (!(wen | ren | bist_req) && !access_seen);
        end
    end

endmodule
