// ============================================================================
// cdec_inverse_table.sv : checkpoint offsets of the three parts
// ============================================================================

module cdec_inverse_table #(
    parameter int LANES       = 2,
    parameter int SPACING     = 64,
    parameter int INDEX_BITS  = 8,
    parameter int ROW_GROUPS  = 7
) (
    input  logic                                core_clk,
    input  logic                                rst_n,
    input  logic                                write,
    input  logic [INDEX_BITS-1:0]               write_index,
    input  logic [6:0]                          write_offset,
    input  logic [LANES-1:0][ROW_GROUPS-1:0]    read_high,
    input  logic [LANES-1:0][7:0]               read_low,
    output logic [LANES-1:0][3:0][6:0]          read_row
);

    // MSC parts share 12,288 / SPACING entries (the larger part from 0, the
    // smaller from the larger one's size), the SDC follows. Four entries
    // make a row, eight rows a row group.
    localparam int ENTRIES  = 14336 / SPACING;
    localparam int ROWS     = ENTRIES / 4;
    localparam int SDC_BASE = 12288 / SPACING;

    // ------------------------------------------------------------------------
    // Write lines
    // ------------------------------------------------------------------------

    // The index is decoded into row group, row and column lines a cycle
    // ahead of the write. Column lines and data are copied for each row
    // group and kept apart, so that no line or data bit drives more than
    // one row group.
    logic [ROW_GROUPS-1:0]              write_high;
    logic [7:0]                         write_low;
    logic [ROW_GROUPS-1:0][3:0]         write_column;
    logic [ROW_GROUPS-1:0][6:0]         write_data;

    (* keep *)
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_high   <= '0;
            write_low    <= '0;
            write_column <= '0;
            write_data   <= '0;
        end else begin
            for (int h = 0; h < ROW_GROUPS; h++) begin
                write_high[h] <= write && write_index[INDEX_BITS-1:5] == (INDEX_BITS - 5)'(h);
                for (int c = 0; c < 4; c++) begin
                    write_column[h][c] <= write_index[1:0] == 2'(c);
                end
                write_data[h] <= write_offset;
            end
            for (int l = 0; l < 8; l++) begin
                write_low[l] <= write_index[4:2] == 3'(l);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [6:0] entry [ENTRIES];

    // Checkpoint 0 is never read. Indices 0 and SDC_BASE serve only as
    // checkpoint 0 in every layout, so they are not held.
    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
        localparam int HIGH   = index / 32;
        localparam int LOW    = (index / 4) % 8;
        localparam int COLUMN = index % 4;
        if (index == 0 || index == SDC_BASE) begin : g_unused
            assign entry[index] = 7'd0;
        end else begin : g_held
            always_ff @(posedge core_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry[index] <= 7'd0;
                end else if (write_high[HIGH] && write_low[LOW] && write_column[HIGH][COLUMN]) begin
                    entry[index] <= write_data[HIGH];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row read
    // ------------------------------------------------------------------------

    // Each bit is the OR of its column's entries in the selected row, a
    // reduction that synthesis builds as a balanced tree.
    logic [LANES-1:0][ROWS-1:0]             selected;
    logic [LANES-1:0][3:0][6:0][ROWS-1:0]   terms;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int row = 0; row < ROWS; row++) begin
                selected[lane][row] = read_high[lane][row / 8] && read_low[lane][row % 8];
                for (int c = 0; c < 4; c++) begin
                    for (int b = 0; b < 7; b++) begin
                        terms[lane][c][b][row] = selected[lane][row] && entry[4 * row + c][b];
                    end
                end
            end
            for (int c = 0; c < 4; c++) begin
                for (int b = 0; b < 7; b++) begin
                    read_row[lane][c][b] = |terms[lane][c][b];
                end
            end
        end
    end

endmodule
