// ---------------------------------------------------------------------------
// ppe_axi_slave.sv
// AXI4-Lite slave and host request handshake
// ---------------------------------------------------------------------------

module ppe_axi_slave (
    input  logic        axi_clk,
    input  logic        rst_n,
    input  logic        rst_block,
    input  logic        core_rst_block,
    input  logic        test_mode,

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

    output logic        host_req,
    output logic        host_write,
    output logic [15:0] host_addr,
    output logic [31:0] host_wdata,
    output logic [3:0]  host_wstrb,
    input  logic        host_ack,
    input  logic        host_idle,
    input  logic [31:0] host_rdata,
    input  logic [1:0]  host_resp
);

    localparam logic [1:0] SLVERR = 2'b10;

    logic        block;

    logic [15:0] aw_entry [2];
    logic        aw_in_pointer;
    logic        aw_out_pointer;
    logic [1:0]  aw_count;
    logic [1:0]  aw_count_next;
    logic        aw_push;
    logic        aw_pop;

    logic [35:0] w_entry [2];
    logic        w_in_pointer;
    logic        w_out_pointer;
    logic [1:0]  w_count;
    logic [1:0]  w_count_next;
    logic        w_push;
    logic        w_pop;

    logic [15:0] ar_entry [2];
    logic        ar_in_pointer;
    logic        ar_out_pointer;
    logic [1:0]  ar_count;
    logic [1:0]  ar_count_next;
    logic        ar_push;
    logic        ar_pop;

    logic        busy;
    logic        failed;
    logic        write_pending;
    logic        read_pending;
    logic        pick_read;
    logic        start;
    logic        core_gone;
    logic        response_free;
    logic        finish;
    logic        b_load;
    logic        r_load;
    logic [1:0]  response;
    logic        request_load;
    logic        request_clk;

    // The ready flops see a block at the next axi_clk edge, so a beat can
    // still be taken in the first cycle of a core block. Like every buffered
    // request it reaches the core only after the block falls, and is
    // answered with SLVERR if its turn comes earlier.
    assign block = rst_block | core_rst_block;

    // -- Write address buffer -----------------------------------------------

    assign aw_push       = s_axi_awvalid & s_axi_awready;
    assign aw_count_next = aw_count + {1'b0, aw_push} - {1'b0, aw_pop};

    always_ff @(posedge axi_clk) begin
        if (aw_push) begin
            aw_entry[aw_in_pointer] <= s_axi_awaddr;
        end
    end

    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            aw_in_pointer  <= 1'b0;
            aw_out_pointer <= 1'b0;
            aw_count       <= 2'd0;
            s_axi_awready  <= 1'b0;
        end else begin
            aw_in_pointer  <= aw_in_pointer ^ aw_push;
            aw_out_pointer <= aw_out_pointer ^ aw_pop;
            aw_count       <= aw_count_next;
            s_axi_awready  <= !block && (aw_count_next != 2'd2);
        end
    end

    // -- Write data buffer --------------------------------------------------

    assign w_push       = s_axi_wvalid & s_axi_wready;
    assign w_count_next = w_count + {1'b0, w_push} - {1'b0, w_pop};

    always_ff @(posedge axi_clk) begin
        if (w_push) begin
            w_entry[w_in_pointer] <= {s_axi_wstrb, s_axi_wdata};
        end
    end

    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            w_in_pointer  <= 1'b0;
            w_out_pointer <= 1'b0;
            w_count       <= 2'd0;
            s_axi_wready  <= 1'b0;
        end else begin
            w_in_pointer  <= w_in_pointer ^ w_push;
            w_out_pointer <= w_out_pointer ^ w_pop;
            w_count       <= w_count_next;
            s_axi_wready  <= !block && (w_count_next != 2'd2);
        end
    end

    // -- Read address buffer ------------------------------------------------

    assign ar_push       = s_axi_arvalid & s_axi_arready;
    assign ar_count_next = ar_count + {1'b0, ar_push} - {1'b0, ar_pop};

    always_ff @(posedge axi_clk) begin
        if (ar_push) begin
            ar_entry[ar_in_pointer] <= s_axi_araddr;
        end
    end

    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            ar_in_pointer  <= 1'b0;
            ar_out_pointer <= 1'b0;
            ar_count       <= 2'd0;
            s_axi_arready  <= 1'b0;
        end else begin
            ar_in_pointer  <= ar_in_pointer ^ ar_push;
            ar_out_pointer <= ar_out_pointer ^ ar_pop;
            ar_count       <= ar_count_next;
            s_axi_arready  <= !block && (ar_count_next != 2'd2);
        end
    end

    // -- Request selection --------------------------------------------------

    // Writes and reads alternate while both are waiting. A new request
    // waits until the core's host state machine is idle, because after an
    // AXI reset alone it may still be serving a request that the reset
    // abandoned, and would acknowledge that one.
    assign write_pending = (aw_count != 2'd0) && (w_count != 2'd0);
    assign read_pending  = ar_count != 2'd0;
    assign pick_read     = read_pending && (!write_pending || host_write);
    assign start         = !busy && !rst_block && (write_pending || read_pending)
                           && (host_idle || core_rst_block);
    assign aw_pop        = start && !pick_read;
    assign w_pop         = start && !pick_read;
    assign ar_pop        = start && pick_read;

    // -- Completion ---------------------------------------------------------

    // A request that meets a core reset is answered with SLVERR and never
    // reaches the core, even if the core acknowledges in the same cycle.
    assign core_gone     = failed || core_rst_block;
    assign response_free = host_write ? !s_axi_bvalid || s_axi_bready
                                      : !s_axi_rvalid || s_axi_rready;
    assign finish        = busy && (core_gone || host_ack) && response_free;
    assign b_load        = finish && host_write;
    assign r_load        = finish && !host_write;
    assign response      = core_gone ? SLVERR : host_resp;

    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy     <= 1'b0;
            failed   <= 1'b0;
            host_req <= 1'b0;
        end else if (start) begin
            busy     <= 1'b1;
            failed   <= core_rst_block;
            host_req <= !core_rst_block;
        end else if (finish) begin
            busy     <= 1'b0;
            failed   <= 1'b0;
            host_req <= 1'b0;
        end else if (busy && core_rst_block) begin
            failed   <= 1'b1;
            host_req <= 1'b0;
        end
    end

    // -- Request fields -----------------------------------------------------

    assign request_load = start;

    ppe_clock_gate u_request_gate (
        .clk     (axi_clk),
        .en      (request_load),
        .test_en (test_mode),
        .gclk    (request_clk)
    );

    // The hold terms stay for test mode. With the gate open the buffer
    // pointers have already moved past the request in flight.
    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_write <= 1'b0;
        end else if (request_load) begin
            host_write <= !pick_read;
        end
    end

    always_ff @(posedge request_clk) begin
        if (request_load) begin
            host_addr  <= pick_read ? ar_entry[ar_out_pointer] : aw_entry[aw_out_pointer];
            host_wdata <= w_entry[w_out_pointer][31:0];
            host_wstrb <= w_entry[w_out_pointer][35:32];
        end
    end

    // -- Response channels --------------------------------------------------

    // The valids fall with the ready flops in the first cycle of an AXI
    // block, but not on a core block alone, which is answered with SLVERR.
    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= 2'b00;
        end else if (rst_block) begin
            s_axi_bvalid <= 1'b0;
        end else if (b_load) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= response;
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rresp  <= 2'b00;
        end else if (rst_block) begin
            s_axi_rvalid <= 1'b0;
        end else if (r_load) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= response;
        end else if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (r_load) begin
            s_axi_rdata <= core_gone ? 32'd0 : host_rdata;
        end
    end

endmodule
