// ============================================================================
// cdec_inverse_block.sv : inverse bit interleaver addresses of one t0
// ============================================================================

module cdec_inverse_block #(
    parameter int T0    = 13,
    parameter int LANES = 2
) (
    input  logic                      core_clk,
    input  logic                      rst_n,

    // table build, from the core's copy of the configuration
    input  logic                      build_start,
    input  logic [12:0]               build_xin_a,
    input  logic [12:0]               build_xin_b,
    input  logic [12:0]               build_xin_sdc,
    output logic                      tables_ready,

    // address stream of one part
    input  logic                      start,
    input  logic [1:0]                part,
    input  logic [12:0]               xin,
    input  logic [1:0]                advance,
    output logic [1:0]                count,
    output logic [LANES-1:0][12:0]    value
);

    localparam int SPACING     = 64;
    localparam int INDEX_BITS  = $clog2(14336 / SPACING);
    localparam int SDC_BASE    = 12288 / SPACING;
    localparam int DEPTH       = 2 * LANES;
    localparam int LEVEL_BITS  = $clog2(DEPTH + 1);
    localparam int TAKE_BITS   = $clog2(LANES + 1);

    // ------------------------------------------------------------------------
    // Part settings, shared by the table build and the address stream
    // ------------------------------------------------------------------------

    logic                   build_prepare;
    logic [12:0]            build_length;
    logic [1:0]             build_part;
    logic [INDEX_BITS-1:0]  base_a;
    logic [INDEX_BITS-1:0]  base_b;

    logic                   stream_start;
    logic                   prepare;
    logic [12:0]            prepare_length;
    logic [1:0]             prepare_part;

    // A start while the tables are incomplete is ignored, so that it cannot
    // take the settings from under the build.
    assign stream_start   = start && tables_ready && !build_start;
    assign prepare        = build_prepare || stream_start;
    assign prepare_length = build_prepare ? build_length : xin;
    assign prepare_part   = build_prepare ? build_part : part;

    logic                   shaping;
    logic                   shaping_stream;
    logic                   settled;
    logic                   settled_stream;
    logic [12:0]            length;
    logic [1:0]             part_taken;
    logic [12:0]            mask;
    logic [11:0]            gap;
    logic [INDEX_BITS-1:0]  base;
    logic                   identity;

    logic [12:0]            shape_mask;
    logic [12:0]            shape_gap;
    logic [12:0]            shape_top;
    logic [INDEX_BITS-1:0]  shape_base;

    // s - xin is (s - 1) ^ (xin - 1), and it is aligned so that the top bit
    // of s - 1 lands on bit 12, which makes the lanes' straight line a fixed
    // shift of the checkpoint times gap.
    always_comb begin
        shape_mask = length - 13'd1;
        for (int i = 1; i < 13; i++) begin
            shape_mask = shape_mask | (shape_mask >> i);
        end
        if (length == 13'd0) begin
            shape_mask = 13'd0;
        end
        shape_gap = shape_mask ^ (length - 13'd1);
        shape_top = shape_mask;
        if (shape_top[12:5] == '0) begin
            shape_gap = shape_gap << 8;
            shape_top = shape_top << 8;
        end
        if (shape_top[12:9] == '0) begin
            shape_gap = shape_gap << 4;
            shape_top = shape_top << 4;
        end
        if (shape_top[12:11] == '0) begin
            shape_gap = shape_gap << 2;
            shape_top = shape_top << 2;
        end
        if (!shape_top[12]) begin
            shape_gap = shape_gap << 1;
        end
        case (part_taken)
            2'd0:    shape_base = base_a;
            2'd1:    shape_base = base_b;
            default: shape_base = INDEX_BITS'(SDC_BASE);
        endcase
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            length         <= '0;
            part_taken     <= '0;
            shaping        <= 1'b0;
            shaping_stream <= 1'b0;
            settled        <= 1'b0;
            settled_stream <= 1'b0;
            mask           <= '0;
            gap            <= '0;
            base           <= '0;
            identity       <= 1'b0;
        end else begin
            if (prepare) begin
                length         <= prepare_length;
                part_taken     <= prepare_part;
            end
            shaping        <= prepare;
            shaping_stream <= stream_start;
            settled        <= shaping;
            settled_stream <= shaping_stream;
            if (shaping) begin
                mask           <= shape_mask;
                gap            <= shape_gap[11:0];
                base           <= shape_base;
                identity       <= length <= 13'd4;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Table and its build
    // ------------------------------------------------------------------------

    logic                               table_write;
    logic [INDEX_BITS-1:0]              table_write_index;
    logic [6:0]                         table_write_offset;
    logic [LANES-1:0][INDEX_BITS-1:0]   table_index;
    logic [LANES-1:0][6:0]              table_offset;

    cdec_inverse_builder #(
        .T0         (T0),
        .SPACING    (SPACING),
        .INDEX_BITS (INDEX_BITS)
    ) u_builder (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .build_start    (build_start),
        .build_xin_a    (build_xin_a),
        .build_xin_b    (build_xin_b),
        .build_xin_sdc  (build_xin_sdc),
        .tables_ready   (tables_ready),
        .base_a         (base_a),
        .base_b         (base_b),
        .prepare        (build_prepare),
        .prepare_length (build_length),
        .prepare_part   (build_part),
        .settled        (settled && !settled_stream),
        .length         (length),
        .mask           (mask),
        .gap            (gap),
        .base           (base),
        .write          (table_write),
        .write_index    (table_write_index),
        .write_offset   (table_write_offset)
    );

    cdec_inverse_table #(
        .LANES      (LANES),
        .SPACING    (SPACING),
        .INDEX_BITS (INDEX_BITS)
    ) u_table (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .write        (table_write),
        .write_index  (table_write_index),
        .write_offset (table_write_offset),
        .read_index   (table_index),
        .read_offset  (table_offset)
    );

    // ------------------------------------------------------------------------
    // Issue of j, j + 1, ... as lane arguments w = G j mod s
    // ------------------------------------------------------------------------

    // G = q^-1 (T0 - 1) / 4 mod s, with q^-1 = -(1 + s/4 + s^2/16) mod s.
    // The s^2/16 term is 4 at s = 8 and 0 above.
    logic                       clear;
    logic                       load;
    logic                       flow;
    logic [12:0]                quarter;
    logic [12:0]                argument_factor;
    logic [12:0]                remaining;
    logic [LANES-1:0][12:0]     argument;
    logic [12:0]                argument_step;
    logic [LANES-1:0]           issue_valid;
    logic                       issuing;

    assign clear   = stream_start || build_start;
    assign load    = settled_stream && tables_ready;
    assign quarter = (mask >> 1) ^ (mask >> 2);
    assign issuing = flow && (remaining != 13'd0);

    always_comb begin
        argument_factor = 13'(-(13'((T0 - 1) / 4) * (13'd1 + quarter + ((mask == 13'd7) ? 13'd4 : 13'd0)))) & mask;
        for (int lane = 0; lane < LANES; lane++) begin
            issue_valid[lane] = remaining > 13'(lane);
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining     <= '0;
            argument      <= '0;
            argument_step <= '0;
        end else if (clear) begin
            remaining     <= '0;
        end else if (load) begin
            remaining     <= length;
            argument_step <= 13'(LANES * argument_factor) & mask;
            for (int lane = 0; lane < LANES; lane++) begin
                argument[lane] <= 13'(lane * argument_factor) & mask;
            end
        end else if (issuing) begin
            remaining     <= (remaining > 13'(LANES)) ? remaining - 13'(LANES) : 13'd0;
            for (int lane = 0; lane < LANES; lane++) begin
                argument[lane] <= 13'(argument[lane] + argument_step) & mask;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Skip window and lanes
    // ------------------------------------------------------------------------

    logic [LANES-1:0][SPACING-1:1]  above;
    logic [LANES-1:0]               lane_valid;
    logic [LANES-1:0][12:0]         lane_result;

    cdec_inverse_skips #(
        .T0      (T0),
        .LANES   (LANES),
        .SPACING (SPACING)
    ) u_skips (
        .core_clk (core_clk),
        .rst_n    (rst_n),
        .load     (load),
        .step     (issuing && !identity),
        .mask     (mask),
        .length   (length),
        .above    (above)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        cdec_inverse_lane #(
            .T0         (T0),
            .SPACING    (SPACING),
            .INDEX_BITS (INDEX_BITS)
        ) u_lane (
            .core_clk       (core_clk),
            .rst_n          (rst_n),
            .clear          (clear),
            .flow           (flow),
            .issue_valid    (issue_valid[lane] && !identity),
            .issue_argument (argument[lane]),
            .above          (above[lane]),
            .mask           (mask),
            .gap            (gap),
            .base           (base),
            .table_index    (table_index[lane]),
            .table_offset   (table_offset[lane]),
            .result_valid   (lane_valid[lane]),
            .result         (lane_result[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Output queue, head in slot 0
    // ------------------------------------------------------------------------

    // The pipeline moves only while the queue has room for a full group
    // after this cycle's take. That decision is registered in flow, so
    // advance reaches only the queue and its level. Lengths 1 to 4 skip the
    // lanes and enter the queue from the issue.
    logic [DEPTH-1:0][12:0]      slots;
    logic [LEVEL_BITS-1:0]       level;
    logic [LANES-1:0]            push;
    logic [LANES-1:0][12:0]      push_value;
    logic [LEVEL_BITS-1:0]       pushed;
    logic [TAKE_BITS-1:0]        taken;
    logic [LEVEL_BITS-1:0]       level_next;
    logic [1:0]                  identity_first;
    logic [DEPTH-1:0][12:0]      moved [LANES + 1];

    assign identity_first = 2'(length[1:0] - remaining[1:0]);
    assign count          = (level >= LEVEL_BITS'(LANES)) ? 2'(LANES) : 2'(level);
    assign taken          = TAKE_BITS'((advance > count) ? count : advance);

    always_comb begin
        pushed = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (identity) begin
                push[lane]       = issuing && issue_valid[lane];
                push_value[lane] = 13'(identity_first + 2'(lane));
            end else begin
                push[lane]       = flow && lane_valid[lane];
                push_value[lane] = lane_result[lane];
            end
            pushed = pushed + LEVEL_BITS'(push[lane]);
        end
        level_next = level + pushed - LEVEL_BITS'(taken);
    end

    always_comb begin
        for (int take = 0; take <= LANES; take++) begin
            for (int slot = 0; slot < DEPTH; slot++) begin
                moved[take][slot] = (slot + take < DEPTH) ? slots[slot + take] : slots[slot];
                for (int lane = 0; lane < LANES; lane++) begin
                    if (push[lane] && slot + take == 32'(level) + lane) begin
                        moved[take][slot] = push_value[lane];
                    end
                end
            end
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            slots <= '0;
            level <= '0;
            flow  <= 1'b1;
        end else if (clear) begin
            level <= '0;
            flow  <= 1'b1;
        end else begin
            slots <= moved[taken];
            level <= level_next;
            flow  <= level_next <= LEVEL_BITS'(DEPTH - LANES);
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_value
        assign value[lane] = slots[lane];
    end

endmodule
