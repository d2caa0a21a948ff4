// ---------------------------------------------------------------------------
// scan_shift.sv
// Scan shift testbench for the final netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  logic       scan_clock = 1'b0;
  logic [7:0] scan_in    = 8'h00;
  wire  [7:0] scan_out;

  logic [7:0] stimulus [MAX_CYCLES];
  string      stimulus_file;
  string      response_file;
  string      activity_file;
  int         cycles;
  int         response;

  // --------------------------------------------------------------------------
  // Tile in shift mode
  // --------------------------------------------------------------------------
  // Both clock ports carry the scan clock, and the resets stay released
  // because test_mode hands the reset pins straight to the flops.
  wombat_ppe dut (
    .clk           (scan_clock),
    .axi_clk       (scan_clock),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hdr_valid     (1'b0),
    .hdr_ready     (),
    .hdr_data      (32'h0),
    .hdr_last      (1'b0),
    .hdr_port      (1'b0),
    .hdr_len       (11'h0),
    .desc_valid    (),
    .desc_ready    (1'b0),
    .desc_data     (),
    .s_axi_awaddr  (16'h0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'h0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .bist_en       (1'b0),
    .bist_start    (1'b0),
    .bist_done     (),
    .bist_fail     (),
    .irq           ()
  );

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // scan_out is sampled while the clock is low, before the next scan_in bit
  // is applied, so a chain of N flops returns the bit applied N cycles
  // earlier.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +stimulus=FILE +response=FILE +cycles=N");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "cycles %0d outside 1..%0d", cycles, MAX_CYCLES);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "cannot write %s", response_file);
    end

    // Activity for power, from a build with tracing
    if ($value$plusargs("activity=%s", activity_file)) begin
      $dumpfile(activity_file);
      $dumpvars(0, dut);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(response, "%02h\n", scan_out);
      scan_in = stimulus[cycle];
      #20 scan_clock = 1'b1;
      #20 scan_clock = 1'b0;
    end

    $fclose(response);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
