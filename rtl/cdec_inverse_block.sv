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
    localparam int ROW_GROUPS  = (14336 / SPACING + 31) / 32;
    localparam int DEPTH       = 3 * LANES;
    localparam int LEVEL_BITS  = $clog2(DEPTH + 1);
    localparam int TAKE_BITS   = $clog2(LANES + 1);
    localparam int STAGES      = 6;
    localparam int FLOWS       = 2 + STAGES * LANES;

    // ------------------------------------------------------------------------
    // Argument constants
    // ------------------------------------------------------------------------

    // G = q^-1 (T0 - 1) / 4 mod s, with q^-1 = -(1 + s/4 + s^2/16) mod s.
    // The s^2/16 term is 4 at s = 8 and 0 above.
    function automatic logic [12:0] argument_factor(input int size_bits);
        logic [12:0] size_mask;
        logic [12:0] quarter;
        size_mask = 13'((1 << size_bits) - 1);
        quarter   = (size_mask >> 1) ^ (size_mask >> 2);
        return 13'(-(13'((T0 - 1) / 4) * (13'd1 + quarter + ((size_mask == 13'd7) ? 13'd4 : 13'd0))))
               & size_mask;
    endfunction

    function automatic logic [13:0][LANES:0][12:0] argument_table();
        logic [13:0][LANES:0][12:0] arguments;
        for (int n = 0; n < 14; n++) begin
            for (int lane = 0; lane <= LANES; lane++) begin
                arguments[n][lane] = 13'(lane * argument_factor(n)) & 13'((1 << n) - 1);
            end
        end
        return arguments;
    endfunction

    // Entry [n][l] is l G mod 2^n: the start of lane l, and the step at
    // l = LANES.
    localparam logic [13:0][LANES:0][12:0] ARGUMENT = argument_table();

    // ------------------------------------------------------------------------
    // Part settings, shared by the table build and the address stream
    // ------------------------------------------------------------------------

    logic                   build_prepare;
    logic [12:0]            build_length;
    logic [1:0]             build_part;
    logic [INDEX_BITS-1:0]  base_a;
    logic [INDEX_BITS-1:0]  base_b;

    logic                   stream_start;
    logic                   clear;
    logic                   prepare;
    logic [12:0]            prepare_length;
    logic [1:0]             prepare_part;

    // A start while the tables are incomplete is ignored, so that it cannot
    // take the settings from under the build.
    assign stream_start   = start && tables_ready && !build_start;
    assign clear          = stream_start || build_start;
    assign prepare        = build_prepare || stream_start;
    assign prepare_length = build_prepare ? build_length : xin;
    assign prepare_part   = build_prepare ? build_part : part;

    // Settings pass through three registers after prepare: the length, the
    // mask of s - 1 with the gap s - xin, and the copies of every unit,
    // which are valid in the third cycle after prepare. Each register
    // follows the one before it in every cycle, and the markers say when a
    // build or a stream may use them. A marker is dropped by a later start
    // or build_start.
    logic                   shaping_build;
    logic                   settling_build;
    logic                   settled_build;
    logic                   shaping_stream;
    logic                   settling_stream;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            shaping_build   <= 1'b0;
            settling_build  <= 1'b0;
            settled_build   <= 1'b0;
            shaping_stream  <= 1'b0;
            settling_stream <= 1'b0;
        end else begin
            shaping_build   <= build_prepare && !build_start;
            settling_build  <= shaping_build && !build_start;
            settled_build   <= settling_build && !build_start;
            shaping_stream  <= stream_start;
            settling_stream <= shaping_stream && !clear;
        end
    end

    // Length
    logic [12:0]            length;
    logic [1:0]             part_taken;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            length     <= '0;
            part_taken <= '0;
        end else if (prepare) begin
            length     <= prepare_length;
            part_taken <= prepare_part;
        end
    end

    // Mask and gap. s - xin is (s - 1) ^ (xin - 1).
    logic [12:0]            shape_less;
    logic [12:0]            shape_mask;
    logic [12:0]            mask;
    logic [11:0]            span;
    logic                   identity;

    always_comb begin
        shape_less = length - 13'd1;
        shape_mask = shape_less;
        for (int i = 1; i < 13; i++) begin
            shape_mask = shape_mask | (shape_mask >> i);
        end
        if (length == 13'd0) begin
            shape_mask = 13'd0;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            mask     <= '0;
            span     <= '0;
            identity <= 1'b0;
        end else begin
            mask     <= shape_mask;
            span     <= 12'(shape_mask ^ shape_less) & {12{length != 13'd0}};
            identity <= length <= 13'd4;
        end
    end

    // The gap is aligned so that the top bit of s - 1 lands on bit 12, which
    // makes the lanes' straight line a fixed shift of the checkpoint times
    // gap. Size line n is high for s = 2^n.
    logic [13:0]                wide_mask;
    logic [13:0]                size_line;
    logic [11:0]                settle_gap;
    logic [INDEX_BITS-1:0]      settle_base;
    logic [LANES:0][12:0]       settle_argument;

    always_comb begin
        wide_mask       = {1'b0, mask};
        size_line[0]    = !wide_mask[0];
        for (int n = 1; n < 14; n++) begin
            size_line[n] = wide_mask[n - 1] && !wide_mask[n];
        end
        settle_gap      = '0;
        settle_argument = '0;
        for (int n = 1; n < 14; n++) begin
            settle_gap      = settle_gap | ({12{size_line[n]}} & 12'(span << (13 - n)));
            settle_argument = settle_argument | ({(LANES + 1) * 13{size_line[n]}} & ARGUMENT[n]);
        end
        case (part_taken)
            2'd0:    settle_base = base_a;
            2'd1:    settle_base = base_b;
            default: settle_base = INDEX_BITS'(SDC_BASE);
        endcase
    end

    // Settings of the issue
    logic [12:0]                part_mask;
    logic [12:0]                part_length;
    logic                       part_filled;
    logic [LANES:0][12:0]       part_argument;

    (* keep *)
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            part_mask     <= '0;
            part_length   <= '0;
            part_filled   <= 1'b0;
            part_argument <= '0;
        end else begin
            part_mask     <= mask;
            part_length   <= length;
            part_filled   <= length != 13'd0;
            part_argument <= settle_argument;
        end
    end

    // ------------------------------------------------------------------------
    // Table and its build
    // ------------------------------------------------------------------------

    logic                                   table_write;
    logic [INDEX_BITS-1:0]                  table_write_index;
    logic [6:0]                             table_write_offset;
    logic [LANES-1:0][ROW_GROUPS-1:0]       table_high;
    logic [LANES-1:0][7:0]                  table_low;
    logic [LANES-1:0][3:0][6:0]             table_row;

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
        .settled        (settled_build),
        .length         (length),
        .mask           (mask),
        .gap            (settle_gap),
        .base           (settle_base),
        .write          (table_write),
        .write_index    (table_write_index),
        .write_offset   (table_write_offset)
    );

    cdec_inverse_table #(
        .LANES      (LANES),
        .SPACING    (SPACING),
        .INDEX_BITS (INDEX_BITS),
        .ROW_GROUPS (ROW_GROUPS)
    ) u_table (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .write        (table_write),
        .write_index  (table_write_index),
        .write_offset (table_write_offset),
        .read_high    (table_high),
        .read_low     (table_low),
        .read_row     (table_row)
    );

    // ------------------------------------------------------------------------
    // Issue of j, j + 1, ... as lane arguments w = G j mod s
    // ------------------------------------------------------------------------

    // The loads, issues and pipeline enables of a cycle are decided in the
    // cycle before and held in flops, one copy for each group of units that
    // they drive. An issue is a cycle in which the pipeline moves and values
    // remain. The pipeline stands still in the cycle after clear, and the
    // lanes drop their values at its end, so that clear itself drives only
    // a few flops.
    logic                       load_next;
    logic                       pending_next;
    logic                       flow_next;
    logic                       issue_next;
    logic                       load [2];
    logic                       issue [4];
    logic                       lane_clear [LANES];
    logic                       flow [FLOWS];
    logic [LANES:0]             left;
    logic [LANES:0]             left_next;
    logic [12:0]                remaining;
    logic [LANES-1:0][12:0]     argument;
    logic [LANES-1:0]           issue_valid;
    logic [LEVEL_BITS-1:0]      level_pushed;
    logic [LEVEL_BITS-1:0]      level_next;

    always_comb begin
        load_next = settling_stream && tables_ready && !clear;
        if (clear) begin
            pending_next = 1'b0;
        end else if (load[0]) begin
            pending_next = part_filled;
        end else if (issue[0]) begin
            pending_next = left[LANES];
        end else begin
            pending_next = left[0];
        end
        flow_next  = !clear && (level_pushed <= LEVEL_BITS'(DEPTH - LANES));
        issue_next = flow_next && pending_next;
        for (int count_left = 0; count_left <= LANES; count_left++) begin
            if (clear) begin
                left_next[count_left] = 1'b0;
            end else if (load[0]) begin
                left_next[count_left] = part_length > 13'(count_left);
            end else if (issue[3]) begin
                left_next[count_left] = remaining > 13'(LANES + count_left);
            end else begin
                left_next[count_left] = left[count_left];
            end
        end
        issue_valid = left[LANES-1:0];
    end

    // Each copy is an array element of its own, because synthesis merges
    // the equal bits of a vector even when they are kept.
    (* keep *)
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 2; i++) begin
                load[i] <= 1'b0;
            end
            for (int i = 0; i < 4; i++) begin
                issue[i] <= 1'b0;
            end
            for (int i = 0; i < FLOWS; i++) begin
                flow[i] <= 1'b1;
            end
            for (int i = 0; i < LANES; i++) begin
                lane_clear[i] <= 1'b0;
            end
        end else begin
            for (int i = 0; i < 2; i++) begin
                load[i] <= load_next;
            end
            for (int i = 0; i < 4; i++) begin
                issue[i] <= issue_next;
            end
            for (int i = 0; i < FLOWS; i++) begin
                flow[i] <= flow_next;
            end
            for (int i = 0; i < LANES; i++) begin
                lane_clear[i] <= clear;
            end
        end
    end

    // Flag left[i] holds remaining > i, so that neither the issue decision
    // nor the queue waits for a compare of remaining.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            left      <= '0;
            remaining <= '0;
        end else begin
            left      <= left_next;
            if (load[0]) begin
                remaining <= part_length;
            end else if (issue[3]) begin
                remaining <= left[LANES] ? remaining - 13'(LANES) : 13'd0;
            end
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            argument <= '0;
        end else if (load[1]) begin
            argument <= part_argument[LANES-1:0];
        end else if (issue[1]) begin
            for (int lane = 0; lane < LANES; lane++) begin
                argument[lane] <= 13'(argument[lane] + part_argument[LANES]) & part_mask;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Skip window and lanes
    // ------------------------------------------------------------------------

    logic [LANES-1:0][SPACING-1:1]  above;
    logic [LANES-1:0]               lane_valid;
    logic [LANES-1:0][12:0]         lane_result;

    // The window also steps while lengths 1 to 4 are issued, which leaves
    // the identity out of its enables. Its compares are not used then.
    cdec_inverse_skips #(
        .T0      (T0),
        .LANES   (LANES),
        .SPACING (SPACING)
    ) u_skips (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .load_next (load_next),
        .step_next (issue_next),
        .mask      (mask),
        .length    (length),
        .above     (above)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [STAGES-1:0] stage_flow;

        for (genvar stage = 0; stage < STAGES; stage++) begin : g_flow
            assign stage_flow[stage] = flow[2 + STAGES * lane + stage];
        end

        cdec_inverse_lane #(
            .T0         (T0),
            .SPACING    (SPACING),
            .INDEX_BITS (INDEX_BITS),
            .ROW_GROUPS (ROW_GROUPS)
        ) u_lane (
            .core_clk       (core_clk),
            .rst_n          (rst_n),
            .clear          (lane_clear[lane]),
            .flow           (stage_flow),
            .issue_valid    (issue_valid[lane] && !identity),
            .issue_argument (argument[lane]),
            .above          (above[lane]),
            .mask           (mask),
            .gap            (settle_gap),
            .base           (settle_base),
            .table_high     (table_high[lane]),
            .table_low      (table_low[lane]),
            .table_row      (table_row[lane]),
            .result_valid   (lane_valid[lane]),
            .result         (lane_result[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Output queue, head in slot 0
    // ------------------------------------------------------------------------

    // The pipeline moves only while the queue would have room for a full
    // group even if nothing were taken in this cycle. That decision is
    // registered in flow, and it leaves advance out, so advance reaches only
    // the slots and the level. The queue holds three groups, so that a
    // reader that takes everything still sees LANES values a cycle. Lengths
    // 1 to 4 skip the lanes and enter the queue from the issue. The level is
    // counted from flow and issue copies of its own, apart from the copies
    // that steer the slots.
    logic [DEPTH-1:0][12:0]      slots;
    logic [LEVEL_BITS-1:0]       level;
    logic [LANES-1:0]            push;
    logic [LANES-1:0]            push_counted;
    logic [LANES-1:0][12:0]      push_value;
    logic [LEVEL_BITS-1:0]       pushed;
    logic [TAKE_BITS-1:0]        taken;
    logic [1:0]                  identity_first;
    logic [DEPTH-1:0][12:0]      moved [LANES + 1];

    assign identity_first = 2'(part_length[1:0] - remaining[1:0]);
    assign taken          = TAKE_BITS'((advance > count) ? count : advance);

    always_comb begin
        pushed = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (identity) begin
                push[lane]         = issue[2] && issue_valid[lane];
                push_counted[lane] = issue[0] && issue_valid[lane];
                push_value[lane]   = 13'(identity_first + 2'(lane));
            end else begin
                push[lane]         = flow[0] && lane_valid[lane];
                push_counted[lane] = flow[1] && lane_valid[lane];
                push_value[lane]   = lane_result[lane];
            end
            pushed = pushed + LEVEL_BITS'(push_counted[lane]);
        end
        level_pushed = level + pushed;
        level_next   = level_pushed - LEVEL_BITS'(taken);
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

    // The count of values offered is held beside the level.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= '0;
            count <= '0;
        end else if (clear) begin
            level <= '0;
            count <= '0;
        end else begin
            level <= level_next;
            count <= (level_next >= LEVEL_BITS'(LANES)) ? 2'(LANES) : 2'(level_next);
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            slots <= '0;
        end else begin
            slots <= moved[taken];
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_value
        assign value[lane] = slots[lane];
    end

endmodule
