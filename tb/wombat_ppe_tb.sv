// ---------------------------------------------------------------------------
// wombat_ppe_tb.sv
// Self-checking top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module wombat_ppe_tb;

  import ppe_model_pkg::*;
  import ppe_stimulus_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam bit [15:0] A_PROG        = 16'h0000;
  localparam bit [15:0] A_TABLE       = 16'h2000;
  localparam bit [15:0] A_SCRATCH     = 16'h4000;
  localparam bit [15:0] A_START_PC    = 16'h6000;
  localparam bit [15:0] A_STATE       = 16'h6004;
  localparam bit [15:0] A_RUN         = 16'h6100;
  localparam bit [15:0] A_IRQ_STATUS  = 16'h6104;
  localparam bit [15:0] A_IRQ_MASK    = 16'h6108;
  localparam bit [15:0] A_BIST_STATUS = 16'h610C;
  localparam bit [15:0] A_FRAMES      = 16'h6110;
  localparam bit [15:0] A_DESCS       = 16'h6114;
  localparam bit [15:0] A_HDR_DROPS   = 16'h6118;
  localparam bit [15:0] A_HALT_DROPS  = 16'h611C;
  localparam bit [15:0] A_THREADS     = 16'h6120;

  localparam bit [1:0]  OKAY   = 2'b00;
  localparam bit [1:0]  SLVERR = 2'b10;
  localparam bit [1:0]  DECERR = 2'b11;

  localparam int        AXI_TIMEOUT   = 4000;
  localparam int        GATE_WORD     = 31;
  localparam int        FREE_SCRATCH  = 192;
  localparam int        FREE_PROG     = 900;
  localparam int        HAMMER_BASE   = 600;
  localparam int        RULES         = 8;
  localparam bit [31:0] RESTART_TAG   = 32'h5a5a0000;
  localparam bit [11:0] RESTART_PC    = 12'h008;
  localparam int        HASH_BASE     = 768;
  localparam int        CHAIN_ROOT    = 960;
  localparam int        SPARE_NODE    = 1000;
  localparam int        ROOT_WORD     = 29;
  localparam int        KEY_WORD      = 30;
  localparam int        RECENT_KEYS   = 40;
  localparam int        WALK_MARGIN   = 12;

  // Port timing of a reset, in rising edges of the domain's clock after the
  // pin changes. The block follows the second synchronizer stage on the way
  // in and the fifth on the way out, and each ready flop loads it at the
  // next edge of its own clock.
  localparam int        CORE_HDR_FALL = 3;
  localparam int        CORE_AXI_FALL = 4;
  localparam int        CORE_HDR_RISE = 6;
  localparam int        CORE_AXI_RISE = 6;
  localparam int        AXI_FALL      = 3;
  localparam int        AXI_RISE      = 6;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // axi_clk is toggled in the same process and time step as clk, so that no
  // axi_clk flop can capture data launched on the same clk edge.
  real  period_ns;
  logic clk;
  logic axi_clk;

  initial begin
    clk = 0;
    axi_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        rst_n = 0;
  logic        axi_rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;
  logic        hdr_valid = 0;
  logic        hdr_ready;
  logic [31:0] hdr_data = 0;
  logic        hdr_last = 0;
  logic        hdr_port = 0;
  logic [10:0] hdr_len = 0;
  logic        desc_valid;
  logic        desc_ready = 0;
  logic [63:0] desc_data;
  logic [15:0] s_axi_awaddr = 0;
  logic        s_axi_awvalid = 0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 0;
  logic        s_axi_wvalid = 0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 0;
  logic [15:0] s_axi_araddr = 0;
  logic        s_axi_arvalid = 0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 0;
  logic        bist_en = 0;
  logic        bist_start = 0;
  logic        bist_done;
  logic [6:0]  bist_fail;
  logic        irq;

  wombat_ppe dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .hdr_last      (hdr_last),
    .hdr_port      (hdr_port),
    .hdr_len       (hdr_len),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .bist_en       (bist_en),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .irq           (irq)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  string test_name = "";
  string test_queue[$];
  bit    failed = 0;

  // $finish ends the run only when the current time step is over, so the
  // flag keeps a later pass line from being printed.
  function automatic void fail(string text);
    if (!failed) $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, text);
    failed = 1;
    $finish;
  endfunction

  longint watchdog_cycles = 400000;

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    end
  end

  // --------------------------------------------------------------------------
  // Model and bench state
  // --------------------------------------------------------------------------

  ppe_model  model = null;
  ppe_trie   trie = null;
  int        threads = 0;
  bit [31:0] image[1024];
  int        image_words = 0;
  bit [31:0] run_mask = 0;
  bit        checking = 0;
  bit        core_in_reset = 1;
  bit        axi_in_reset = 1;
  int        epoch = 0;

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  class sb_frame;
    int        epoch;
    int        seq;
    bit [63:0] primary[$];
    bit [63:0] other[$];
    bit        primary_live;
    bit        other_live;
    bit        tagged_other;
    bit        complete;
    int        received;
    string     note;
  endclass

  sb_frame   frames[int];
  bit        tag_alternative = 0;
  int        descs_epoch = 0;
  int        descs_total = 0;
  int        abandoned = 0;
  int        undefined_frames = 0;
  bit        undefined_allowed = 0;
  int        tagged_seen = 0;
  int        other_seen = 0;
  longint    desc_cycle[$];

  // Sequence ledger, kept from the ports alone: headers ended and malformed
  // per epoch, and the sequence numbers that descriptors carried
  int        ended[int];
  bit        malformed[int];
  bit        delivered[int];

  function automatic bit take(ref bit [63:0] list[$], input bit [63:0] d);
    foreach (list[i]) begin
      if (list[i] == d) begin
        list.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void add_frame(ppe_frame f);
    int key = epoch * 1024 + f.seq;
    sb_frame s;
    if (frames.exists(key) && !frames[key].complete)
      fail($sformatf("sequence number %0d reused while its frame is still open", f.seq));
    s = new;
    s.epoch = epoch;
    s.seq = f.seq;
    s.primary = f.primary;
    s.primary_live = 1;
    s.other_live = 0;
    s.tagged_other = 0;
    s.note = f.note;
    if (f.has_other) begin
      s.other = f.other;
      s.other_live = 1;
    end else if (tag_alternative) begin
      foreach (f.primary[i]) s.other.push_back(f.primary[i] ^ {32'b0, RESTART_TAG});
      s.other_live = 1;
      s.tagged_other = 1;
    end
    s.received = 0;
    s.complete = s.primary.size() == 0;
    if (s.complete) abandoned++;
    frames[key] = s;
  endfunction

  function automatic bit match_frame(int key, bit [63:0] d);
    sb_frame s;
    bit in_primary;
    bit in_other;
    if (!frames.exists(key)) return 0;
    s = frames[key];
    in_primary = s.primary_live && take(s.primary, d);
    in_other = s.other_live && take(s.other, d);
    if (!in_primary && !in_other) return 0;
    if (!in_primary) s.primary_live = 0;
    if (!in_other) s.other_live = 0;
    if (in_other && !in_primary && s.tagged_other) tagged_seen++;
    if (in_other && !in_primary && !s.tagged_other) other_seen++;
    s.received++;
    s.complete = (s.primary_live && s.primary.size() == 0) || (s.other_live && s.other.size() == 0);
    return 1;
  endfunction

  // A descriptor names its frame by its seq field, or, when it was sent
  // after the slot was freed, by the seq that the firmware put into rs1.
  function automatic void receive(bit [63:0] d);
    int key = epoch * 1024 + int'(d[63:54]);
    if (match_frame(key, d)) begin
      delivered[key] = 1;
      return;
    end
    if (d[63:48] == 16'b0 && d[47]) begin
      key = epoch * 1024 + int'(d[41:32]);
      if (match_frame(key, d)) return;
    end
    if (frames.exists(key))
      fail($sformatf("descriptor %016h does not match frame %0d, expected one of%s",
                     d, frames[key].seq, frames[key].note));
    fail($sformatf("descriptor %016h belongs to no open frame", d));
  endfunction

  function automatic int open_frames(int of_epoch);
    int n = 0;
    foreach (frames[key]) if (frames[key].epoch == of_epoch && !frames[key].complete) n++;
    return n;
  endfunction

  function automatic string open_list(int of_epoch);
    string text = "";
    int n = 0;
    foreach (frames[key]) begin
      if (frames[key].epoch == of_epoch && !frames[key].complete && n < 6) begin
        text = {text, $sformatf(" seq %0d (%0d received)", frames[key].seq, frames[key].received)};
        n++;
      end
    end
    return text;
  endfunction

  function automatic void collect_frames();
    ppe_frame f;
    while (model.done.size() > 0) begin
      f = model.done.pop_front();
      if (f.undefined) undefined_frames++;
      else add_frame(f);
    end
    if (model.fault) fail({"model: ", model.fault_text});
  endfunction

  // --------------------------------------------------------------------------
  // Header stream
  // --------------------------------------------------------------------------

  ppe_header hdr_queue[$];
  ppe_header hdr_now = null;
  int        hdr_index = 0;
  int        hdr_bubble_percent = 0;
  int        headers_done = 0;
  int        header_beats = 0;
  int        header_epoch = 0;

  // A header cut by a core reset leaves its rest on the stream, which the
  // tile sees as a new header in the next epoch.
  function automatic void ledger_beat(bit last, bit [10:0] len);
    int expected = (int'(len) + 3) / 4;
    int n;
    if (expected > 32) expected = 32;
    if (header_epoch != epoch) begin
      header_epoch = epoch;
      header_beats = 0;
    end
    header_beats++;
    if (!last) return;
    n = ended.exists(epoch) ? ended[epoch] : 0;
    malformed[epoch * 1024 + n % 1024] = header_beats != expected;
    ended[epoch] = n + 1;
    header_beats = 0;
  endfunction

  bit model_headers = 1;

  always @(posedge clk) begin
    if (hdr_valid && hdr_ready && hdr_now != null) begin
      if (!core_in_reset && model != null && model_headers) begin
        model.header_beat(hdr_data, hdr_last, hdr_port, hdr_len);
        collect_frames();
      end
      ledger_beat(hdr_last, hdr_len);
      hdr_index++;
      if (hdr_index == hdr_now.beat.size()) begin
        hdr_now = null;
        headers_done++;
      end
    end

    if (hdr_now == null && hdr_queue.size() > 0) begin
      hdr_now = hdr_queue.pop_front();
      hdr_index = 0;
    end

    if (hdr_now != null && $urandom_range(99) >= hdr_bubble_percent) begin
      hdr_valid <= 1;
      hdr_data <= hdr_now.beat[hdr_index];
      hdr_last <= hdr_index == hdr_now.beat.size() - 1;
      hdr_port <= hdr_now.port;
      hdr_len <= hdr_now.len;
    end else begin
      hdr_valid <= 0;
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor stream
  // --------------------------------------------------------------------------

  int        desc_ready_percent = 100;
  bit        raw_descs = 0;
  bit [63:0] raw_data[$];
  longint    raw_cycle[$];
  bit        count_roots = 0;
  int        high_roots = 0;

  // Descriptors of the walk loop carry no frame, so they bypass the scoreboard
  always @(posedge clk) begin
    if (checking && desc_valid && desc_ready) begin
      descs_epoch++;
      descs_total++;
      desc_cycle.push_back(cycle);
      if (raw_descs) begin
        raw_data.push_back(desc_data);
        raw_cycle.push_back(cycle);
      end else begin
        receive(desc_data);
        if (count_roots && desc_data[41:32] >= 10'd768) high_roots++;
      end
    end
    desc_ready <= $urandom_range(99) < desc_ready_percent;
  end

  // Ports are closed while the logic behind them is in reset. A domain
  // leaves reset through its synchronizer, so no ready may rise in the first
  // three edges after the pin is released. With test_mode high the pins act
  // directly and only the first edge is closed.
  int core_reset_age = 0;
  int core_release_age = 100;
  int axi_release_age = 100;
  int hdr_closed_after = 4;
  int axi_closed_after = 6;
  int release_closed = 3;

  always @(posedge clk) begin
    core_reset_age <= rst_n ? 0 : core_reset_age + 1;
    core_release_age <= !rst_n ? 0 : core_release_age < 100 ? core_release_age + 1 : 100;
    if (checking && (core_reset_age >= hdr_closed_after || (rst_n && core_release_age < release_closed))) begin
      if (hdr_ready) fail("hdr_ready high while the core domain is in reset");
      if (desc_valid) fail("desc_valid high while the core domain is in reset");
    end
    if (checking && (core_reset_age >= axi_closed_after || (rst_n && core_release_age < release_closed))
        && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("AXI slave ready while the core domain is in reset");
  end

  always @(posedge axi_clk) begin
    axi_release_age <= !axi_rst_n ? 0 : axi_release_age < 100 ? axi_release_age + 1 : 100;
    if (checking && axi_rst_n && axi_release_age < release_closed && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("AXI slave ready while its domain is in reset");
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  bit axi_busy_write = 0;
  bit axi_busy_read = 0;
  bit axi_abort = 0;
  int axi_ready_percent = 100;
  int writes_issued = 0;
  int reads_issued = 0;
  int writes_abandoned = 0;
  int reads_abandoned = 0;
  int b_beats = 0;
  int r_beats = 0;

  always @(posedge axi_clk) begin
    if (checking && !axi_in_reset) begin
      if (s_axi_bvalid && s_axi_bready) begin
        b_beats++;
        if (b_beats + writes_abandoned > writes_issued) fail("B beat with no write outstanding");
      end
      if (s_axi_rvalid && s_axi_rready) begin
        r_beats++;
        if (r_beats + reads_abandoned > reads_issued) fail("R beat with no read outstanding");
      end
    end
    s_axi_bready <= $urandom_range(99) < axi_ready_percent;
    s_axi_rready <= $urandom_range(99) < axi_ready_percent;
  end

  // Address and response phases are separate tasks, so that a test can queue
  // a second request behind a response that is held back.
  task automatic axi_write_address(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strobe,
                                   output bit done);
    int  waited = 0;
    bit  address_done = 0;
    bit  data_done = 0;
    done = 0;
    @(posedge axi_clk);
    s_axi_awaddr <= addr;
    s_axi_awvalid <= 1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_wvalid <= 1;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (axi_abort) begin
        s_axi_awvalid <= 0;
        s_axi_wvalid <= 0;
        return;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1;
        s_axi_awvalid <= 0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1;
        s_axi_wvalid <= 0;
      end
      if (++waited > AXI_TIMEOUT) fail($sformatf("AXI write to %04h not accepted", addr));
    end
    writes_issued++;
    done = 1;
  endtask

  task automatic axi_write_response(output bit [1:0] resp, output bit done);
    int waited = 0;
    resp = 0;
    done = 0;
    forever begin
      @(posedge axi_clk);
      if (axi_abort) begin
        writes_abandoned++;
        return;
      end
      if (s_axi_bvalid && s_axi_bready) break;
      if (++waited > AXI_TIMEOUT) fail("AXI write never answered");
    end
    resp = s_axi_bresp;
    done = 1;
  endtask

  task automatic axi_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] resp, output bit done);
    resp = 0;
    while (axi_busy_write) @(posedge axi_clk);
    axi_busy_write = 1;
    axi_write_address(addr, data, strobe, done);
    if (done) axi_write_response(resp, done);
    axi_busy_write = 0;
  endtask

  task automatic axi_read_address(input bit [15:0] addr, output bit done);
    int waited = 0;
    done = 0;
    @(posedge axi_clk);
    s_axi_araddr <= addr;
    s_axi_arvalid <= 1;
    forever begin
      @(posedge axi_clk);
      if (axi_abort) begin
        s_axi_arvalid <= 0;
        return;
      end
      if (s_axi_arvalid && s_axi_arready) break;
      if (++waited > AXI_TIMEOUT) fail($sformatf("AXI read of %04h not accepted", addr));
    end
    s_axi_arvalid <= 0;
    reads_issued++;
    done = 1;
  endtask

  task automatic axi_read_response(output bit [31:0] data, output bit [1:0] resp, output bit done);
    int waited = 0;
    data = 0;
    resp = 0;
    done = 0;
    forever begin
      @(posedge axi_clk);
      if (axi_abort) begin
        reads_abandoned++;
        return;
      end
      if (s_axi_rvalid && s_axi_rready) break;
      if (++waited > AXI_TIMEOUT) fail("AXI read never answered");
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    done = 1;
  endtask

  task automatic axi_read(input bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp,
                          output bit done);
    data = 0;
    resp = 0;
    while (axi_busy_read) @(posedge axi_clk);
    axi_busy_read = 1;
    axi_read_address(addr, done);
    if (done) axi_read_response(data, resp, done);
    axi_busy_read = 0;
  endtask

  // --------------------------------------------------------------------------
  // Register and memory access
  // --------------------------------------------------------------------------

  bit [31:0] table_stage = 0;

  // Words that a write answered with SLVERR or abandoned by a reset may or
  // may not hold
  bit [31:0] maybe_prog[int];
  bit [63:0] maybe_node[int];
  bit [31:0] maybe_scratch[int];

  // Writes that land are mirrored into the model
  function automatic void mirror(bit [15:0] addr, bit [31:0] data, bit [3:0] strobe = 4'hF);
    if (addr < 16'h1000) begin
      model.write_prog(int'(addr[11:2]), data, strobe);
    end else if (addr >= A_TABLE && addr < 16'h4000) begin
      if (addr[2]) model.write_node(int'(addr[12:3]), {data, table_stage});
      else table_stage = data;
    end else if (addr >= A_SCRATCH && addr < 16'h4800) begin
      model.write_scratch(int'(addr[10:2]), data, strobe);
    end
  endfunction

  // Whole-word writes only
  function automatic void settle(bit [15:0] addr, bit [31:0] data, bit [1:0] resp);
    if (resp == OKAY) begin
      mirror(addr, data);
    end else if (addr < 16'h1000) begin
      maybe_prog[int'(addr[11:2])] = data;
    end else if (addr >= A_TABLE && addr < 16'h4000 && addr[2]) begin
      maybe_node[int'(addr[12:3])] = {data, table_stage};
    end else if (addr >= A_SCRATCH && addr < 16'h4800) begin
      maybe_scratch[int'(addr[10:2])] = data;
    end
  endfunction

  task automatic host_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit [1:0] resp;
    bit       done;
    axi_write(addr, data, strobe, resp, done);
    if (resp != OKAY) fail($sformatf("write %04h = %08h answered %0d", addr, data, resp));
    mirror(addr, data, strobe);
  endtask

  task automatic timed_write(bit [15:0] addr, bit [31:0] data, output int cycles);
    longint start = cycle;
    host_write(addr, data);
    cycles = int'(cycle - start);
  endtask

  task automatic host_read(bit [15:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    bit       done;
    axi_read(addr, data, resp, done);
    if (resp != OKAY) fail($sformatf("read %04h answered %0d", addr, resp));
  endtask

  task automatic expect_read(bit [15:0] addr, bit [31:0] value, bit [31:0] mask = '1);
    bit [31:0] data;
    host_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("read %04h = %08h, expected %08h under mask %08h", addr, data, value, mask));
  endtask

  task automatic write_node(int index, bit [63:0] value);
    host_write(A_TABLE + 16'(8 * index), value[31:0]);
    host_write(A_TABLE + 16'(8 * index + 4), value[63:32]);
  endtask

  task automatic set_gate(int t, bit [31:0] value);
    bit [1:0] resp;
    bit       done;
    axi_write(A_SCRATCH + 16'(4 * (32 * t + GATE_WORD)), value, 4'hF, resp, done);
    if (resp != OKAY) fail("gate write refused");
  endtask

  task automatic read_state(int t, output bit [31:0] state);
    host_read(A_STATE + 16'(16 * t), state);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic wait_axi_edge();
    do @(posedge clk); while (!axi_clk);
  endtask

  task automatic power_on_reset();
    rst_n <= 0;
    axi_rst_n <= 0;
    core_in_reset = 1;
    axi_in_reset = 1;
    repeat (20) @(posedge clk);
    wait_axi_edge();
    rst_n <= 1;
    axi_rst_n <= 1;
    core_in_reset = 0;
    axi_in_reset = 0;
    repeat (8) @(posedge clk);
    checking = 1;
  endtask

  // The model forgets the old frames' state at the assertion, the scoreboard
  // moves to a new epoch at the release, and descriptors that leave in between
  // still belong to the old epoch.
  task automatic assert_core_reset();
    rst_n <= 0;
    core_in_reset = 1;
    model.core_reset();
  endtask

  task automatic release_core_reset();
    rst_n <= 1;
    core_in_reset = 0;
    epoch++;
    descs_epoch = 0;
    run_mask = 0;
  endtask

  // Edge, counted from the pin change, after which each port first shows
  // the value that the reset gives it. Edges are of clk, or of axi_clk for
  // the AXI domain alone. The ports are open and idle when this starts.
  task automatic reset_edges(bit core, bit pin, output int hdr_edge, output int axi_edge);
    bit hdr_level;
    bit axi_level;
    hdr_edge = -1;
    axi_edge = -1;
    for (int k = 1; k <= 16; k++) begin
      if (core) @(posedge clk);
      else @(posedge axi_clk);
      #(period_ns / 4.0);
      hdr_level = hdr_ready;
      axi_level = s_axi_awready && s_axi_wready && s_axi_arready;
      if (hdr_edge < 0 && hdr_level == pin) hdr_edge = k;
      if (axi_edge < 0 && axi_level == pin) axi_edge = k;
    end
  endtask

  task automatic check_reset_ports(bit core);
    int hdr_fall;
    int axi_fall;
    int hdr_rise;
    int axi_rise;
    hdr_queue.delete();
    wait_headers_sent();
    repeat (20) @(posedge clk);
    if (!hdr_ready || !s_axi_awready || !s_axi_wready || !s_axi_arready) fail("ports not open before the reset");

    // The pin moves a quarter period after an edge at which both clocks rise
    wait_axi_edge();
    #(period_ns / 4.0);
    if (core) begin
      assert_core_reset();
    end else begin
      axi_rst_n <= 0;
      axi_in_reset = 1;
    end
    reset_edges(core, 0, hdr_fall, axi_fall);
    wait_axi_edge();
    #(period_ns / 4.0);
    if (core) begin
      release_core_reset();
    end else begin
      axi_rst_n <= 1;
      axi_in_reset = 0;
    end
    reset_edges(core, 1, hdr_rise, axi_rise);
    $display("%s reset: hdr_ready falls after edge %0d, rises after edge %0d; AXI ready falls after edge %0d, rises after edge %0d",
             core ? "core" : "AXI", hdr_fall, hdr_rise, axi_fall, axi_rise);
    if (core && (hdr_fall != CORE_HDR_FALL || hdr_rise != CORE_HDR_RISE || axi_fall != CORE_AXI_FALL
                 || axi_rise != CORE_AXI_RISE))
      fail("core reset moves the ports at the wrong edges");
    if (!core && (hdr_fall != -1 || axi_fall != AXI_FALL || axi_rise != AXI_RISE))
      fail("AXI reset moves the ports at the wrong edges");
  endtask

  // A table node write and a scratch write are both accepted when the reset
  // pin falls, `delay` axi_clk edges after the first address handshake. The
  // core answers them with SLVERR, an AXI reset abandons them.
  task automatic reset_during_writes(bit core, int delay);
    int        node = SPARE_NODE + delay;
    int        word = FREE_SCRATCH + 8 + delay;
    bit [63:0] value = {$urandom, $urandom};
    bit [31:0] data = $urandom;
    bit [1:0]  table_resp;
    bit [1:0]  scratch_resp;
    bit        table_done;
    bit        scratch_done;
    bit        table_answered;
    bit        scratch_answered;

    host_write(A_TABLE + 16'(8 * node), value[31:0]);
    fork
      begin
        table_answered = 0;
        scratch_answered = 0;
        axi_write_address(A_TABLE + 16'(8 * node + 4), value[63:32], 4'hF, table_done);
        fork
          axi_write_address(A_SCRATCH + 16'(4 * word), data, 4'hF, scratch_done);
          if (table_done) axi_write_response(table_resp, table_answered);
        join
        if (scratch_done) axi_write_response(scratch_resp, scratch_answered);
        if (!table_answered) table_resp = SLVERR;
        if (!scratch_answered) scratch_resp = SLVERR;
      end
      begin
        do @(posedge axi_clk); while (!(s_axi_awvalid && s_axi_awready));
        repeat (delay) @(posedge axi_clk);
        if (core) begin
          assert_core_reset();
        end else begin
          axi_rst_n <= 0;
          axi_in_reset = 1;
          axi_abort = 1;
        end
        repeat (12) @(posedge axi_clk);
        wait_axi_edge();
        if (core) begin
          release_core_reset();
        end else begin
          axi_rst_n <= 1;
          axi_in_reset = 0;
          axi_abort = 0;
        end
      end
    join
    if (core && table_answered && table_resp != OKAY && table_resp != SLVERR)
      fail($sformatf("node write at the core reset answered %0d", table_resp));
    settle(A_TABLE + 16'(8 * node + 4), value[63:32], table_resp);
    settle(A_SCRATCH + 16'(4 * word), data, scratch_resp);
    repeat (10) @(posedge clk);
    $display("%s reset %0d edges after a node write: answered %0d and %0d, %0d words may hold either value",
             core ? "core" : "AXI", delay, table_resp, scratch_resp, maybe_node.size() + maybe_scratch.size());
    check_memories();
  endtask

  // --------------------------------------------------------------------------
  // Firmware, tables and rules
  // --------------------------------------------------------------------------

  function automatic int read_image(string name, ref bit [31:0] words[1024]);
    int count = 0;
    foreach (words[i]) words[i] = 0;
    $readmemh({"build/fw/", name, ".hex"}, words);
    foreach (words[i]) if (words[i] != 0) count = i + 1;
    if (count == 0) fail({"firmware image build/fw/", name, ".hex is missing or empty"});
    return count;
  endfunction

  task automatic load_firmware(string name);
    image_words = read_image(name, image);
    for (int i = 0; i < image_words; i++) host_write(A_PROG + 16'(4 * i), image[i]);
  endtask

  task automatic load_trie(int kind);
    trie = new;
    case (kind)
      1: trie.build(150, 1, 3, 85, 40, RULES);
      2: trie.build(400, 1, 2, 90, 60, RULES);
      default: trie.build(110, 2, 6, 55, 50, RULES);
    endcase
    for (int i = 0; i < trie.count; i++) write_node(i, trie.node[i]);
  endtask

  // Rule 0 has no mask bits, so it matches every frame. A stale copy of it in
  // a thread's rule buffer shows up at once if an invalid rule is matched.
  task automatic load_rules();
    bit [31:0] words[8];
    for (int r = 0; r < RULES; r++) begin
      make_rule(words);
      if (r == 0) for (int i = 4; i < 8; i++) words[i] = 0;
      for (int i = 0; i < 8; i++) host_write(A_SCRATCH + 16'(4 * (RULE_BASE + 8 * r + i)), words[i]);
    end
  endtask

  task automatic load_gates();
    for (int t = 0; t < threads; t++) set_gate(t, 1);
    for (int t = 0; t < model.threads; t++) model.write_scratch(32 * t + GATE_WORD, 1, 4'hF);
  endtask

  task automatic start_threads(bit [11:0] pc);
    for (int t = 0; t < threads; t++) begin
      host_write(A_START_PC + 16'(16 * t), {20'b0, pc});
      model.start(t, pc);
    end
    run_mask = (32'b1 << threads) - 1;
    host_write(A_RUN, run_mask);
  endtask

  task automatic setup(string firmware, int trie_kind);
    bit [31:0] value;
    power_on_reset();
    host_read(A_THREADS, value);
    threads = int'(value);
    if (threads < 3 || threads > 6) fail($sformatf("THREADS reads %0d", threads));
    model = new(threads);
    load_firmware(firmware);
    load_trie(trie_kind);
    load_rules();
    load_gates();
    host_write(A_IRQ_MASK, 0);
    start_threads(0);
  endtask

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  int        deep_percent = 50;
  bit        distinct_keys = 0;
  bit [63:0] recent_results[$];

  // A key whose walk hits, with a result that none of the last RECENT_KEYS
  // keys had, so that two frames near each other never share a walk result
  function automatic bit [31:0] distinct_key();
    bit [31:0] k;
    bit [31:0] leaf;
    bit [31:0] info;
    bit        rule_valid;
    bit [4:0]  rule;
    bit        fresh;
    for (int tries = 0; tries < 400; tries++) begin
      k = trie.key(deep_percent);
      model.walk(k, 0, leaf, info, rule_valid, rule);
      fresh = info[31];
      foreach (recent_results[i]) if (recent_results[i] == {leaf, info}) fresh = 0;
      if (fresh) begin
        recent_results.push_back({leaf, info});
        if (recent_results.size() > RECENT_KEYS) void'(recent_results.pop_front());
        return k;
      end
    end
    fail("the trie has too few distinct walk results");
    return k;
  endfunction

  function automatic void offer(int count, int len = 64);
    repeat (count)
      hdr_queue.push_back(classify_header(model, distinct_keys ? distinct_key() : trie.key(deep_percent), len));
  endfunction

  task automatic wait_headers_sent(int limit = 200000);
    longint start = cycle;
    while (hdr_queue.size() > 0 || hdr_now != null) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("header stream stalled, %0d headers left", hdr_queue.size()));
    end
  endtask

  // Waits until at most `lost` frames of this epoch are still open
  task automatic drain(int lost = 0, int limit = 60000);
    longint start = cycle;
    wait_headers_sent();
    while (open_frames(epoch) > lost) begin
      repeat (32) @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("%0d frames never completed:%s", open_frames(epoch), open_list(epoch)));
    end
    repeat (64) @(posedge clk);
  endtask

  task automatic check_counters(int halt_drops = 0);
    expect_read(A_FRAMES, model.frames);
    expect_read(A_DESCS, descs_epoch);
    expect_read(A_HDR_DROPS, model.hdr_drops);
    expect_read(A_HALT_DROPS, halt_drops);
  endtask

  // Every header that ended in this epoch is either delivered under its
  // sequence number or counted as a drop: malformed ones by HDR_DROPS, the
  // rest by HALT_DROPS
  task automatic check_sequence();
    bit [31:0] hdr_drops;
    bit [31:0] halt_drops;
    int        headers = ended.exists(epoch) ? ended[epoch] : 0;
    int        bad = 0;
    int        lost = 0;
    int        key;
    if (headers > 1024) fail("sequence ledger covers at most 1,024 headers per epoch");
    foreach (delivered[k])
      if (k / 1024 == epoch && k % 1024 >= headers)
        fail($sformatf("a descriptor carries sequence number %0d, but only %0d headers ended", k % 1024, headers));
    for (int n = 0; n < headers; n++) begin
      key = epoch * 1024 + n;
      if (malformed[key]) begin
        bad++;
        if (delivered.exists(key)) fail($sformatf("dropped header %0d has a descriptor", n));
      end else if (!delivered.exists(key)) begin
        lost++;
      end
    end
    host_read(A_HDR_DROPS, hdr_drops);
    host_read(A_HALT_DROPS, halt_drops);
    if (hdr_drops != bad)
      fail($sformatf("%0d headers failed the length check, HDR_DROPS reads %0d", bad, hdr_drops));
    if (halt_drops != lost)
      fail($sformatf("%0d headers have no descriptor and no drop, HALT_DROPS reads %0d", lost - halt_drops, halt_drops));
    $display("sequence ledger: %0d headers, %0d delivered, %0d length drops, %0d halt drops",
             headers, headers - bad - lost, bad, lost);
  endtask

  // Read back every program word, every node and all of scratch. A word
  // that a write in flight at a reset may have changed can hold either
  // value, and bytes never written since power-up are not compared.
  task automatic check_memories();
    bit [31:0] data;
    bit [31:0] high;
    bit [31:0] mask;
    for (int i = 0; i < 1024; i++) begin
      host_read(A_PROG + 16'(4 * i), data);
      if (maybe_prog.exists(i) && data == maybe_prog[i]) model.write_prog(i, data, 4'hF);
      mask = ppe_model::byte_mask(model.prog_known[i]);
      if ((data & mask) != (model.prog[i] & mask))
        fail($sformatf("program word %0d reads %08h, expected %08h", i, data, model.prog[i]));
      maybe_prog.delete(i);
    end
    for (int i = 0; i < 1024; i++) begin
      host_read(A_TABLE + 16'(8 * i), data);
      host_read(A_TABLE + 16'(8 * i + 4), high);
      if (maybe_node.exists(i) && {high, data} == maybe_node[i]) model.write_node(i, {high, data});
      if (model.node_known[i] && {high, data} != model.nodes[i])
        fail($sformatf("node %0d reads %08h_%08h, expected %016h", i, high, data, model.nodes[i]));
      maybe_node.delete(i);
    end
    for (int i = 0; i < 512; i++) begin
      host_read(A_SCRATCH + 16'(4 * i), data);
      if (maybe_scratch.exists(i) && data == maybe_scratch[i]) model.write_scratch(i, data, 4'hF);
      mask = ppe_model::byte_mask(model.scratch_known[i]);
      if ((data & mask) != (model.scratch[i] & mask))
        fail($sformatf("scratch word %0d reads %08h, expected %08h", i, data, model.scratch[i]));
      maybe_scratch.delete(i);
    end
  endtask

  task automatic finish_test(int halt_drops = 0);
    check_counters(halt_drops);
    check_sequence();
    if (undefined_frames > 0 && !undefined_allowed)
      fail($sformatf("%0d frames read header bytes that the model does not know", undefined_frames));
    finish_bus();
  endtask

  task automatic finish_bus();
    repeat (2) @(posedge axi_clk);
    if (writes_issued != b_beats + writes_abandoned)
      fail($sformatf("%0d writes issued, %0d B beats", writes_issued, b_beats));
    if (reads_issued != r_beats + reads_abandoned)
      fail($sformatf("%0d reads issued, %0d R beats", reads_issued, r_beats));
    $display("descriptors %0d, frames %0d, header drops %0d, cycles %0d",
             descs_total, model.frames, model.hdr_drops, cycle);
    if (failed || test_queue.size() > 0) return;
    $display("BENCH PASS");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Test: workload
  // --------------------------------------------------------------------------

  // Minimum-size frames back to back. The figure is the mean spacing of
  // descriptors after the first quarter, until the offered frames run out.
  task automatic test_workload();
    int frames_offered = 400;
    int first;
    int last;
    real cycles_per_frame;
    setup("classify", 0);
    desc_cycle.delete();
    offer(frames_offered);
    drain();
    first = frames_offered / 4;
    last = frames_offered - frames_offered / 10;
    cycles_per_frame = real'(desc_cycle[last] - desc_cycle[first]) / real'(last - first);
    $display("FIGURE cycles_per_frame %0.2f", cycles_per_frame);
    if (cycles_per_frame > 38.0) fail($sformatf("%0.2f cycles per frame, limit 38", cycles_per_frame));
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // Test: core reset alone
  // --------------------------------------------------------------------------

  bit [1:0] first_write_resp;
  bit [1:0] first_read_resp;
  bit [31:0] first_read_data;

  // Releases the core reset in the same axi_clk edge as a write and a read
  // are offered, with a header beat and desc_ready already waiting.
  task automatic release_with_access(bit [15:0] write_addr, bit [31:0] write_data, bit [15:0] read_addr);
    bit write_done;
    bit read_done;
    fork
      axi_write(write_addr, write_data, 4'hF, first_write_resp, write_done);
      axi_read(read_addr, first_read_data, first_read_resp, read_done);
      begin
        @(posedge axi_clk);
        release_core_reset();
      end
    join
    if (first_write_resp != OKAY || first_read_resp != OKAY)
      fail($sformatf("first access after core reset answered %0d and %0d", first_write_resp, first_read_resp));
    settle(write_addr, write_data, first_write_resp);
  endtask

  task automatic check_after_core_reset();
    for (int t = 0; t < threads; t++) expect_read(A_STATE + 16'(16 * t), 0, 32'h0001_1F07);
    expect_read(A_RUN, 0);
    expect_read(A_HALT_DROPS, 0);
    expect_read(A_IRQ_STATUS, 0, 32'h6);
  endtask

  task automatic test_core_reset();
    bit [31:0] data;
    bit [1:0]  read_resp;
    bit [1:0]  write_resp;
    bit        read_done;
    bit        write_done;
    int        index;

    setup("classify", 0);
    desc_ready_percent = 100;

    // Exact port timing of an idle reset
    check_reset_ports(1);
    start_threads(0);

    // Mid-traffic and mid-header
    offer(60);
    while (headers_done < 30 || hdr_now == null || hdr_index < 5) @(posedge clk);
    assert_core_reset();
    repeat (10) @(posedge clk);
    wait_axi_edge();
    release_with_access(A_IRQ_MASK, 0, A_FRAMES);
    check_after_core_reset();
    start_threads(0);
    drain();
    check_counters();
    if (model.hdr_drops < 1) fail("the header cut by the reset was not dropped");

    // Read outstanding: the reset lands right after the address handshake
    offer(40);
    index = $urandom_range(image_words - 1);
    repeat (200) @(posedge clk);
    fork
      axi_read(A_PROG + 16'(4 * index), data, read_resp, read_done);
      begin
        do @(posedge axi_clk); while (!(s_axi_arvalid && s_axi_arready));
        assert_core_reset();
      end
    join
    if (!read_done || read_resp != SLVERR)
      fail($sformatf("read outstanding at core reset answered %0d, expected SLVERR", read_resp));
    repeat (10) @(posedge clk);
    wait_axi_edge();
    release_with_access(A_SCRATCH + 16'(4 * FREE_SCRATCH), 32'h1234_5678, A_THREADS);
    if (first_read_data != threads) fail("THREADS read wrong in the first cycle after reset");
    start_threads(0);
    drain();
    check_counters();
    expect_read(A_SCRATCH + 16'(4 * FREE_SCRATCH), 32'h1234_5678);

    // Write outstanding, the same way
    offer(40);
    repeat (300) @(posedge clk);
    fork
      axi_write(A_SCRATCH + 16'(4 * (FREE_SCRATCH + 1)), 32'hCAFE_0001, 4'hF, write_resp, write_done);
      begin
        do @(posedge axi_clk); while (!(s_axi_awvalid && s_axi_awready));
        assert_core_reset();
      end
    join
    if (!write_done || write_resp != SLVERR)
      fail($sformatf("write outstanding at core reset answered %0d, expected SLVERR", write_resp));
    settle(A_SCRATCH + 16'(4 * (FREE_SCRATCH + 1)), 32'hCAFE_0001, write_resp);
    repeat (10) @(posedge clk);
    wait_axi_edge();
    release_with_access(A_IRQ_MASK, 0, A_RUN);
    start_threads(0);
    drain();
    check_counters();

    // Read and write both outstanding, the reset landing while they are
    // still buffered, at the core, or answered
    for (int delay = 1; delay <= 7; delay += 3) begin
      offer(30);
      repeat (250) @(posedge clk);
      fork
        axi_read(A_PROG + 16'(4 * index), data, read_resp, read_done);
        axi_write(A_PROG + 16'(4 * (FREE_PROG + delay)), 32'hCAFE_0000 | delay, 4'hF, write_resp, write_done);
        begin
          do @(posedge axi_clk); while (!(s_axi_awvalid && s_axi_awready) && !(s_axi_arvalid && s_axi_arready));
          repeat (delay) @(posedge axi_clk);
          assert_core_reset();
        end
      join
      if (!read_done || !write_done) fail("an access outstanding at core reset was never answered");
      if (read_resp == OKAY && data != image[index]) fail("read completed before the reset with wrong data");
      if (read_resp != OKAY && read_resp != SLVERR) fail($sformatf("read answered %0d", read_resp));
      if (write_resp != OKAY && write_resp != SLVERR) fail($sformatf("write answered %0d", write_resp));
      settle(A_PROG + 16'(4 * (FREE_PROG + delay)), 32'hCAFE_0000 | delay, write_resp);
      repeat (10) @(posedge clk);
      wait_axi_edge();
      release_with_access(A_IRQ_MASK, 0, A_HDR_DROPS);
      start_threads(0);
      drain();
      check_counters();
    end
    // A write that the core has done but that waits behind a held B beat is
    // still outstanding at the reset, so it is answered with SLVERR
    offer(30);
    repeat (200) @(posedge clk);
    axi_ready_percent = 0;
    repeat (2) @(posedge axi_clk);
    axi_write_address(A_SCRATCH + 16'(4 * (FREE_SCRATCH + 3)), 32'hCAFE_0003, 4'hF, write_done);
    axi_write_address(A_SCRATCH + 16'(4 * (FREE_SCRATCH + 4)), 32'hCAFE_0004, 4'hF, write_done);
    repeat (30) @(posedge axi_clk);
    wait_axi_edge();
    assert_core_reset();
    repeat (10) @(posedge clk);
    wait_axi_edge();
    release_core_reset();
    repeat (10) @(posedge clk);
    axi_ready_percent = 100;
    axi_write_response(write_resp, write_done);
    if (write_resp != OKAY) fail($sformatf("write answered before the reset reads %0d", write_resp));
    settle(A_SCRATCH + 16'(4 * (FREE_SCRATCH + 3)), 32'hCAFE_0003, write_resp);
    axi_write_response(write_resp, write_done);
    if (write_resp != SLVERR) fail($sformatf("write held at the reset answered %0d, expected SLVERR", write_resp));
    settle(A_SCRATCH + 16'(4 * (FREE_SCRATCH + 4)), 32'hCAFE_0004, write_resp);
    start_threads(0);
    offer(30);
    drain();
    check_counters();

    // Resets with a node and a scratch word in flight while threads run,
    // then every memory read back
    for (int delay = 0; delay <= 3; delay += 3) begin
      offer(30);
      repeat (200) @(posedge clk);
      reset_during_writes(1, delay);
      start_threads(0);
      drain();
    end
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // Test: AXI reset alone
  // --------------------------------------------------------------------------

  task automatic test_axi_reset();
    bit [31:0] data;
    bit [1:0]  resp;
    bit        done;
    bit [1:0]  write_resp;
    bit        write_done;
    int        descs_before;
    int        index;

    setup("classify", 0);
    check_reset_ports(0);
    offer(160);
    while (headers_done < 40) @(posedge clk);

    // An abandoned read, then the reset in mid-traffic
    index = $urandom_range(image_words - 1);
    fork
      axi_read(A_PROG + 16'(4 * index), data, resp, done);
      begin
        repeat (3) @(posedge axi_clk);
        axi_rst_n <= 0;
        axi_in_reset = 1;
        axi_abort = 1;
      end
    join
    descs_before = descs_total;
    repeat (40) @(posedge axi_clk);
    if (descs_total - descs_before < 2) fail("frames stopped during the AXI reset");
    if (s_axi_bvalid || s_axi_rvalid || s_axi_awready || s_axi_wready || s_axi_arready)
      fail("AXI slave active during its reset");
    axi_abort = 0;

    // Access in the first axi_clk cycle after the release
    fork
      axi_write(A_SCRATCH + 16'(4 * FREE_SCRATCH), 32'h0BAD_F00D, 4'hF, write_resp, write_done);
      axi_read(A_PROG + 16'(4 * index), data, resp, done);
      begin
        @(posedge axi_clk);
        axi_rst_n <= 1;
        axi_in_reset = 0;
      end
    join
    if (write_resp != OKAY || resp != OKAY) fail("first access after AXI reset refused");
    if (data != image[index]) fail($sformatf("program word %0d reads %08h after AXI reset", index, data));
    model.write_scratch(FREE_SCRATCH, 32'h0BAD_F00D, 4'hF);
    expect_read(A_SCRATCH + 16'(4 * FREE_SCRATCH), 32'h0BAD_F00D);
    expect_read(A_RUN, run_mask);
    drain();

    // Resets with a node and a scratch word in flight while threads run,
    // then every memory read back
    for (int delay = 0; delay <= 3; delay += 3) begin
      offer(40);
      repeat (200) @(posedge clk);
      reset_during_writes(0, delay);
      drain();
    end
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // Test: response valids at an AXI reset
  // --------------------------------------------------------------------------

  task automatic setup_idle();
    bit [31:0] value;
    power_on_reset();
    host_read(A_THREADS, value);
    threads = int'(value);
    if (threads < 3 || threads > 6) fail($sformatf("THREADS reads %0d", threads));
    model = new(threads);
  endtask

  task automatic wait_responses_held();
    int waited = 0;
    while (!(s_axi_bvalid && s_axi_rvalid)) begin
      @(posedge axi_clk);
      if (++waited > 200) fail("a held response never became valid");
    end
  endtask

  task automatic test_axi_reset_valids();
    bit [31:0] value = $urandom;
    bit [31:0] data;
    bit [31:0] data_queued;
    bit [1:0]  resp;
    bit [1:0]  resp_queued;
    bit [1:0]  write_resp;
    bit        done;
    int        b_fall = 1;
    int        r_fall = 1;
    int        ready_fall = 1;

    setup_idle();

    // A read and a write answered but not taken, then the AXI pin falls alone
    axi_ready_percent = 0;
    repeat (2) @(posedge axi_clk);
    axi_read_address(A_SCRATCH + 16'(4 * (FREE_SCRATCH + 10)), done);
    axi_write_address(A_SCRATCH + 16'(4 * (FREE_SCRATCH + 11)), value, 4'hF, done);
    wait_responses_held();
    repeat (4) @(posedge axi_clk);
    wait_axi_edge();
    #(period_ns / 4.0);
    if (!s_axi_awready || !s_axi_wready || !s_axi_arready) fail("AXI ready low before the reset");
    axi_rst_n <= 0;
    axi_in_reset = 1;
    reads_abandoned++;
    writes_abandoned++;
    settle(A_SCRATCH + 16'(4 * (FREE_SCRATCH + 11)), value, SLVERR);

    // Edge after the last one at which each output was still high
    for (int k = 1; k <= 10; k++) begin
      @(posedge axi_clk);
      #(period_ns / 4.0);
      if (s_axi_bvalid) b_fall = k + 1;
      if (s_axi_rvalid) r_fall = k + 1;
      if (s_axi_awready || s_axi_wready || s_axi_arready) ready_fall = k + 1;
    end
    $display("AXI reset with responses held: bvalid falls after edge %0d, rvalid after edge %0d, ready after edge %0d",
             b_fall, r_fall, ready_fall);
    if (b_fall != AXI_FALL || r_fall != AXI_FALL || ready_fall != AXI_FALL)
      fail("AXI reset moves the response valids at the wrong edges");

    // Nothing held before the reset may come out after it
    wait_axi_edge();
    #(period_ns / 4.0);
    axi_rst_n <= 1;
    axi_in_reset = 0;
    axi_ready_percent = 100;
    repeat (20) begin
      @(posedge axi_clk);
      if (s_axi_bvalid || s_axi_rvalid) fail("a response held before the AXI reset came out after it");
    end
    host_write(A_SCRATCH + 16'(4 * (FREE_SCRATCH + 12)), ~value);
    expect_read(A_SCRATCH + 16'(4 * (FREE_SCRATCH + 12)), ~value);

    // Over a core reset alone the held responses stay valid, and the read
    // queued behind them is answered with SLVERR
    axi_ready_percent = 0;
    repeat (2) @(posedge axi_clk);
    axi_write_address(A_SCRATCH + 16'(4 * (FREE_SCRATCH + 13)), value, 4'hF, done);
    axi_read_address(A_THREADS, done);
    axi_read_address(A_FRAMES, done);
    wait_responses_held();
    repeat (10) @(posedge axi_clk);
    wait_axi_edge();
    #(period_ns / 4.0);
    assert_core_reset();
    repeat (16) begin
      @(posedge clk);
      if (!s_axi_bvalid || !s_axi_rvalid) fail("a held response fell at a core reset");
    end
    wait_axi_edge();
    release_core_reset();
    repeat (16) begin
      @(posedge clk);
      if (!s_axi_bvalid || !s_axi_rvalid) fail("a held response fell after a core reset");
    end
    axi_ready_percent = 100;
    fork
      axi_write_response(write_resp, done);
      begin
        axi_read_response(data, resp, done);
        axi_read_response(data_queued, resp_queued, done);
      end
    join
    if (write_resp != OKAY) fail($sformatf("write held over the core reset answered %0d", write_resp));
    if (resp != OKAY || data != threads)
      fail($sformatf("read held over the core reset answered %0d (%08h)", resp, data));
    if (resp_queued != SLVERR || data_queued != 0)
      fail($sformatf("read queued at the core reset answered %0d (%08h), expected SLVERR", resp_queued, data_queued));
    settle(A_SCRATCH + 16'(4 * (FREE_SCRATCH + 13)), value, write_resp);
    expect_read(A_SCRATCH + 16'(4 * (FREE_SCRATCH + 13)), value);
    finish_bus();
  endtask

  // --------------------------------------------------------------------------
  // Test: AXI reset while the core is busy
  // --------------------------------------------------------------------------

  bit [63:0] chain_result;

  task automatic start_walk_loop();
    for (int t = 0; t < threads; t++) host_write(A_START_PC + 16'(16 * t), 32'(4 * HASH_BASE + 4));
    run_mask = (32'b1 << threads) - 1;
    host_write(A_RUN, run_mask);
  endtask

  // Every thread loops on a walk of the 33-node chain, so the walker always
  // has walks waiting
  task automatic setup_walk_loop();
    bit [31:0] hash[1024];
    bit [31:0] leaf;
    bit [31:0] info;
    bit        rule_valid;
    bit [4:0]  rule;
    int        words;

    setup_idle();
    words = read_image("hashroot", hash);
    for (int i = 0; i < words; i++) host_write(A_PROG + 16'(4 * (HASH_BASE + i)), hash[i]);
    for (int k = 0; k <= 32; k++)
      write_node(CHAIN_ROOT + k, ppe_trie::node_word(k < 32, 1, 1, CHAIN_ROOT + k + 1, 0, 0, $urandom));
    model.walk(0, CHAIN_ROOT, leaf, info, rule_valid, rule);
    chain_result = {16'b0, info[15:0], leaf};
    for (int t = 0; t < threads; t++) begin
      host_write(A_SCRATCH + 16'(4 * (32 * t + ROOT_WORD)), CHAIN_ROOT);
      host_write(A_SCRATCH + 16'(4 * (32 * t + KEY_WORD)), 0);
    end
    raw_descs = 1;
    start_walk_loop();
  endtask

  task automatic wait_walks(int count);
    int target = raw_data.size() + count;
    int waited = 0;
    while (raw_data.size() < target) begin
      @(posedge clk);
      if (++waited > 400 * count) fail("the walk loop stopped");
    end
    foreach (raw_data[i])
      if (raw_data[i] != chain_result) fail($sformatf("walk loop sent %016h, expected %016h", raw_data[i], chain_result));
  endtask

  // The request in flight is abandoned by an AXI reset alone, three axi_clk
  // edges after its address was taken, with the pin low for six edges. A
  // scratch write is offered in the first cycle after the release and then
  // read back, so the word must hold another value before.
  task automatic abandon_then_write(bit [15:0] addr, bit [31:0] data, int word, bit [31:0] value,
                                    output int cycles);
    bit [1:0]  resp;
    bit        done;
    bit [31:0] readback;
    longint    start;

    fork
      axi_write(addr, data, 4'hF, resp, done);
      begin
        do @(posedge axi_clk); while (!(s_axi_awvalid && s_axi_awready));
        repeat (3) @(posedge axi_clk);
        axi_rst_n <= 0;
        axi_in_reset = 1;
        axi_abort = 1;
        repeat (5) @(posedge axi_clk);
      end
    join
    axi_abort = 0;
    settle(addr, data, SLVERR);
    start = cycle;
    fork
      axi_write(A_SCRATCH + 16'(4 * word), value, 4'hF, resp, done);
      begin
        @(posedge axi_clk);
        axi_rst_n <= 1;
        axi_in_reset = 0;
      end
    join
    cycles = int'(cycle - start);
    if (resp != OKAY) fail($sformatf("first write after the AXI reset answered %0d", resp));
    mirror(A_SCRATCH + 16'(4 * word), value);
    host_read(A_SCRATCH + 16'(4 * word), readback);
    if (readback != value)
      fail($sformatf("scratch word %0d reads %08h after the first write following the AXI reset, expected %08h",
                     word, readback, value));
  endtask

  task automatic test_axi_reset_busy();
    bit [31:0] state;
    int        plain;
    int        latency;
    int        tries = 0;
    int        word = FREE_SCRATCH + 20;

    setup_walk_loop();
    wait_walks(2 * threads);

    // The same reset after a register write that the core finishes at once
    host_write(A_SCRATCH + 16'(4 * word), 0);
    abandon_then_write(A_IRQ_MASK, 0, word++, 32'hA500_0000, plain);

    // A halt of thread 0 waits for its walk, and is abandoned. Tries again
    // when the walk ended before the new write was offered.
    do begin
      host_write(A_SCRATCH + 16'(4 * word), 0);
      wait_state(0, 32'h3, 32'h3, state);
      run_mask[0] = 0;
      abandon_then_write(A_RUN, run_mask, word++, 32'hA500_0000 | tries, latency);
      run_mask[0] = 1;
      host_write(A_RUN, run_mask);
      if (++tries > 20) fail("thread 0 was never halted inside a walk");
    end while (latency < plain + WALK_MARGIN);
    $display("halt abandoned inside a walk after %0d tries, first write answered after %0d cycles, %0d when plain",
             tries, latency, plain);
    wait_walks(threads);

    // A scratch write waits while BIST holds the tile, and is abandoned
    host_write(A_SCRATCH + 16'(4 * (word + 1)), 0);
    bist_en <= 1;
    wait_bist_locked();
    fork
      abandon_then_write(A_SCRATCH + 16'(4 * word), 32'h0BAD_F00D, word + 1, 32'hA5A5_0000, latency);
      begin
        repeat (300) @(posedge clk);
        bist_en <= 0;
      end
    join
    $display("scratch write abandoned in BIST, first write answered after %0d cycles", latency);
    finish_bus();
  endtask

  // --------------------------------------------------------------------------
  // Test: back-pressure
  // --------------------------------------------------------------------------

  task automatic bus_checks(int count);
    bit [31:0] value;
    bit [3:0]  strobe;
    int        index;
    for (int n = 0; n < count; n++) begin
      case ($urandom_range(4))
        0: begin
          index = $urandom_range(image_words - 1);
          expect_read(A_PROG + 16'(4 * index), image[index]);
        end
        1: begin
          index = FREE_SCRATCH + $urandom_range(63);
          value = $urandom;
          strobe = 4'($urandom);
          host_write(A_SCRATCH + 16'(4 * index), value);
          host_write(A_SCRATCH + 16'(4 * index), ~value, strobe);
          expect_read(A_SCRATCH + 16'(4 * index), model.scratch[index]);
        end
        2: expect_read(A_THREADS, threads);
        3: begin
          index = RULE_BASE + $urandom_range(8 * RULES - 1);
          expect_read(A_SCRATCH + 16'(4 * index), model.scratch[index]);
        end
        default: begin
          index = FREE_PROG + $urandom_range(100);
          value = $urandom;
          strobe = 4'($urandom);
          host_write(A_PROG + 16'(4 * index), value);
          host_write(A_PROG + 16'(4 * index), ~value, strobe);
          expect_read(A_PROG + 16'(4 * index), model.prog[index]);
        end
      endcase
    end
  endtask

  task automatic queued_requests();
    bit [31:0] value = $urandom;
    bit [31:0] data_a;
    bit [31:0] data_b;
    bit [1:0]  resp_a;
    bit [1:0]  resp_b;
    bit [1:0]  resp_c;
    bit [1:0]  resp_d;
    bit        done;
    axi_ready_percent = 0;
    repeat (2) @(posedge axi_clk);
    axi_write_address(A_SCRATCH + 16'(4 * (FREE_SCRATCH + 5)), value, 4'hF, done);
    axi_write_address(16'h6200, ~value, 4'hF, done);
    axi_read_address(A_THREADS, done);
    axi_read_address(16'h5000, done);
    repeat (60) @(posedge axi_clk);
    axi_ready_percent = 100;
    fork
      begin
        axi_write_response(resp_a, done);
        axi_write_response(resp_b, done);
      end
      begin
        axi_read_response(data_a, resp_c, done);
        axi_read_response(data_b, resp_d, done);
      end
    join
    if (resp_a != OKAY || resp_b != DECERR)
      fail($sformatf("queued writes answered %0d and %0d, expected OKAY then DECERR", resp_a, resp_b));
    if (resp_c != OKAY || data_a != threads || resp_d != DECERR || data_b != 0)
      fail($sformatf("queued reads answered %0d (%08h) and %0d (%08h)", resp_c, data_a, resp_d, data_b));
    model.write_scratch(FREE_SCRATCH + 5, value, 4'hF);
    expect_read(A_SCRATCH + 16'(4 * (FREE_SCRATCH + 5)), value);
  endtask

  // Finds the thread that holds a slot, waiting for the claim if needed
  task automatic slot_holder(int slot, output int holder);
    bit [31:0] state;
    int        polls = 0;
    holder = -1;
    while (holder < 0) begin
      for (int t = 0; t < threads && holder < 0; t++) begin
        read_state(t, state);
        if (state[2] && int'(state[12:8]) == slot) holder = t;
      end
      if (++polls > 200) fail($sformatf("no thread claims slot %0d", slot));
    end
  endtask

  task automatic expect_headers(int count, int frames_before, string when);
    bit [31:0] frames;
    host_read(A_FRAMES, frames);
    if (int'(frames) != frames_before + count || model.frames != int'(frames))
      fail($sformatf("%s: FRAMES reads %0d, expected %0d", when, frames, frames_before + count));
    if (hdr_ready) fail($sformatf("%s: hdr_ready high with the slot at the fill pointer held", when));
  endtask

  // Every thread waits at its gate with a slot, so the ring fills and stops
  // at the oldest held slot. Restarting the holder of the slot at the fill
  // pointer frees that slot alone, and exactly one more header goes in.
  task automatic ring_stop(int first_slot, int restarts, output int dropped);
    int frames_before;
    int holder;
    int slot = first_slot;

    offer((first_slot - model.fill + 32) % 32);
    drain();
    if (model.fill != first_slot) fail("fill pointer not placed for the ring test");
    for (int t = 0; t < threads; t++) set_gate(t, 0);
    frames_before = model.frames;
    offer(32 + restarts + 4);
    repeat (1200) @(posedge clk);
    expect_headers(32, frames_before, "ring filled");

    for (int n = 0; n < restarts; n++) begin
      slot_holder(slot, holder);
      host_write(A_START_PC + 16'(16 * holder), 0);
      model.start(holder, 0);
      repeat (300) @(posedge clk);
      expect_headers(33 + n, frames_before, $sformatf("slot %0d freed", slot));
      slot = (slot + 1) % 32;
    end
    dropped = restarts;

    for (int t = 0; t < threads; t++) set_gate(t, 1);
    drain(restarts);
  endtask

  // Data ahead of its address, then three addresses and three data beats
  // each queued against a two-entry buffer. A write must wait for both, and
  // a full buffer must drop its ready.
  int aw_taken = 0;
  int w_taken = 0;

  // These channels move a quarter period after the edge, and ready is read
  // there too, so the handshake seen is the one the next edge makes even
  // when ready changes at that edge.
  task automatic send_addresses(bit [15:0] addr[$]);
    int waited = 0;
    bit ready;
    @(posedge axi_clk);
    #(period_ns / 4.0);
    foreach (addr[i]) begin
      s_axi_awaddr = addr[i];
      s_axi_awvalid = 1;
      do begin
        ready = s_axi_awready;
        @(posedge axi_clk);
        #(period_ns / 4.0);
        if (++waited > AXI_TIMEOUT) fail($sformatf("address %04h never accepted", addr[i]));
      end while (!ready);
      writes_issued++;
      aw_taken++;
    end
    s_axi_awvalid = 0;
  endtask

  task automatic send_data(bit [31:0] data[$]);
    int waited = 0;
    bit ready;
    @(posedge axi_clk);
    #(period_ns / 4.0);
    foreach (data[i]) begin
      s_axi_wdata = data[i];
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1;
      do begin
        ready = s_axi_wready;
        @(posedge axi_clk);
        #(period_ns / 4.0);
        if (++waited > AXI_TIMEOUT) fail($sformatf("write data %08h never accepted", data[i]));
      end while (!ready);
      w_taken++;
    end
    s_axi_wvalid = 0;
  endtask

  task automatic wait_answers(int count);
    int waited = 0;
    while (b_beats < count) begin
      @(posedge axi_clk);
      if (++waited > AXI_TIMEOUT) fail("split writes never all answered");
    end
    repeat (4) @(posedge axi_clk);
  endtask

  task automatic split_channels();
    bit [15:0] addr[$];
    bit [31:0] data[$];
    bit [15:0] some_addr[$];
    bit [31:0] some_data[$];
    int        index;
    int        answered = b_beats;

    for (int i = 0; i < 7; i++) begin
      index = FREE_SCRATCH + 16 + i;
      addr.push_back(A_SCRATCH + 16'(4 * index));
      data.push_back($urandom);
    end

    // Data first
    aw_taken = 0;
    w_taken = 0;
    some_data = data[0:0];
    send_data(some_data);
    repeat (10) @(posedge axi_clk);
    if (b_beats != answered || s_axi_bvalid) fail("write answered before its address arrived");
    some_addr = addr[0:0];
    send_addresses(some_addr);
    wait_answers(answered + 1);

    // Three addresses, then their data
    aw_taken = 0;
    some_addr = addr[1:3];
    some_data = data[1:3];
    fork
      send_addresses(some_addr);
      begin
        repeat (12) @(posedge axi_clk);
        if (aw_taken != 2) fail($sformatf("%0d addresses taken with no data, the buffer holds 2", aw_taken));
        send_data(some_data);
      end
    join
    wait_answers(answered + 4);

    // Three data beats, then their addresses
    w_taken = 0;
    some_addr = addr[4:6];
    some_data = data[4:6];
    fork
      send_data(some_data);
      begin
        repeat (12) @(posedge axi_clk);
        if (w_taken != 2) fail($sformatf("%0d data beats taken with no address, the buffer holds 2", w_taken));
        send_addresses(some_addr);
      end
    join

    wait_answers(answered + 7);
    if (b_beats != answered + 7) fail("more B beats than split writes");
    foreach (addr[i]) begin
      mirror(addr[i], data[i]);
      expect_read(addr[i], data[i]);
    end
  endtask

  task automatic test_backpressure();
    int dropped;

    setup("classify", 0);

    // Ready held high: every beat must be taken exactly once
    desc_ready_percent = 100;
    axi_ready_percent = 100;
    offer(80);
    bus_checks(40);
    drain();
    check_counters();

    // Random ready on all three channels, and bubbles on the header stream
    desc_ready_percent = 45;
    axi_ready_percent = 40;
    hdr_bubble_percent = 20;
    offer(80);
    bus_checks(40);
    drain();
    desc_ready_percent = 100;
    hdr_bubble_percent = 0;

    // The ring stops at every slot in turn
    ring_stop(11, 33, dropped);

    // Address and data channels apart
    split_channels();

    // Two writes and two reads queued behind held B and R channels. Each
    // answer differs from the one before, so a lost or repeated beat shows.
    queued_requests();
    finish_test(dropped);
  endtask

  // --------------------------------------------------------------------------
  // Test: headers
  // --------------------------------------------------------------------------

  function automatic void offer_raw(int len, int beats);
    ppe_header h = make_header(len, beats, 1'($urandom), $urandom, $urandom, $urandom, $urandom);
    hdr_queue.push_back(h);
  endfunction

  task automatic test_headers();
    setup("dump", 0);

    // Every slot filled with a full header, back to back, then the ring again
    for (int n = 0; n < 40; n++) offer_raw(128 + $urandom_range(1390), 32);
    drain();
    check_counters();

    // Odd lengths and mismatches, with full headers between them, bubbles in
    // the stream and a descriptor queue that fills
    hdr_bubble_percent = 20;
    desc_ready_percent = 40;
    offer_raw(61, 16);
    offer_raw(64, 10);
    offer_raw(128, 32);
    offer_raw(64, 20);
    offer_raw(200, 33);
    offer_raw(130, 32);
    offer_raw(128, 33);
    offer_raw(0, 1);
    offer_raw(1, 1);
    offer_raw(6, 2);
    offer_raw(127, 32);
    offer_raw(125, 32);
    offer_raw(124, 32);
    offer_raw(2047, 32);
    offer_raw(64, 16);
    offer_raw(5, 1);
    offer_raw(128, 32);
    drain();
    if (model.hdr_drops != 7) fail($sformatf("model counts %0d header drops, expected 7", model.hdr_drops));
    desc_ready_percent = 100;
    expect_read(A_IRQ_STATUS, 1, 1);
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // Test: AXI traffic against running walks
  // --------------------------------------------------------------------------

  task automatic test_axi_traffic();
    bit [31:0] data;
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] value_a;
    bit [63:0] value_b;
    bit [1:0]  resp;
    bit        done;
    int        toggled = -1;
    int        base;
    int        stride;
    int        index;
    bit        at_b = 0;

    setup("classify", 0);

    // A second-level node with children, rewritten as a whole word while
    // walks pass through it. The other value changes both halves.
    base = int'(trie.node[0][57:48]);
    stride = int'(trie.node[0][61:59]) + 1;
    for (int i = 0; i < (1 << stride); i++)
      if (toggled < 0 && trie.node[base + i][63]) toggled = base + i;
    if (toggled < 0) toggled = base;
    value_a = trie.node[toggled];
    value_b = value_a;
    value_b[62] = 1;
    value_b[37] = ~value_a[37];
    value_b[31:0] = ~value_a[31:0];
    if (value_a[61:59] != 0) value_b[61:59] = value_a[61:59] - 1;
    model.alt_on = 1;
    model.alt_index = toggled;
    model.alt_value = value_b;

    // Half of the keys pass through the toggled node
    for (int n = 0; n < 160; n++) begin
      if (n % 2 == 0) offer(1);
      else hdr_queue.push_back(classify_header(model, (trie.key(80) & ~(32'hFFFF_FFFF << (32 - stride)))
                                                      | (32'(toggled - base) << (32 - stride)), 64));
    end

    while (hdr_queue.size() > 20) begin
      case ($urandom_range(7))
        0, 1: begin
          at_b = !at_b;
          write_node(toggled, at_b ? value_b : value_a);
          model.nodes[toggled] = value_a;
        end
        2: begin
          index = $urandom_range(trie.count - 1);
          host_read(A_TABLE + 16'(8 * index), low);
          host_read(A_TABLE + 16'(8 * index + 4), high);
          if (index == toggled) begin
            if ({high, low} != value_a && {high, low} != value_b) fail("toggled node reads torn");
          end else if ({high, low} != trie.node[index]) begin
            fail($sformatf("node %0d reads %08h_%08h", index, high, low));
          end
        end
        3: bus_checks(1);
        4: begin
          axi_read(16'h5000, data, resp, done);
          if (resp != DECERR || data != 0) fail($sformatf("unmapped read answered %0d with %08h", resp, data));
          axi_write(16'h6200, $urandom, 4'hF, resp, done);
          if (resp != DECERR) fail($sformatf("unmapped write answered %0d", resp));
        end
        5: set_gate($urandom_range(threads - 1), 1);
        default: begin
          index = FREE_PROG + $urandom_range(100);
          data = $urandom;
          host_write(A_PROG + 16'(4 * index), data);
          expect_read(A_PROG + 16'(4 * index), data);
        end
      endcase
    end
    drain();
    $display("frames that walked the rewritten node %0d", other_seen);
    if (other_seen == 0) fail("no walk saw the rewritten node");
    host_bubble_check();
    finish_test();
  endtask

  // Every thread loads from scratch in every issue slot and fetches in every
  // cycle, so host accesses to the scratch and program banks get through
  // only by the bubble that a 16-cycle wait earns.
  task automatic host_bubble_check();
    bit [31:0] hammer[1024];
    int        words = read_image("hammer", hammer);
    longint    start;
    longint    idle;
    longint    worst = 0;
    int        index;
    for (int i = 0; i < words; i++) host_write(A_PROG + 16'(4 * (HAMMER_BASE + i)), hammer[i]);

    start = cycle;
    expect_read(A_SCRATCH + 16'(4 * RULE_BASE), model.scratch[RULE_BASE]);
    idle = cycle - start;

    for (int t = 0; t < threads; t++) host_write(A_START_PC + 16'(16 * t), 32'(4 * HAMMER_BASE));
    repeat (100) @(posedge clk);
    for (int n = 0; n < 8; n++) begin
      index = RULE_BASE + $urandom_range(8 * RULES - 1);
      start = cycle;
      expect_read(A_SCRATCH + 16'(4 * index), model.scratch[index]);
      if (cycle - start > worst) worst = cycle - start;
      index = $urandom_range(image_words - 1);
      start = cycle;
      expect_read(A_PROG + 16'(4 * index), image[index]);
      if (cycle - start > worst) worst = cycle - start;
    end
    $display("host read latency %0d cycles idle, %0d at most under full load", idle, worst);
    if (worst > idle + 32) fail($sformatf("host read took %0d cycles under load, %0d when idle", worst, idle));
    run_mask = 0;
    host_write(A_RUN, 0);
  endtask

  // --------------------------------------------------------------------------
  // Test: halt and restart
  // --------------------------------------------------------------------------

  task automatic wait_state(int t, bit [31:0] mask, bit [31:0] value, output bit [31:0] state);
    int polls = 0;
    do begin
      read_state(t, state);
      if (++polls > 2000) fail($sformatf("thread %0d never reached state %08h/%08h (%08h)", t, value, mask, state));
    end while ((state & mask) != value);
  endtask

  // A thread that sleeps in TWALK with a slot is halted or restarted. The
  // write response waits for the drain, so a response much later than a
  // plain register write shows that the walk was still running. Tries again
  // when the walk had just ended.
  task automatic stop_in_walk(int t, bit restart, int plain, output bit [31:0] drops_before);
    bit [31:0] state;
    int        latency = 0;
    int        tries = 0;
    do begin
      if (tries > 0 && !restart) begin
        run_mask[t] = 1;
        host_write(A_RUN, run_mask);
      end
      host_read(A_HALT_DROPS, drops_before);
      wait_state(t, 32'h7, 32'h7, state);
      if (restart) begin
        timed_write(A_START_PC + 16'(16 * t), {20'b0, RESTART_PC}, latency);
      end else begin
        run_mask[t] = 0;
        timed_write(A_RUN, run_mask, latency);
      end
      if (++tries > 20) fail($sformatf("thread %0d was never stopped inside a walk", t));
    end while (latency < plain + WALK_MARGIN);
    $display("thread %0d %s inside a walk after %0d tries, response after %0d cycles, %0d when plain",
             t, restart ? "restarted" : "halted", tries, latency, plain);
  endtask

  task automatic test_halt();
    bit [31:0] state;
    bit [31:0] drops;
    bit [31:0] earlier;
    int        held = 1;
    int        plain;

    // Long walks, and a distinct walk result for every frame near another,
    // so a restarted thread's next walk differs from the one cut short
    deep_percent = 95;
    setup("classify", 2);
    distinct_keys = 1;
    tag_alternative = 1;
    timed_write(A_IRQ_MASK, 0, plain);
    offer(150);
    while (headers_done < 20) @(posedge clk);

    // Thread 0 is held at its gate with a slot, then restarted at a new PC
    set_gate(0, 0);
    repeat (1000) @(posedge clk);
    wait_state(0, 32'h7, 32'h5, state);
    repeat (100) @(posedge clk);
    wait_state(0, 32'h7, 32'h5, state);
    host_write(A_START_PC, {20'b0, RESTART_PC});
    host_read(A_STATE, state);
    if (state[2]) fail("thread 0 still holds a slot after its restart");
    expect_read(A_HALT_DROPS, 1);
    set_gate(0, 1);

    // Thread 1 halted while its walk runs
    stop_in_walk(held, 0, plain, earlier);
    read_state(held, state);
    if (state[2:0] != 0) fail($sformatf("halted thread reads state %08h", state));
    host_read(A_HALT_DROPS, drops);
    if (drops != earlier + 1) fail("the halt inside a walk freed no slot");
    expect_read(A_IRQ_STATUS, 2, 2);

    // Its new start PC is only stored until it runs again
    host_write(A_START_PC + 16'(16 * held), {20'b0, RESTART_PC});
    repeat (50) @(posedge clk);
    read_state(held, state);
    if (state[0]) fail("writing START_PC of a halted thread started it");
    run_mask[held] = 1;
    host_write(A_RUN, run_mask);

    // Thread 2 restarted at a new PC while its walk runs
    stop_in_walk(2, 1, plain, earlier);
    read_state(2, state);
    if (state[2] || !state[0]) fail($sformatf("restarted thread reads state %08h", state));
    expect_read(A_HALT_DROPS, earlier + 1);

    host_read(A_HALT_DROPS, drops);
    drain(int'(drops));
    repeat (1000) @(posedge clk);
    if (open_frames(epoch) != int'(drops))
      fail($sformatf("%0d frames lost, HALT_DROPS reads %0d", open_frames(epoch), drops));
    if (tagged_seen == 0) fail("no descriptor came from a restarted thread");
    $display("frames served after restart %0d", tagged_seen);
    finish_test(int'(drops));
  endtask

  // --------------------------------------------------------------------------
  // Test: memory BIST in mid-traffic
  // --------------------------------------------------------------------------

  // The march overwrites every memory, so the core is reset and loaded again
  task automatic reload_after_march();
    hdr_queue.delete();
    wait_axi_edge();
    assert_core_reset();
    repeat (10) @(posedge clk);
    wait_axi_edge();
    release_core_reset();
    repeat (8) @(posedge clk);
    expect_read(A_BIST_STATUS, 0, 32'h7);
    for (int i = 0; i < image_words; i++) host_write(A_PROG + 16'(4 * i), image[i]);
    for (int i = 0; i < trie.count; i++) write_node(i, trie.node[i]);
    for (int i = 0; i < 8 * RULES; i++)
      host_write(A_SCRATCH + 16'(4 * (RULE_BASE + i)), model.scratch[RULE_BASE + i]);
    load_gates();
    start_threads(0);
  endtask

  // The march must not start before bist_start, so the test waits for the
  // macros' BIST enable (threads locked) and looks again a little later
  task automatic wait_bist_locked();
    bit [31:0] status;
    int        polls = 0;
    do begin
      host_read(A_BIST_STATUS, status);
      if (++polls > 500) fail("BIST entry never completed");
    end while (!status[2]);
  endtask

  task automatic pulse_bist_start();
    bist_start <= 1;
    repeat (2) @(posedge clk);
    bist_start <= 0;
  endtask

  task automatic test_bist();
    int     waited;
    longint entered;

    setup("classify", 0);
    offer(100);
    while (headers_done < 20) @(posedge clk);

    // An entry withdrawn while the pipeline is still busy changes nothing
    bist_en <= 1;
    repeat (2) @(posedge clk);
    bist_en <= 0;
    repeat (20) @(posedge clk);
    expect_read(A_BIST_STATUS, 0, 32'h7);
    while (headers_done < 30) @(posedge clk);

    // Entry in mid-traffic: the header stream closes, then the march runs.
    // Frames written around a march hold bytes that the model does not know.
    undefined_allowed = 1;
    bist_en <= 1;
    repeat (6) @(posedge clk);
    entered = cycle;
    fork
      begin
        while (bist_en) begin
          @(posedge clk);
          if (bist_en && hdr_ready && cycle > entered) fail("hdr_ready high in BIST");
        end
      end
      begin
        wait_bist_locked();
        repeat (50) @(posedge clk);
        expect_read(A_BIST_STATUS, 32'h4, 32'h7);
        pulse_bist_start();
        repeat (60000) begin
          if (bist_done) break;
          @(posedge clk);
        end
        if (!bist_done) fail("bist_done never rose");
        if (bist_fail != 0) fail($sformatf("march failed on macros %07b", bist_fail));

        // One pulse, one march
        repeat (200) begin
          @(posedge clk);
          if (!bist_done) fail("a second march started without a new bist_start");
        end
        expect_read(A_BIST_STATUS, 32'h5, 32'h7);
        expect_read(A_BIST_STATUS, 32'h1, 32'h7F01);
        expect_read(A_IRQ_STATUS, 32'h8, 32'h8);
        bist_en <= 0;
        @(posedge clk);
      end
    join
    model.forget_headers();

    // Exit: threads stay halted until a core reset
    repeat (20) @(posedge clk);
    expect_read(A_BIST_STATUS, 32'h4, 32'h4);
    host_write(A_RUN, (32'b1 << threads) - 1);
    repeat (20) @(posedge clk);
    for (int t = 0; t < threads; t++) expect_read(A_STATE + 16'(16 * t), 0, 1);
    reload_after_march();
    offer(60);
    drain();
    check_counters();

    // A march cut short by the enable also leaves the threads locked
    waited = headers_done + 15;
    offer(40);
    while (headers_done < waited) @(posedge clk);
    bist_en <= 1;
    repeat (300) @(posedge clk);
    pulse_bist_start();
    repeat (400) @(posedge clk);
    expect_read(A_BIST_STATUS, 32'h6, 32'h7);
    bist_en <= 0;
    repeat (40) @(posedge clk);
    expect_read(A_BIST_STATUS, 32'h4, 32'h7);
    model.forget_headers();
    reload_after_march();
    offer(40);
    drain();

    // Entry with the tile idle, every thread asleep in HGET
    repeat (100) @(posedge clk);
    bist_en <= 1;
    wait_bist_locked();
    bist_en <= 0;
    repeat (40) @(posedge clk);
    expect_read(A_BIST_STATUS, 32'h4, 32'h7);
    model.forget_headers();
    reload_after_march();
    offer(20);
    drain();
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // Test: march failures and a core reset in mid-march
  // --------------------------------------------------------------------------

  localparam bit [31:0]   BIST_IRQ = 32'h8;
  localparam bit [31:0]   BIST_MASK = 32'h7F07;

  // One faulty cell per macro, in bist_fail order. The march finds the stuck
  // cells in elements 1 and 2 and the coupled ones only in element 5.
  localparam fault_kind_t FAULT_KIND[7]    = '{FAULT_STUCK1, FAULT_STUCK0, FAULT_COUPLED, FAULT_STUCK1,
                                               FAULT_STUCK0, FAULT_COUPLED, FAULT_STUCK1};
  localparam int          FAULT_ADDRESS[7] = '{0, 511, 1, 300, 0, 256, 511};
  localparam int          FAULT_BIT[7]     = '{0, 31, 63, 40, 7, 16, 31};

  bit bist_closed = 0;

  always @(posedge clk) begin
    if (bist_closed && hdr_ready) fail("hdr_ready high while BIST holds the tile");
  end

  task automatic inject_fault(int macro, fault_kind_t kind, int address, int bit_index);
    ppe_stimulus_pkg::fault_macro = macro;
    ppe_stimulus_pkg::fault_address = address;
    ppe_stimulus_pkg::fault_bit = bit_index;
    ppe_stimulus_pkg::fault_kind = kind;
  endtask

  task automatic remove_fault();
    ppe_stimulus_pkg::fault_kind = FAULT_NONE;
    ppe_stimulus_pkg::fault_macro = -1;
  endtask

  task automatic enter_bist();
    bist_en <= 1;
    repeat (6) @(posedge clk);
    bist_closed = 1;
    wait_bist_locked();
  endtask

  task automatic leave_bist();
    bist_closed = 0;
    bist_en <= 0;
    repeat (20) @(posedge clk);
    if (!hdr_ready) fail("hdr_ready low after the BIST exit");
  endtask

  task automatic expect_threads_locked();
    host_write(A_RUN, (32'b1 << threads) - 1);
    repeat (20) @(posedge clk);
    for (int t = 0; t < threads; t++) expect_read(A_STATE + 16'(16 * t), 0, 1);
  endtask

  // A march with the fail bits watched in every cycle: no other macro's bit
  // rises, and a bit once set stays set until the next march.
  task automatic run_march(bit [6:0] expected, string what);
    bit [6:0] seen = 0;
    int       waited = 0;
    pulse_bist_start();
    while (bist_done) begin
      @(posedge clk);
      if (++waited > 8) fail({what, ": bist_start did not clear bist_done"});
    end
    if (bist_fail != 0) fail($sformatf("%s: bist_start left bist_fail at %07b", what, bist_fail));
    expect_read(A_BIST_STATUS, 32'h6, BIST_MASK);
    while (!bist_done) begin
      @(posedge clk);
      if ((bist_fail & ~expected) != 0) fail($sformatf("%s: bist_fail %07b, expected %07b", what, bist_fail, expected));
      if ((seen & ~bist_fail) != 0) fail($sformatf("%s: bist_fail fell from %07b to %07b", what, seen, bist_fail));
      seen = bist_fail;
      if (++waited > 6000) fail({what, ": bist_done never rose"});
    end
    if (bist_fail != expected) fail($sformatf("%s: bist_fail %07b at the end, expected %07b", what, bist_fail, expected));
    $display("%s: bist_fail %07b after %0d cycles", what, bist_fail, waited);
    expect_read(A_BIST_STATUS, {17'd0, expected, 8'h05}, BIST_MASK);
    expect_read(A_IRQ_STATUS, BIST_IRQ, BIST_IRQ);
    if (!irq) fail({what, ": irq low with the BIST-done status masked in"});
    host_write(A_IRQ_STATUS, BIST_IRQ);
    repeat (4) @(posedge clk);
    if (irq) fail({what, ": irq high after the BIST-done status was cleared"});
    repeat (20) begin
      @(posedge clk);
      if (!bist_done || bist_fail != expected) fail({what, ": bist_done or bist_fail moved without bist_start"});
    end
  endtask

  task automatic test_bist_faults();
    string     name[7] = '{"prog0", "prog1", "tbl0", "tbl1", "hdr0", "hdr1", "scr"};
    bit [31:0] data;
    longint    exit_cycle;
    longint    answer_cycle;
    int        waited;

    setup("classify", 0);
    offer(20);
    drain();
    host_write(A_IRQ_MASK, BIST_IRQ);

    // Each macro fails alone. BIST is left and entered again halfway, and the
    // result stays at the ports over the exit.
    enter_bist();
    for (int m = 0; m < 7; m++) begin
      inject_fault(m, FAULT_KIND[m], FAULT_ADDRESS[m], FAULT_BIT[m]);
      run_march(7'(1 << m), {"fault in ", name[m]});
      remove_fault();
      if (m == 3) begin
        leave_bist();
        if (!bist_done || bist_fail != 7'h08) fail("the BIST exit changed bist_done or bist_fail");
        expect_read(A_BIST_STATUS, 32'h0805, BIST_MASK);
        expect_threads_locked();
        enter_bist();
      end
    end

    // Core reset in mid-march, after the fault has been found
    inject_fault(3, FAULT_STUCK1, 0, 0);
    pulse_bist_start();
    waited = 0;
    while (bist_fail != 7'h08) begin
      @(posedge clk);
      if (++waited > 2000) fail($sformatf("stuck cell at tbl1 word 0 not found, bist_fail %07b", bist_fail));
    end
    repeat (100) @(posedge clk);
    if (bist_done) fail("bist_done high in mid-march");
    wait_axi_edge();
    #(period_ns / 4.0);
    bist_closed = 0;
    assert_core_reset();
    repeat (6) @(posedge clk);
    if (bist_done || bist_fail != 0) fail($sformatf("core reset left bist_done %0d, bist_fail %07b", bist_done, bist_fail));
    remove_fault();
    repeat (6) @(posedge clk);
    wait_axi_edge();
    release_core_reset();
    repeat (8) @(posedge clk);
    if (bist_done || bist_fail != 0) fail("bist_done or bist_fail set after the core reset");

    // bist_en is still high, so the tile enters BIST again and locks the
    // threads. hdr_ready opens as after any core reset until the entry closes it.
    wait_bist_locked();
    bist_closed = 1;
    expect_read(A_BIST_STATUS, 32'h4, BIST_MASK);
    host_write(A_IRQ_MASK, BIST_IRQ);
    run_march(0, "march after the core reset");

    // A memory read waits for the exit, and every word reads 0 after a pass
    fork
      begin
        host_read(A_SCRATCH + 16'(4 * FREE_SCRATCH), data);
        answer_cycle = cycle;
      end
      begin
        repeat (100) @(posedge clk);
        exit_cycle = cycle;
        leave_bist();
      end
    join
    if (answer_cycle <= exit_cycle) fail("an AXI scratch read was answered while BIST held the tile");
    if (data != 0) fail($sformatf("scratch word %0d reads %08h after a passing march", FREE_SCRATCH, data));
    foreach (FAULT_ADDRESS[m]) begin
      expect_read(A_PROG + 16'(4 * FAULT_ADDRESS[m]), 0);
      expect_read(A_PROG + 16'(4 * (512 + FAULT_ADDRESS[m])), 0);
      expect_read(A_TABLE + 16'(8 * FAULT_ADDRESS[m] + 4), 0);
      expect_read(A_TABLE + 16'(8 * (512 + FAULT_ADDRESS[m])), 0);
      expect_read(A_SCRATCH + 16'(4 * FAULT_ADDRESS[m]), 0);
    end
    if (!bist_done || bist_fail != 0) fail("the BIST exit changed bist_done or bist_fail");
    expect_read(A_BIST_STATUS, 32'h5, BIST_MASK);
    expect_threads_locked();

    // A core reset clears the lock and the result, and the tile runs again
    model.forget_headers();
    reload_after_march();
    expect_read(A_BIST_STATUS, 0);
    if (bist_done || bist_fail != 0) fail("bist_done or bist_fail set after the core reset");
    offer(20);
    drain();
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // Test: halt at the BIST entry
  // --------------------------------------------------------------------------

  localparam int HALT_LIMIT = 600;

  // A RUN write that halts every thread, then a BIST_STATUS read, both of
  // which must be answered while bist_en is high. `lead` is the number of
  // cycles from the rise of bist_en to the write, negative when the write
  // comes first.
  task automatic halt_at_entry(int lead, output bit held);
    bit [31:0] status;
    bit [1:0]  write_resp;
    bit [1:0]  read_resp;
    bit        write_done;
    bit        read_done;
    bit        answered = 0;
    int        waited = 0;

    fork
      begin
        repeat (lead < 0 ? -lead : 0) @(posedge clk);
        bist_en <= 1;
        while (!answered && waited < HALT_LIMIT) begin
          @(posedge clk);
          waited++;
        end
        held = !answered;
        bist_en <= 0;
      end
      begin
        repeat (lead > 0 ? lead : 0) @(posedge clk);
        axi_write(A_RUN, 0, 4'hF, write_resp, write_done);
        axi_read(A_BIST_STATUS, status, read_resp, read_done);
        answered = 1;
      end
    join
    if (write_resp != OKAY || read_resp != OKAY)
      fail($sformatf("halt at the BIST entry answered %0d, BIST_STATUS read %0d", write_resp, read_resp));
  endtask

  // The rise of bist_en is swept over the write's path to the core and the
  // BIST entry, so that in some steps the halt is taken before the threads
  // lock while a walk waits in the walker. A core reset clears the lock
  // after each step.
  task automatic test_bist_halt();
    bit held;
    int count = 0;
    int steps = 0;

    setup_walk_loop();
    for (int lead = -24; lead <= 8; lead++) begin
      wait_walks(threads + 1);
      halt_at_entry(lead, held);
      if (held) begin
        $display("halt offered %0d cycles from the rise of bist_en held the bus until bist_en fell", lead);
        count++;
      end
      steps++;
      repeat (20) @(posedge clk);
      wait_axi_edge();
      assert_core_reset();
      repeat (10) @(posedge clk);
      wait_axi_edge();
      release_core_reset();
      repeat (8) @(posedge clk);
      expect_read(A_BIST_STATUS, 0, 32'h7);
      start_walk_loop();
    end
    $display("halt at the BIST entry: %0d of %0d steps held the bus until bist_en fell", count, steps);
    if (count > 0) fail("a halt at the BIST entry was not answered while bist_en was high");
    finish_bus();
  endtask

  // --------------------------------------------------------------------------
  // Test: pairs, illegal words and interrupts
  // --------------------------------------------------------------------------

  // Restarting every thread frees the slots that abandoned frames still hold
  task automatic restart_all(output int flagged);
    bit [31:0] state;
    flagged = 0;
    for (int t = 0; t < threads; t++) begin
      read_state(t, state);
      if (state[16]) flagged++;
      host_write(A_START_PC + 16'(16 * t), 0);
      model.start(t, 0);
      expect_read(A_STATE + 16'(16 * t), 0, 32'h1_0004);
    end
  endtask

  task automatic test_pairs();
    int flagged;

    setup("pairs", 0);
    offer(60);
    drain();
    if (model.illegal == 0) fail("model saw no illegal word");
    if (abandoned == 0) fail("no frame was abandoned");
    restart_all(flagged);
    if (flagged == 0) fail("no thread shows the illegal flag");
    expect_read(A_HALT_DROPS, abandoned);
    expect_read(A_IRQ_STATUS, 32'h6, 32'hF);
    repeat (4) @(posedge clk);
    if (irq) fail("irq high with a zero mask");

    // Mask, then clear by writing one
    host_write(A_IRQ_MASK, 32'h4);
    repeat (8) @(posedge clk);
    if (!irq) fail("irq low with the illegal status masked in");
    host_write(A_IRQ_STATUS, 32'h4);
    repeat (8) @(posedge clk);
    if (irq) fail("irq high after the status was cleared");
    expect_read(A_IRQ_STATUS, 32'h2, 32'hF);
    host_write(A_IRQ_MASK, 32'h2);
    repeat (8) @(posedge clk);
    if (!irq) fail("irq low with the halt-drop status masked in");
    host_write(A_IRQ_STATUS, 32'h2);
    repeat (8) @(posedge clk);
    if (irq) fail("irq high after the halt-drop status was cleared");

    offer(20);
    drain();
    restart_all(flagged);
    finish_test(abandoned);
  endtask

  // --------------------------------------------------------------------------
  // Test: walks from every thread at once
  // --------------------------------------------------------------------------

  // Every table word is a node and the walk starts at the CRC4 node index,
  // so roots spread over the whole table
  task automatic hashroot_frames();
    bit [31:0] hash[1024];
    int        words = read_image("hashroot", hash);

    run_mask = 0;
    host_write(A_RUN, 0);
    for (int i = 0; i < words; i++) host_write(A_PROG + 16'(4 * (HASH_BASE + i)), hash[i]);
    trie.fill(50, 60, 3, RULES);
    for (int i = 0; i < 1024; i++) write_node(i, trie.node[i]);
    for (int t = 0; t < threads; t++) begin
      host_write(A_START_PC + 16'(16 * t), 32'(4 * HASH_BASE));
      model.start(t, 12'(4 * HASH_BASE));
    end
    run_mask = (32'b1 << threads) - 1;
    host_write(A_RUN, run_mask);

    count_roots = 1;
    repeat (120) hdr_queue.push_back(hashroot_header());
    drain();
    count_roots = 0;
    $display("frames walked from a root of 768 or above %0d", high_roots);
    if (high_roots == 0) fail("no frame's CRC4 node index reached 768");
  endtask

  // Every thread walks a chain of 33 stride-1 nodes in a loop, so the walker
  // always has a walk waiting. Host table reads then take the bank first, and
  // each may hold a walk back by one cycle at most.
  task automatic walk_latency(int count = 40);
    bit [31:0] leaf;
    bit [31:0] info;
    bit        rule_valid;
    bit [4:0]  rule;
    bit [63:0] expected;
    bit [31:0] data;
    longint    quiet;
    longint    busy;
    longint    start;
    longint    reads[$];
    int        counted = 0;
    bit        reading = 1;

    run_mask = 0;
    host_write(A_RUN, 0);
    for (int k = 0; k <= 32; k++)
      write_node(CHAIN_ROOT + k, ppe_trie::node_word(k < 32, 1, 1, CHAIN_ROOT + k + 1, 0, 0, $urandom));
    model.walk(0, CHAIN_ROOT, leaf, info, rule_valid, rule);
    expected = {16'b0, info[15:0], leaf};
    for (int t = 0; t < threads; t++) begin
      host_write(A_SCRATCH + 16'(4 * (32 * t + ROOT_WORD)), CHAIN_ROOT);
      host_write(A_SCRATCH + 16'(4 * (32 * t + KEY_WORD)), 0);
      host_write(A_START_PC + 16'(16 * t), 32'(4 * HASH_BASE + 4));
    end
    raw_data.delete();
    raw_cycle.delete();
    raw_descs = 1;
    run_mask = (32'b1 << threads) - 1;
    host_write(A_RUN, run_mask);

    // Quiet bus, then table reads back to back
    while (raw_cycle.size() < 10 + count) @(posedge clk);
    quiet = raw_cycle[9 + count] - raw_cycle[9];
    start = raw_cycle.size() + 10;
    fork
      while (reading) begin
        host_read(A_TABLE + 16'(8 * $urandom_range(1023)), data);
        reads.push_back(cycle);
      end
      begin
        while (raw_cycle.size() < start + count) @(posedge clk);
        reading = 0;
      end
    join
    busy = raw_cycle[start - 1 + count] - raw_cycle[start - 1];
    foreach (reads[i]) if (reads[i] > raw_cycle[start - 1] && reads[i] <= raw_cycle[start - 1 + count]) counted++;

    run_mask = 0;
    host_write(A_RUN, 0);
    repeat (50) @(posedge clk);
    raw_descs = 0;
    foreach (raw_data[i])
      if (raw_data[i] != expected) fail($sformatf("walk loop sent %016h, expected %016h", raw_data[i], expected));
    $display("%0d chain walks take %0d cycles, %0d with %0d table reads", count, quiet, busy, counted);
    if (counted < count) fail("too few table reads during the walks");
    if (busy - quiet > counted + 2)
      fail($sformatf("table reads delayed the walks by %0d cycles, at most one each", busy - quiet));
  endtask

  task automatic test_walks();
    bit [31:0] state;
    int        sleeping;
    int        most = 0;

    deep_percent = 90;
    setup("classify", 1);
    offer(140);
    while (hdr_queue.size() > 10) begin
      sleeping = 0;
      for (int t = 0; t < threads; t++) begin
        read_state(t, state);
        if (state[1] && state[2]) sleeping++;
      end
      if (sleeping > most) most = sleeping;
    end
    drain();
    $display("most threads seen asleep in a walk %0d of %0d", most, threads);
    if (most < 2) fail("walks never overlapped");

    hashroot_frames();
    walk_latency();

    // Neither loop ever reaches an illegal word
    expect_read(A_IRQ_STATUS, 0, 32'h4);
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // Test: walk order with every thread waiting
  // --------------------------------------------------------------------------

  // Thread t loops on a walk of the chain from its node t, so the length in
  // each descriptor names the thread. A thread collects, sends and asks again
  // well within one walk, so from the second round on every running thread
  // has a walk waiting, and round-robin service gives each of them exactly one
  // walk in every run of as many walks as there are running threads. A thread
  // left out empties its place in the order, which the next one must take.
  task automatic walk_rounds(int left_out);
    bit [31:0] hash[1024];
    bit [63:0] expected[$];
    bit [31:0] leaf;
    bit [31:0] info;
    bit        rule_valid;
    bit [4:0]  rule;
    int        words;
    int        running;
    int        owner[$];
    int        found;
    int        waited = 0;
    string     order = "";

    setup_idle();

    // A test after another in the same run starts a new scoreboard epoch
    epoch++;
    descs_epoch = 0;

    words = read_image("hashroot", hash);
    for (int i = 0; i < words; i++) host_write(A_PROG + 16'(4 * (HASH_BASE + i)), hash[i]);
    for (int k = 0; k <= 32; k++)
      write_node(CHAIN_ROOT + k, ppe_trie::node_word(k < 32, 1, 1, CHAIN_ROOT + k + 1, 0, 0, $urandom));
    run_mask = 0;
    for (int t = 0; t < threads; t++) begin
      model.walk(0, 10'(CHAIN_ROOT + t), leaf, info, rule_valid, rule);
      expected.push_back({16'b0, info[15:0], leaf});
      host_write(A_SCRATCH + 16'(4 * (32 * t + ROOT_WORD)), CHAIN_ROOT + t);
      host_write(A_SCRATCH + 16'(4 * (32 * t + KEY_WORD)), 0);
      host_write(A_START_PC + 16'(16 * t), 32'(4 * HASH_BASE + 4));
      if (t != left_out) run_mask[t] = 1;
    end
    running = $countones(run_mask);
    raw_descs = 1;
    host_write(A_RUN, run_mask);

    while (raw_data.size() < 12 * running) begin
      @(posedge clk);
      if (++waited > 5000 * running) fail("the walk loop stopped");
    end
    run_mask = 0;
    host_write(A_RUN, 0);
    repeat (50) @(posedge clk);
    raw_descs = 0;

    // Owner of each walk, in the order sent
    foreach (raw_data[i]) begin
      found = -1;
      foreach (expected[t]) if (raw_data[i] == expected[t] && t != left_out) found = t;
      if (found < 0) fail($sformatf("walk loop sent %016h, which no running thread's chain gives", raw_data[i]));
      owner.push_back(found);
      order = {order, $sformatf(" %0d", found)};
    end
    $display("walk order, %s:%s", left_out < 0 ? "every thread running" : $sformatf("thread %0d left out", left_out), order);

    // Round robin from the second round on
    for (int i = running; i < owner.size(); i++)
      for (int j = i - running + 1; j < i; j++)
        if (owner[j] == owner[i])
          fail($sformatf("thread %0d served twice in %0d walks, walks %0d and %0d", owner[i], running, j, i));
    raw_data.delete();
    raw_cycle.delete();
  endtask

  task automatic test_walk_order();
    walk_rounds(-1);
    for (int t = 0; t < threads; t++) walk_rounds(t);
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // Test: every word of every thread's rule buffer
  // --------------------------------------------------------------------------

  // The ordinary rules never mask the destination word, so value word 1 never
  // decides a match. Here each rule that a key reaches masks all of word 1,
  // with that key as its value, and the frames carry those keys.
  task automatic test_rule_words();
    bit [31:0] key_of_rule[int];
    bit [31:0] keys[$];
    bit [31:0] key;
    bit [31:0] leaf;
    bit [31:0] info;
    bit        rule_valid;
    bit [4:0]  rule;

    setup("classify", 0);
    epoch++;
    descs_epoch = 0;

    // One key for each rule that a walk reaches
    for (int tries = 0; tries < 4000 && key_of_rule.size() < RULES; tries++) begin
      key = trie.key(deep_percent);
      model.walk(key, 0, leaf, info, rule_valid, rule);
      if (rule_valid && !key_of_rule.exists(int'(rule))) key_of_rule[int'(rule)] = key;
    end
    if (key_of_rule.size() < RULES / 2) fail($sformatf("only %0d rules are reached by a walk", key_of_rule.size()));
    foreach (key_of_rule[r]) begin
      host_write(A_SCRATCH + 16'(4 * (RULE_BASE + 8 * r + 1)), key_of_rule[r]);
      host_write(A_SCRATCH + 16'(4 * (RULE_BASE + 8 * r + 5)), '1);
      keys.push_back(key_of_rule[r]);
    end

    repeat (30 * threads) hdr_queue.push_back(classify_header(model, keys[$urandom_range(keys.size() - 1)], 64));
    drain();
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // Test: test mode
  // --------------------------------------------------------------------------

  localparam int TEST_PROG = 960;

  function automatic bit [31:0] addi(int rd, int imm);
    return {12'(imm), 5'd0, 3'b000, 5'(rd), 7'b0010011};
  endfunction

  function automatic bit [31:0] dsend(int rs1, int rs2);
    return {7'b0, 5'(rs2), 5'(rs1), 3'b010, 5'd0, 7'b0001011};
  endfunction

  function automatic int test_value(int r);
    return 64 * r + 21;
  endfunction

  // Ports follow the pins directly: closed one step after a pin falls, and
  // open again at the first edges after the release
  task automatic test_mode_reset(bit core);
    int hdr_fall;
    int axi_fall;
    int hdr_rise;
    int axi_rise;
    repeat (20) @(posedge clk);
    if (!hdr_ready || !s_axi_awready || !s_axi_wready || !s_axi_arready) fail("ports not open before the reset");
    wait_axi_edge();
    #(period_ns / 4.0);
    if (core) begin
      assert_core_reset();
    end else begin
      axi_rst_n <= 0;
      axi_in_reset = 1;
    end
    #(period_ns / 8.0);
    if (core && hdr_ready) fail("hdr_ready still high after the core reset pin fell");
    if (!core && (s_axi_awready || s_axi_wready || s_axi_arready)) fail("AXI ready still high after the AXI reset pin fell");
    reset_edges(core, 0, hdr_fall, axi_fall);
    wait_axi_edge();
    #(period_ns / 4.0);
    if (core) begin
      release_core_reset();
    end else begin
      axi_rst_n <= 1;
      axi_in_reset = 0;
    end
    reset_edges(core, 1, hdr_rise, axi_rise);
    $display("test mode %s reset: hdr_ready falls after edge %0d, rises after edge %0d; AXI ready falls after edge %0d, rises after edge %0d",
             core ? "core" : "AXI", hdr_fall, hdr_rise, axi_fall, axi_rise);
    if (core && (hdr_fall != 1 || hdr_rise != 1 || axi_fall != 2 || axi_rise != 2))
      fail("core reset in test mode moves the ports at the wrong edges");
    if (!core && (hdr_fall != -1 || axi_fall != 1 || axi_rise != 1))
      fail("AXI reset in test mode moves the ports at the wrong edges");
  endtask

  // The register file clock gates are open in test mode, so every register
  // loads the W0 data in every cycle. One thread at a time writes its own
  // value into x2 to x15, rewrites x1 and sends the registers, none of which
  // may still hold its value.
  task automatic register_gates();
    int        k;
    bit [31:0] word[$];
    for (int r = 1; r < 16; r++) word.push_back(addi(r, test_value(r)));
    word.push_back(addi(1, 2047));
    repeat (6) word.push_back(addi(0, 1365));
    for (int r = 1; r < 16; r += 2) word.push_back(dsend(r, r < 15 ? r + 1 : r));
    word.push_back(32'h0000_006F);
    foreach (word[i]) host_write(A_PROG + 16'(4 * (TEST_PROG + i)), word[i]);

    raw_descs = 1;
    for (int t = 0; t < threads; t++) begin
      raw_data.delete();
      host_write(A_START_PC + 16'(16 * t), 32'(4 * TEST_PROG));
      host_write(A_RUN, 32'b1 << t);
      repeat (200) @(posedge clk);
      host_write(A_RUN, 0);
      if (raw_data.size() != 8) fail($sformatf("thread %0d sent %0d descriptors in test mode, expected 8", t, raw_data.size()));
      foreach (raw_data[i]) begin
        k = 2 * i + 1;
        if (k > 1 && raw_data[i][47:32] == 16'(test_value(k)))
          fail($sformatf("thread %0d x%0d held its value in test mode", t, k));
        k = k < 15 ? k + 1 : k;
        if (raw_data[i][31:0] == 32'(test_value(k)))
          fail($sformatf("thread %0d x%0d held its value in test mode", t, k));
      end
    end
    raw_descs = 0;
  endtask

  task automatic test_test_mode();
    bit [31:0] value;
    bit [31:0] frames;

    test_mode = 1;
    hdr_closed_after = 1;
    axi_closed_after = 2;
    release_closed = 1;
    power_on_reset();
    host_read(A_THREADS, value);
    threads = int'(value);
    if (threads < 3 || threads > 6) fail($sformatf("THREADS reads %0d", threads));
    model = new(threads);
    model_headers = 0;

    test_mode_reset(1);
    test_mode_reset(0);

    // Memories, registers and the header ring work with the pins released
    host_write(A_SCRATCH + 16'(4 * FREE_SCRATCH), 32'h7E57_0001);
    expect_read(A_SCRATCH + 16'(4 * FREE_SCRATCH), 32'h7E57_0001);
    write_node(SPARE_NODE, 64'h0123_4567_89AB_CDEF);
    expect_read(A_TABLE + 16'(8 * SPARE_NODE + 4), 32'h0123_4567);
    for (int n = 0; n < 4; n++) offer_raw(64, 16);
    wait_headers_sent();
    repeat (20) @(posedge clk);
    host_read(A_FRAMES, frames);
    if (frames != 4) fail($sformatf("FRAMES reads %0d after four headers in test mode", frames));
    register_gates();

    // Header drops back to back, one beat each, until HDR_DROPS passes bit 17
    for (int n = 0; n < 131080; n++) offer_raw(8, 1);
    wait_headers_sent(400000);
    repeat (20) @(posedge clk);
    expect_read(A_HDR_DROPS, 131080);
    expect_read(A_FRAMES, 4);
    finish_bus();
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  // One run may name several tests, separated by commas, which run one
  // after another from a power-on reset each. Only the last one ends the run.
  task automatic next_test();
    hdr_queue.delete();
    raw_descs = 0;
    raw_data.delete();
    raw_cycle.delete();
    axi_ready_percent = 100;
  endtask

  initial begin
    string list;
    int    seed;
    int    first = 0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", list)) list = "workload";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        test_queue.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
    while (test_queue.size() > 0) begin
      test_name = test_queue.pop_front();
      next_test();
      case (test_name)
        "workload":         test_workload();
        "core_reset":       test_core_reset();
        "axi_reset":        test_axi_reset();
        "axi_reset_valids": test_axi_reset_valids();
        "axi_reset_busy":   test_axi_reset_busy();
        "backpressure":     test_backpressure();
        "headers":          test_headers();
        "axi_traffic":      test_axi_traffic();
        "halt":             test_halt();
        "bist":             test_bist();
        "bist_faults":      test_bist_faults();
        "bist_halt":        test_bist_halt();
        "pairs":            test_pairs();
        "walks":            test_walks();
        "walk_order":       test_walk_order();
        "rule_words":       test_rule_words();
        "test_mode":        test_test_mode();
        default:            fail({"unknown test ", test_name});
      endcase
    end
  end

endmodule
