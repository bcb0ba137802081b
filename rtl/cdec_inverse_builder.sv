// ============================================================================
// cdec_inverse_builder.sv : checkpoint table build by the forward recurrence
// ============================================================================

module cdec_inverse_builder #(
    parameter int T0          = 13,
    parameter int SPACING     = 64,
    parameter int INDEX_BITS  = 8
) (
    input  logic                    core_clk,
    input  logic                    rst_n,

    input  logic                    build_start,
    input  logic [12:0]             build_xin_a,
    input  logic [12:0]             build_xin_b,
    input  logic [12:0]             build_xin_sdc,
    output logic                    tables_ready,

    // table regions of the MSC parts
    output logic [INDEX_BITS-1:0]   base_a,
    output logic [INDEX_BITS-1:0]   base_b,

    // part settings, copied here in the cycle before settled
    output logic                    prepare,
    output logic [12:0]             prepare_length,
    output logic [1:0]              prepare_part,
    input  logic                    settled,
    input  logic [12:0]             length,
    input  logic [12:0]             mask,
    input  logic [11:0]             gap,
    input  logic [INDEX_BITS-1:0]   base,

    // table write, registered
    output logic                    write,
    output logic [INDEX_BITS-1:0]   write_index,
    output logic [6:0]              write_offset
);

    localparam int STEPS         = 8;
    localparam int PHASES        = SPACING / STEPS;
    localparam int PHASE_BITS    = $clog2(PHASES);
    localparam int SPACING_BITS  = $clog2(SPACING);
    localparam int CHECK_BITS    = 13 - SPACING_BITS;
    localparam int LINE_BITS     = CHECK_BITS + 7;
    localparam int BIAS          = 37;

    // ------------------------------------------------------------------------
    // Jump constants
    // ------------------------------------------------------------------------

    function automatic logic [12:0] jump_factor(input int steps);
        logic [12:0] product;
        product = 13'd1;
        for (int i = 0; i < steps; i++) begin
            product = 13'(product * 13'(T0));
        end
        return product;
    endfunction

    function automatic logic [12:0] jump_offset(input int steps);
        logic [12:0] sum;
        sum = 13'd0;
        for (int i = 0; i < steps; i++) begin
            sum = 13'(sum + jump_factor(i));
        end
        return sum;
    endfunction

    function automatic logic [12:0] size_mask(input logic [12:0] size);
        logic [12:0] smeared;
        smeared = size - 13'd1;
        for (int i = 1; i < 13; i++) begin
            smeared = smeared | (smeared >> i);
        end
        return (size == 13'd0) ? 13'd0 : smeared;
    endfunction

    // ------------------------------------------------------------------------
    // Lengths of the build and table regions
    // ------------------------------------------------------------------------

    logic [12:0]            xin_a;
    logic [12:0]            xin_b;
    logic [12:0]            xin_sdc;
    logic [12:0]            mask_a;
    logic [12:0]            mask_b;
    logic [13:0]            size_a;
    logic [13:0]            size_b;
    logic [INDEX_BITS-1:0]  region_a;
    logic [INDEX_BITS-1:0]  region_b;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            xin_a   <= '0;
            xin_b   <= '0;
            xin_sdc <= '0;
        end else if (build_start) begin
            xin_a   <= build_xin_a;
            xin_b   <= build_xin_b;
            xin_sdc <= build_xin_sdc;
        end
    end

    // The larger MSC part starts at index 0 and the smaller one at the
    // larger one's entry count, a power of two above every checkpoint of the
    // smaller part, so a lane forms its index with an OR.
    always_comb begin
        mask_a = size_mask(xin_a);
        mask_b = size_mask(xin_b);
        size_a = {mask_a, 1'b1} & ~{1'b0, mask_a};
        size_b = {mask_b, 1'b1} & ~{1'b0, mask_b};
        if (mask_a >= mask_b) begin
            region_a = '0;
            region_b = INDEX_BITS'(size_a >> SPACING_BITS);
        end else begin
            region_a = INDEX_BITS'(size_b >> SPACING_BITS);
            region_b = '0;
        end
    end

    // A part's settings take its base two cycles after it is prepared, so
    // the bases are registered at no cost in cycles.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            base_a <= '0;
            base_b <= '0;
        end else begin
            base_a <= region_a;
            base_b <= region_b;
        end
    end

    // ------------------------------------------------------------------------
    // Settings of the part
    // ------------------------------------------------------------------------

    // The copies follow the block's settings one cycle behind and are kept
    // apart from the lanes' copies.
    logic [12:0]            part_length;
    logic [12:0]            part_mask;
    logic [12:0]            part_quarter;
    logic [11:0]            part_gap;
    logic [INDEX_BITS-1:0]  part_base;

    (* keep *)
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            part_length  <= '0;
            part_mask    <= '0;
            part_quarter <= '0;
            part_gap     <= '0;
            part_base    <= '0;
        end else begin
            part_length  <= length;
            part_mask    <= mask;
            part_quarter <= (mask >> 1) ^ (mask >> 2);
            part_gap     <= gap;
            part_base    <= base;
        end
    end

    // ------------------------------------------------------------------------
    // Part sequence
    // ------------------------------------------------------------------------

    logic [1:0] part;
    logic       request;
    logic       awaiting;
    logic       running;
    logic       part_done;
    logic       has_entries;
    logic       built;
    logic [1:0] ready_delay;

    assign prepare        = request;
    assign prepare_part   = part;
    assign prepare_length = (part == 2'd0) ? xin_a : (part == 2'd1) ? xin_b : xin_sdc;

    // A part has checkpoints beyond c = 0 from s = 2 SPACING on.
    assign has_entries = part_mask[SPACING_BITS];

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            built    <= 1'b0;
            part     <= '0;
            request  <= 1'b0;
            awaiting <= 1'b0;
        end else if (build_start) begin
            built    <= 1'b0;
            part     <= '0;
            request  <= 1'b1;
            awaiting <= 1'b0;
        end else if (request) begin
            request  <= 1'b0;
            awaiting <= 1'b1;
        end else if ((awaiting && settled && !has_entries) || part_done) begin
            awaiting <= 1'b0;
            if (part == 2'd2) begin
                built   <= 1'b1;
            end else begin
                part    <= part + 2'd1;
                request <= 1'b1;
            end
        end else if (awaiting && settled) begin
            awaiting <= 1'b0;
        end
    end

    // The last write reaches the table two cycles after it leaves here, so
    // tables_ready follows built by two cycles.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_delay <= '0;
        end else if (build_start) begin
            ready_delay <= '0;
        end else begin
            ready_delay <= {ready_delay[0], built};
        end
    end

    assign tables_ready = ready_delay[1];

    // ------------------------------------------------------------------------
    // Forward recurrence, STEPS orbit values a cycle
    // ------------------------------------------------------------------------

    // q (1 + T0 + ... + T0^(k-1)) mod s is (c s/4 - sum) mod s with c the
    // sum's two low bits, because q is s/4 - 1.
    logic [STEPS:0][12:0] values;
    logic [12:0]          orbit;

    always_comb begin
        values[0] = orbit;
        for (int k = 1; k <= STEPS; k++) begin
            values[k] = 13'(jump_factor(k) * orbit + part_quarter * 13'(jump_offset(k) % 4) - jump_offset(k))
                        & part_mask;
        end
    end

    // The values of a cycle are held for a cycle and compared with xin in
    // the next, and their flags are counted in the cycle after that.
    logic                   ahead_valid;
    logic [STEPS-1:0][12:0] ahead;
    logic [STEPS-1:0]       skipped;

    always_comb begin
        for (int k = 0; k < STEPS; k++) begin
            skipped[k] = ahead_valid && ahead[k] >= part_length;
        end
    end

    // ------------------------------------------------------------------------
    // Skip count and checkpoint offsets
    // ------------------------------------------------------------------------

    // The offset of checkpoint c is written in the cycle after the flags of
    // its last orbit values. The skip count and the line are kept modulo 128
    // only, which is exact because every offset lies within 0 .. 108.
    logic [STEPS-1:0]       flags;
    logic [3:0]             flag_count;
    logic [6:0]             skips;
    logic [6:0]             skips_next;
    logic [PHASE_BITS-1:0]  phase;
    logic                   closing;
    logic                   pending;
    logic                   checkpoint_write;
    logic [CHECK_BITS-1:0]  checkpoint;
    logic [LINE_BITS-1:0]   line;

    always_comb begin
        flag_count = '0;
        for (int k = 0; k < STEPS; k++) begin
            flag_count = flag_count + 4'(flags[k]);
        end
        skips_next       = 7'(skips + 7'(flag_count));
        checkpoint_write = running && pending;
        part_done        = checkpoint_write && (checkpoint == part_mask[12:SPACING_BITS]);
    end

    // Only running sees build_start, so that it does not reach the enables
    // of the recurrence. The recurrence may take one more step in a cycle of
    // build_start, which is harmless because every part starts it afresh.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else if (build_start) begin
            running <= 1'b0;
        end else if (awaiting && settled) begin
            running <= has_entries;
        end else if (part_done) begin
            running <= 1'b0;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            orbit       <= '0;
            ahead_valid <= 1'b0;
            ahead       <= '0;
            flags       <= '0;
            skips       <= '0;
            phase       <= '0;
            closing     <= 1'b0;
            pending     <= 1'b0;
            checkpoint  <= '0;
            line        <= '0;
        end else if (awaiting && settled) begin
            orbit       <= '0;
            ahead_valid <= 1'b0;
            flags       <= '0;
            skips       <= '0;
            phase       <= '0;
            closing     <= 1'b0;
            pending     <= 1'b0;
            checkpoint  <= CHECK_BITS'(1);
            line        <= LINE_BITS'(part_gap);
        end else if (running) begin
            orbit       <= values[STEPS];
            ahead_valid <= 1'b1;
            ahead       <= values[STEPS-1:0];
            flags       <= skipped;
            skips       <= skips_next;
            phase       <= phase + PHASE_BITS'(1);
            closing     <= phase == PHASE_BITS'(PHASES - 1);
            pending     <= closing;
            if (checkpoint_write) begin
                checkpoint <= checkpoint + CHECK_BITS'(1);
                line       <= line + LINE_BITS'(part_gap);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Table write
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            write        <= 1'b0;
            write_index  <= '0;
            write_offset <= '0;
        end else begin
            write        <= checkpoint_write && !build_start;
            write_index  <= part_base | INDEX_BITS'(checkpoint);
            write_offset <= 7'(skips_next - line[LINE_BITS-1:CHECK_BITS] + 7'(BIAS));
        end
    end

endmodule
