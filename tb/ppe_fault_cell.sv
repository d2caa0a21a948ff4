// ---------------------------------------------------------------------------
// ppe_fault_cell.sv
// One faulty cell behind a memory model
// ---------------------------------------------------------------------------

module ppe_fault_cell #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             write,
    input  logic [8:0]       write_address,
    input  logic [WIDTH-1:0] data,
    input  logic [WIDTH-1:0] mask,
    input  logic             read,
    input  logic [8:0]       read_address,
    input  logic [WIDTH-1:0] core_dout,
    output logic [WIDTH-1:0] dout
);

    import ppe_stimulus_pkg::*;

    int   macro = -1;
    logic victim;
    logic victim_read;
    logic selected;

    initial macro = macro_index($sformatf("%m"));

    assign selected = fault_kind != FAULT_NONE && macro == fault_macro && fault_bit < WIDTH;

    // -- Victim cell --------------------------------------------------------

    always @(posedge clk) begin
        if (selected && write && mask[fault_bit]) begin
            if (int'(write_address) == fault_address) begin
                victim <= data[fault_bit];
            end else if (int'(write_address) == fault_address - 1 && !data[fault_bit]) begin
                victim <= 1'b1;
            end
        end
        if (read) begin
            victim_read <= int'(read_address) == fault_address;
        end
    end

    // -- Read data ----------------------------------------------------------

    always_comb begin
        dout = core_dout;
        if (selected && victim_read) begin
            case (fault_kind)
                FAULT_STUCK0:  dout[fault_bit] = 1'b0;
                FAULT_STUCK1:  dout[fault_bit] = 1'b1;
                FAULT_COUPLED: dout[fault_bit] = victim;
                default:       dout[fault_bit] = core_dout[fault_bit];
            endcase
        end
    end

endmodule
