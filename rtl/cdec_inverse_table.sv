// ============================================================================
// cdec_inverse_table.sv : checkpoint offsets of the three parts
// ============================================================================

module cdec_inverse_table #(
    parameter int LANES       = 2,
    parameter int SPACING     = 64,
    parameter int INDEX_BITS  = 8
) (
    input  logic                                core_clk,
    input  logic                                rst_n,
    input  logic                                write,
    input  logic [INDEX_BITS-1:0]               write_index,
    input  logic [6:0]                          write_offset,
    input  logic [LANES-1:0][INDEX_BITS-1:0]    read_index,
    output logic [LANES-1:0][6:0]               read_offset
);

    // MSC parts share 12,288 / SPACING entries (the larger part from 0, the
    // smaller from the larger one's size), the SDC follows.
    localparam int ENTRIES  = 14336 / SPACING;
    localparam int SDC_BASE = 12288 / SPACING;

    logic [6:0] entry [ENTRIES];

    // Checkpoint 0 is never read. Indices 0 and SDC_BASE serve only as
    // checkpoint 0 in every layout, so they are not held.
    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
        if (index == 0 || index == SDC_BASE) begin : g_unused
            assign entry[index] = 7'd0;
        end else begin : g_held
            always_ff @(posedge core_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry[index] <= 7'd0;
                end else if (write && write_index == INDEX_BITS'(index)) begin
                    entry[index] <= write_offset;
                end
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            read_offset[lane] = 7'd0;
            if (32'(read_index[lane]) < ENTRIES) begin
                read_offset[lane] = entry[read_index[lane]];
            end
        end
    end

endmodule
