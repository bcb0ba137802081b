// ============================================================================
// cdec_permutation.sv : interleaver permutation generator with a short queue
// ============================================================================

module cdec_permutation #(
    parameter int T0 = 5
) (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic [12:0] xin,
    input  logic        start,
    input  logic        advance,
    output logic        valid,
    output logic [12:0] value
);

    // value is the next value of the sequence, valid a few cycles after
    // start, and advance takes it while valid is high. A length of 0 never
    // becomes valid. Lengths 1 to 4 give the identity, repeated with the
    // period of the modulus.
    //
    // One raw value a cycle enters a four-entry queue, and every skipped
    // value costs a cycle. This serves a consumer that takes a value every
    // fourth cycle at most (the cell writer): the longest run of skipped
    // values for T0 5 and xin up to 3,840 is 14, which the four queued values
    // cover.
    localparam int DEPTH      = 4;
    localparam int LEVEL_BITS = $clog2(DEPTH + 1);

    // ------------------------------------------------------------------------
    // Length, modulus mask and quarter of the modulus, taken at start
    // ------------------------------------------------------------------------

    logic [12:0] length;
    logic [12:0] mask;
    logic [12:0] quarter;
    logic [12:0] start_mask;
    logic [12:0] start_last;
    logic [12:0] start_quarter;

    always_comb begin
        start_last = xin - 13'd1;
        start_mask = start_last;
        for (int i = 1; i < 13; i++) begin
            start_mask = start_mask | (start_mask >> i);
        end
        if (xin == 13'd0) begin
            start_mask = 13'd0;
        end
        // the mask is s - 1, so s / 4 is its bit below the top one
        start_quarter = (start_mask >> 1) ^ (start_mask >> 2);
        // For lengths 1 to 4 the modulus is at most 4 and T0 is 1 modulo 4,
        // so a quarter of 2 (q = 1) makes the recurrence count up by one,
        // which is the identity.
        if (xin <= 13'd4) begin
            start_quarter = 13'd2;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            length  <= 13'd0;
            mask    <= 13'd0;
            quarter <= 13'd0;
        end else if (start) begin
            length  <= xin;
            mask    <= start_mask;
            quarter <= start_quarter;
        end
    end

    // ------------------------------------------------------------------------
    // One raw value a cycle
    // ------------------------------------------------------------------------

    logic [12:0]             state;
    logic [12:0]             following;
    logic                    step;
    logic                    push;
    logic [DEPTH-1:0][12:0]  slots;
    logic [LEVEL_BITS-1:0]   level;
    logic                    taken;
    logic [LEVEL_BITS-1:0]   remaining;

    assign following = 13'(13'(T0) * state + quarter - 13'd1) & mask;

    // Room is judged before this cycle's take, to keep advance out of the
    // step logic.
    assign step      = level < LEVEL_BITS'(DEPTH);
    assign push      = step && following < length;
    assign valid     = level != '0;
    assign taken     = valid && advance;
    assign remaining = level - LEVEL_BITS'(taken);
    assign value     = slots[0];

    // The queue with and without a take is formed from the flops alone, and
    // advance only selects one, to keep it out of the slot compares.
    logic [DEPTH-1:0][12:0] moved [2];

    always_comb begin
        for (int count = 0; count < 2; count++) begin
            for (int slot = 0; slot < DEPTH; slot++) begin
                moved[count][slot] = slots[slot];
                if (push && 32'(slot) + count == 32'(level)) begin
                    moved[count][slot] = following;
                end else if (slot + count < DEPTH) begin
                    moved[count][slot] = slots[slot + count];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Queue, head in slot 0
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= 13'd0;
            slots <= '0;
            level <= '0;
        end else if (start) begin
            // the first value is always 0
            state    <= 13'd0;
            slots[0] <= 13'd0;
            level    <= LEVEL_BITS'(xin != 13'd0);
        end else begin
            if (step) begin
                state <= following;
            end
            slots <= moved[taken];
            level <= remaining + LEVEL_BITS'(push);
        end
    end

endmodule
