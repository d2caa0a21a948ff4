// ---------------------------------------------------------------------------
// ppe_desc_queue.sv
// Descriptor queue and output register
// ---------------------------------------------------------------------------

module ppe_desc_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        block,

    input  logic        push,
    input  logic [63:0] push_data,
    output logic [2:0]  free_count,

    output logic        desc_valid,
    input  logic        desc_ready,
    output logic [63:0] desc_data,

    output logic        sent_event,
    output logic        empty
);

    // Each entry is written on its own gated clock.
    /* verilator lint_off MULTIDRIVEN */
    logic [3:0][63:0] entry;
    /* verilator lint_on MULTIDRIVEN */
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [2:0]       count;
    logic [2:0]       count_next;
    logic             output_valid;
    logic [63:0]      output_data;
    logic             output_load;
    logic             pop;

    // -- Queue entries -------------------------------------------------------

    for (genvar row = 0; row < 4; row++) begin : g_entry
        logic entry_load;
        logic entry_clk;

        assign entry_load = push && write_pointer == 2'(row);

        ppe_clock_gate u_entry_gate (
            .clk     (clk),
            .en      (entry_load),
            .test_en (test_mode),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry[row] <= push_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
        end else if (push) begin
            write_pointer <= write_pointer + 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 2'd0;
        end else if (pop) begin
            read_pointer <= read_pointer + 2'd1;
        end
    end

    always_comb begin
        count_next = count;
        if (push && !pop) begin
            count_next = count + 3'd1;
        end else if (pop && !push) begin
            count_next = count - 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 3'd0;
            free_count <= 3'd4;
        end else begin
            count <= count_next;
            free_count <= 3'd4 - count_next;
        end
    end

    // -- Output register -----------------------------------------------------

    // desc_ready is used unregistered here, because a registered copy would
    // repeat or drop a descriptor.
    assign output_load = !output_valid || desc_ready;
    assign pop = output_load && !block && (count != 3'd0);

    // The block leads the reset by three cycles, so desc_valid falls from
    // its flop before the queue clears.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
        end else if (block) begin
            output_valid <= 1'b0;
        end else if (output_load) begin
            output_valid <= count != 3'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            output_data <= entry[read_pointer];
        end
    end

    assign desc_valid = output_valid;
    assign desc_data = output_data;

    // -- Status --------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sent_event <= 1'b0;
        end else begin
            sent_event <= desc_valid && desc_ready;
        end
    end

    assign empty = (count == 3'd0) && !output_valid;

endmodule
