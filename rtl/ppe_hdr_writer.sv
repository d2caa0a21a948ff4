// ---------------------------------------------------------------------------
// ppe_hdr_writer.sv
// Header stream capture, slot ring and claim records
// ---------------------------------------------------------------------------

module ppe_hdr_writer #(
    parameter int THREADS = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,
    input  logic                  block,

    input  logic                  hdr_valid,
    output logic                  hdr_ready,
    input  logic [31:0]           hdr_data,
    input  logic                  hdr_last,
    input  logic                  hdr_port,
    input  logic [10:0]           hdr_len,

    output logic                  hdr0_wen,
    output logic [8:0]            hdr0_waddr,
    output logic [31:0]           hdr0_wdata,
    output logic [3:0]            hdr0_wmask,
    output logic                  hdr1_wen,
    output logic [8:0]            hdr1_waddr,
    output logic [31:0]           hdr1_wdata,
    output logic [3:0]            hdr1_wmask,

    input  logic                  claim,
    input  logic [2:0]            claim_thread,
    output logic                  slot_avail,
    output logic [4:0]            avail_slot,
    output logic [9:0]            avail_seq,
    output logic                  avail_port,
    output logic [10:0]           avail_len,

    output logic [THREADS-1:0]    held,
    output logic [THREADS*5-1:0]  held_slot,
    output logic [THREADS*10-1:0] held_seq,
    output logic [THREADS-1:0]    held_port,

    input  logic                  release_send,
    input  logic [2:0]            release_thread,
    input  logic [THREADS-1:0]    release_halt,

    output logic                  frame_event,
    output logic                  hdr_drop_event,
    output logic                  halt_drop_event,
    output logic                  idle
);

    typedef struct packed {
        logic [31:0] data;
        logic        last;
        logic        port;
        logic [10:0] len;
    } beat_t;

    typedef struct packed {
        beat_t       beat;
        logic [5:0]  expected;
    } entry_t;

    typedef enum logic [1:0] {
        SLOT_FREE    = 2'd0,
        SLOT_FILLING = 2'd1,
        SLOT_FULL    = 2'd2,
        SLOT_CLAIMED = 2'd3
    } slot_state_t;

    // -- Boundary flops ------------------------------------------------------

    logic  ready_reg;
    logic  input_valid;
    beat_t input_beat;

    assign hdr_ready = ready_reg;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= hdr_valid && hdr_ready;
        end
    end

    always_ff @(posedge clk) begin
        input_beat.data <= hdr_data;
        input_beat.last <= hdr_last;
        input_beat.port <= hdr_port;
        input_beat.len <= hdr_len;
    end

    // Expected beats, min(32, ceil(len / 4)), are worked out once per beat
    // before the skid buffer to keep the adder out of the drop decision.
    entry_t      input_entry;

    assign input_entry.beat = input_beat;
    assign input_entry.expected = (input_beat.len > 11'd124) ? 6'd32 : 6'(({1'b0, input_beat.len} + 12'd3) >> 2);

    // -- Skid buffer ---------------------------------------------------------

    // Each row is written on its own gated clock.
    /* verilator lint_off MULTIDRIVEN */
    entry_t [1:0] skid;
    /* verilator lint_on MULTIDRIVEN */
    logic [1:0]   skid_count;
    logic [1:0]   skid_count_next;
    logic         skid_push;
    logic         skid_pop;
    logic         head_valid;
    entry_t       head;
    logic         consume;

    assign head_valid = (skid_count != 2'd0) || input_valid;
    assign head = (skid_count != 2'd0) ? skid[0] : input_entry;

    assign skid_pop = consume && (skid_count != 2'd0);
    assign skid_push = input_valid && ((skid_count != 2'd0) || !consume);
    assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
        end else begin
            skid_count <= skid_count_next;
        end
    end

    for (genvar row = 0; row < 2; row++) begin : g_skid
        logic skid_fill;
        logic skid_load;
        logic skid_clk;

        assign skid_fill = skid_push && (skid_count - {1'b0, skid_pop}) == 2'(row);
        assign skid_load = skid_fill || (skid_pop && row == 0);

        ppe_clock_gate u_skid_gate (
            .clk     (clk),
            .en      (skid_load),
            .test_en (test_mode),
            .gclk    (skid_clk)
        );

        // Head row shifts up on a pop unless the input lands in it
        if (row == 0) begin : g_head
            always_ff @(posedge skid_clk) begin
                skid[row] <= skid_fill ? input_entry : skid[row + 1];
            end
        end else begin : g_tail
            always_ff @(posedge skid_clk) begin
                skid[row] <= input_entry;
            end
        end
    end

    // -- Ready ---------------------------------------------------------------

    logic [1:0]  slot_state [32];
    logic [4:0]  fill_pointer;
    logic [5:0]  beat_count;
    logic        fill_free;
    logic        fill_open;

    assign fill_open = beat_count != 6'd0 || fill_free;

    // Two beats can still arrive after ready falls, one in the boundary flop
    // and one on the pins, so ready stays high only while both fit.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_reg <= 1'b0;
        end else begin
            ready_reg <= fill_open && !block && ({1'b0, skid_count_next} + {2'b0, hdr_ready} <= 3'd1);
        end
    end

    // -- Beat placement ------------------------------------------------------

    logic        slot_start;
    logic        slot_end;
    logic        length_match;
    logic        write_enable;
    logic [8:0]  write_row_even;
    logic [8:0]  write_row_odd;
    logic [31:0] write_data;
    logic        write_odd;
    logic        write_load;
    logic        write_clk;

    assign consume = head_valid && !block && fill_open;
    assign slot_start = consume && (beat_count == 6'd0);
    assign slot_end = consume && head.beat.last;
    assign length_match = !beat_count[5] && ({1'b0, beat_count[4:0]} + 6'd1 == head.expected);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count <= 6'd0;
        end else if (slot_end) begin
            beat_count <= 6'd0;
        end else if (consume && !beat_count[5]) begin
            beat_count <= beat_count + 6'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= consume && !beat_count[5];
        end
    end

    assign write_load = consume;

    ppe_clock_gate u_write_gate (
        .clk     (clk),
        .en      (write_load),
        .test_en (test_mode),
        .gclk    (write_clk)
    );

    // Beat k puts its low half in the upper lanes of word k and its high half
    // in the lower lanes of word k + 1, which is always in the other bank.
    // Beat 31 wraps to word 0 of the same slot (the pad lanes).
    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_odd <= 1'b0;
        end else begin
            write_odd <= beat_count[0];
        end
    end

    always_ff @(posedge write_clk) begin
        write_row_odd <= {fill_pointer, beat_count[4:1]};
        write_row_even <= {fill_pointer, beat_count[4:1] + {3'b0, beat_count[0]}};
        write_data <= {head.beat.data[15:0], head.beat.data[31:16]};
    end

    assign hdr0_wen = write_enable && !block;
    assign hdr0_waddr = write_row_even;
    assign hdr0_wdata = write_data;
    assign hdr0_wmask = write_odd ? 4'b0011 : 4'b1100;

    assign hdr1_wen = write_enable && !block;
    assign hdr1_waddr = write_row_odd;
    assign hdr1_wdata = write_data;
    assign hdr1_wmask = write_odd ? 4'b1100 : 4'b0011;

    assign idle = !write_enable;

    // -- Sequence number and slot details ------------------------------------

    logic [9:0]        sequence_number;
    /* verilator lint_off MULTIDRIVEN */
    logic [31:0][9:0]  slot_seq;
    logic [31:0]       slot_port;
    logic [31:0][10:0] slot_len;
    /* verilator lint_on MULTIDRIVEN */
    logic              sequence_load;
    logic              sequence_clk;

    assign sequence_load = slot_end;

    ppe_clock_gate u_sequence_gate (
        .clk     (clk),
        .en      (sequence_load),
        .test_en (test_mode),
        .gclk    (sequence_clk)
    );

    always_ff @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_number <= 10'd0;
        end else begin
            sequence_number <= sequence_number + 10'd1;
        end
    end

    for (genvar row = 0; row < 32; row++) begin : g_detail
        logic detail_load;
        logic detail_clk;

        assign detail_load = slot_end && fill_pointer == 5'(row);

        ppe_clock_gate u_detail_gate (
            .clk     (clk),
            .en      (detail_load),
            .test_en (test_mode),
            .gclk    (detail_clk)
        );

        always_ff @(posedge detail_clk) begin
            slot_seq[row] <= sequence_number;
            slot_port[row] <= head.beat.port;
            slot_len[row] <= head.beat.len;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_event <= 1'b0;
            hdr_drop_event <= 1'b0;
        end else begin
            frame_event <= slot_end && length_match;
            hdr_drop_event <= slot_end && !length_match;
        end
    end

    // -- Ring pointers -------------------------------------------------------

    logic [4:0]  claim_pointer;
    logic [5:0]  full_count;
    logic        claim_take;
    logic        slot_offer;

    assign slot_offer = slot_end && length_match;
    assign claim_take = claim && slot_avail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_pointer <= 5'd0;
            claim_pointer <= 5'd0;
            full_count <= 6'd0;
        end else begin
            if (slot_offer) begin
                fill_pointer <= fill_pointer + 5'd1;
            end
            if (claim_take) begin
                claim_pointer <= claim_pointer + 5'd1;
            end
            if (slot_offer && !claim_take) begin
                full_count <= full_count + 6'd1;
            end else if (claim_take && !slot_offer) begin
                full_count <= full_count - 6'd1;
            end
        end
    end

    // fill_free is registered to keep the slot state multiplexer out of the
    // beat path. It only lags a release, never a fill, so it is safe.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_free <= 1'b1;
        end else if (slot_end) begin
            fill_free <= !length_match || slot_state[fill_pointer + 5'd1] == SLOT_FREE;
        end else begin
            fill_free <= slot_state[fill_pointer] == SLOT_FREE && !slot_start;
        end
    end

    assign slot_avail = full_count != 6'd0;
    assign avail_slot = claim_pointer;
    assign avail_seq = slot_seq[claim_pointer];
    assign avail_port = slot_port[claim_pointer];
    assign avail_len = slot_len[claim_pointer];

    // -- Claim records -------------------------------------------------------

    /* verilator lint_off MULTIDRIVEN */
    logic [THREADS-1:0][4:0] record_slot;
    logic [THREADS-1:0][9:0] record_seq;
    logic [THREADS-1:0]      record_port;
    /* verilator lint_on MULTIDRIVEN */
    logic [THREADS-1:0]      claim_mask;
    logic [THREADS-1:0]      reclaim_mask;
    logic [THREADS-1:0]      send_mask;
    logic [THREADS-1:0]      halt_mask;
    logic [THREADS-1:0]      free_mask;

    for (genvar t = 0; t < THREADS; t++) begin : g_record
        assign claim_mask[t] = claim_take && claim_thread == 3'(t);

        // An HGET from a thread that still holds a slot gives that slot up
        // even when it finds no full slot and replays, to avoid the ring
        // stopping at the held slot while the thread waits.
        assign reclaim_mask[t] = claim && claim_thread == 3'(t) && held[t];
        assign send_mask[t] = release_send && release_thread == 3'(t) && held[t];
        assign halt_mask[t] = release_halt[t] && held[t];
        assign free_mask[t] = send_mask[t] || halt_mask[t] || reclaim_mask[t];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                held[t] <= 1'b0;
            end else if (claim_mask[t]) begin
                held[t] <= 1'b1;
            end else if (send_mask[t] || halt_mask[t] || reclaim_mask[t]) begin
                held[t] <= 1'b0;
            end
        end

        logic record_load;
        logic record_clk;

        assign record_load = claim_mask[t];

        ppe_clock_gate u_record_gate (
            .clk     (clk),
            .en      (record_load),
            .test_en (test_mode),
            .gclk    (record_clk)
        );

        always_ff @(posedge record_clk) begin
            record_slot[t] <= claim_pointer;
            record_seq[t] <= avail_seq;
            record_port[t] <= avail_port;
        end

        assign held_slot[t*5 +: 5] = record_slot[t];
        assign held_seq[t*10 +: 10] = record_seq[t];
        assign held_port[t] = record_port[t];
    end

    // -- Slot states ---------------------------------------------------------

    logic [31:0] slot_freed;

    always_comb begin
        slot_freed = 32'b0;
        for (int t = 0; t < THREADS; t++) begin
            if (free_mask[t]) begin
                slot_freed[record_slot[t]] = 1'b1;
            end
        end
    end

    for (genvar s = 0; s < 32; s++) begin : g_slot
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_state[s] <= SLOT_FREE;
            end else if (slot_end && fill_pointer == 5'(s)) begin
                slot_state[s] <= length_match ? SLOT_FULL : SLOT_FREE;
            end else if (slot_start && fill_pointer == 5'(s)) begin
                slot_state[s] <= SLOT_FILLING;
            end else if (claim_take && claim_pointer == 5'(s)) begin
                slot_state[s] <= SLOT_CLAIMED;
            end else if (slot_freed[s]) begin
                slot_state[s] <= SLOT_FREE;
            end
        end
    end

    // -- Halt drops ----------------------------------------------------------

    // Several slots can be given up in one cycle (a halt and a second HGET),
    // so drops are queued and leave as one pulse per cycle. The late claim
    // is added last.
    logic [3:0] drop_pending;
    logic [3:0] drop_early;
    logic [3:0] drop_total;
    logic       drop_reclaim;

    always_comb begin
        drop_early = drop_pending;
        drop_reclaim = 1'b0;
        for (int t = 0; t < THREADS; t++) begin
            drop_early = drop_early + {3'b0, halt_mask[t]};
            drop_reclaim = drop_reclaim || reclaim_mask[t];
        end
    end

    assign drop_total = drop_early + {3'b0, drop_reclaim};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_pending <= 4'd0;
            halt_drop_event <= 1'b0;
        end else begin
            drop_pending <= drop_total - {3'b0, drop_total != 4'd0};
            halt_drop_event <= drop_total != 4'd0;
        end
    end

endmodule
