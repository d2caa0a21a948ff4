// ---------------------------------------------------------------------------
// ppe_bist.sv
// BIST entry and exit sequencer, March C- controller
// ---------------------------------------------------------------------------

module ppe_bist (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       rst_block,
    input  logic       test_mode,

    input  logic       bist_en,
    input  logic       bist_start,
    output logic       bist_done,
    output logic [6:0] bist_fail,

    input  logic       core_idle,
    output logic       bist_hold,
    output logic       bist_lock,
    output logic       bist_running,

    output logic       mem_bist_en,
    output logic       mem_bist_req,
    output logic       mem_bist_we,
    output logic [8:0] mem_bist_addr,
    output logic       mem_bist_data,
    output logic       mem_bist_check,
    output logic       mem_bist_expect,
    input  logic [6:0] mem_bist_error
);

    typedef enum logic [2:0] {
        IDLE,
        DRAIN,
        SETTLE,
        READY,
        MARCH,
        FLUSH,
        QUIET,
        RELEASE
    } state_t;

    state_t     state;
    logic       enable_pin;
    logic       start_pin;
    logic       start_seen;
    logic       start_edge;
    logic       start_pending;
    logic       idle_seen;

    logic [2:0] element;
    logic [8:0] address;
    logic       phase;
    logic       two_ops;
    logic       op_write;
    logic       op_value;
    logic       down;
    logic       last_op;
    logic       last_address;
    logic [8:0] next_address;
    logic       issue;
    logic       address_load;
    logic       address_clk;
    logic       mem_bist_load;
    logic       mem_bist_clk;

    logic       check_delay;
    logic       expect_delay;

    // -- Boundary and status inputs -----------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_pin <= 1'b0;
            start_pin  <= 1'b0;
            start_seen <= 1'b0;
            idle_seen  <= 1'b0;
        end else begin
            enable_pin <= bist_en;
            start_pin  <= bist_start;
            start_seen <= start_pin;
            idle_seen  <= core_idle;
        end
    end

    assign start_edge = start_pin & ~start_seen;

    // -- March element decode -----------------------------------------------

    // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
    // down r0. A read carries its expected value on the data line.
    assign two_ops      = (element != 3'd0) && (element != 3'd5);
    assign op_write     = (element == 3'd0) || (two_ops && phase);
    assign op_value     = op_write ? (element == 3'd1) || (element == 3'd3)
                                   : (element == 3'd2) || (element == 3'd4);
    assign down         = element >= 3'd3;
    assign last_op      = !two_ops || phase;
    assign last_address = down ? (address == 9'd0) : (address == 9'd511);
    assign next_address = down ? address - 9'd1 : address + 9'd1;
    assign issue        = (state == MARCH) && enable_pin && !rst_block;

    // -- Sequencer ----------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            start_pending  <= 1'b0;
            bist_hold      <= 1'b0;
            bist_lock      <= 1'b0;
            bist_running   <= 1'b0;
            bist_done      <= 1'b0;
            bist_fail      <= 7'd0;
            mem_bist_en    <= 1'b0;
            mem_bist_req   <= 1'b0;
            mem_bist_we    <= 1'b0;
            mem_bist_check <= 1'b0;
            check_delay    <= 1'b0;
            element        <= 3'd0;
            phase          <= 1'b0;
        end else begin
            mem_bist_req   <= issue;
            check_delay    <= mem_bist_req & ~mem_bist_we;
            mem_bist_check <= check_delay;

            if (bist_running) begin
                bist_fail <= bist_fail | mem_bist_error;
            end

            if (!enable_pin) begin
                start_pending <= 1'b0;
            end else if (start_edge) begin
                start_pending <= 1'b1;
            end

            if (issue) begin
                mem_bist_we <= op_write;
            end

            // Freeze in the cycle before the domain clears, so that no
            // access is made next to the asynchronous drop of the enable.
            if (!rst_block) begin
                case (state)
                    IDLE: begin
                        if (enable_pin) begin
                            state     <= DRAIN;
                            bist_hold <= 1'b1;
                        end
                    end

                    DRAIN: begin
                        if (!enable_pin) begin
                            state     <= IDLE;
                            bist_hold <= 1'b0;
                        end else if (idle_seen) begin
                            state <= SETTLE;
                        end
                    end

                    SETTLE: begin
                        if (!enable_pin) begin
                            state     <= IDLE;
                            bist_hold <= 1'b0;
                        end else begin
                            state       <= READY;
                            mem_bist_en <= 1'b1;
                            bist_lock   <= 1'b1;
                        end
                    end

                    READY: begin
                        if (!enable_pin) begin
                            state <= QUIET;
                        end else if (start_pending) begin
                            state         <= MARCH;
                            start_pending <= 1'b0;
                            bist_running  <= 1'b1;
                            bist_done     <= 1'b0;
                            bist_fail     <= 7'd0;
                            element       <= 3'd0;
                            phase         <= 1'b0;
                        end
                    end

                    MARCH: begin
                        if (!enable_pin) begin
                            state        <= QUIET;
                            bist_running <= 1'b0;
                        end else if (!last_op) begin
                            phase <= 1'b1;
                        end else begin
                            phase <= 1'b0;
                            if (last_address && element == 3'd5) begin
                                state <= FLUSH;
                            end else if (last_address) begin
                                element <= element + 3'd1;
                            end
                        end
                    end

                    FLUSH: begin
                        if (!enable_pin) begin
                            state        <= QUIET;
                            bist_running <= 1'b0;
                        end else if (!mem_bist_req && !check_delay && !mem_bist_check) begin
                            state        <= READY;
                            bist_running <= 1'b0;
                            bist_done    <= 1'b1;
                        end
                    end

                    QUIET: begin
                        state       <= RELEASE;
                        mem_bist_en <= 1'b0;
                    end

                    RELEASE: begin
                        state     <= IDLE;
                        bist_hold <= 1'b0;
                    end
                endcase
            end
        end
    end

    // -- March address ------------------------------------------------------

    // Loads at the start of a march and after the last operation on an
    // address, except after the last address of the last element
    assign address_load = !rst_block && enable_pin
                          && ((state == READY && start_pending)
                              || (state == MARCH && last_op && !(last_address && element == 3'd5)));

    ppe_clock_gate u_address_gate (
        .clk     (clk),
        .en      (address_load),
        .test_en (test_mode),
        .gclk    (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            address <= 9'd0;
        end else if (state != MARCH) begin
            address <= 9'd0;
        end else if (!last_address) begin
            address <= next_address;
        end else begin
            address <= (element >= 3'd2) ? 9'd511 : 9'd0;
        end
    end

    // -- Request and compare data -------------------------------------------

    assign mem_bist_load = issue;

    ppe_clock_gate u_mem_bist_gate (
        .clk     (clk),
        .en      (mem_bist_load),
        .test_en (test_mode),
        .gclk    (mem_bist_clk)
    );

    always_ff @(posedge mem_bist_clk) begin
        mem_bist_addr <= address;
        mem_bist_data <= op_value;
    end

    always_ff @(posedge clk) begin
        expect_delay    <= mem_bist_data;
        mem_bist_expect <= expect_delay;
    end

endmodule
