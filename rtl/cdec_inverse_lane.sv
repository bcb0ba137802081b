// ============================================================================
// cdec_inverse_lane.sv : discrete logarithm and skip correction of one lane
// ============================================================================

module cdec_inverse_lane #(
    parameter int T0          = 13,
    parameter int SPACING     = 64,
    parameter int INDEX_BITS  = 8
) (
    input  logic                    core_clk,
    input  logic                    rst_n,
    input  logic                    clear,
    input  logic                    flow,

    // value entering the lane, as w = q^-1 (t0 - 1) / 4 j mod s
    input  logic                    issue_valid,
    input  logic [12:0]             issue_argument,

    // backward orbit values of at least xin, of the value in stage 1
    input  logic [SPACING-1:1]      above,

    // settings of the part
    input  logic [12:0]             mask,
    input  logic [11:0]             gap,
    input  logic [INDEX_BITS-1:0]   base,

    // checkpoint table
    output logic [INDEX_BITS-1:0]   table_index,
    input  logic [6:0]              table_offset,

    output logic                    result_valid,
    output logic [12:0]             result
);

    localparam int SPACING_BITS = $clog2(SPACING);
    localparam int CHECK_BITS   = 13 - SPACING_BITS;
    localparam int GROUPS       = (SPACING + 15) / 16;
    localparam int BIAS         = 37;

    // ------------------------------------------------------------------------
    // Logarithm constants
    // ------------------------------------------------------------------------

    function automatic int inverse_mod(input int x);
        int y;
        y = x;
        for (int i = 0; i < 4; i++) begin
            y = (y * ((2 - x * y) & 32'h7fff)) & 32'h7fff;
        end
        return y;
    endfunction

    // k with T0^k = z modulo 2^15, for z = 1 modulo 4
    function automatic int discrete_log(input int z);
        int k;
        int power;
        k     = 0;
        power = T0;
        for (int b = 0; b < 13; b++) begin
            if (((z >> (b + 2)) & 1) == 1) begin
                k = k | (1 << b);
                z = (z * inverse_mod(power)) & 32'h7fff;
            end
            power = (power * power) & 32'h7fff;
        end
        return k;
    endfunction

    // Each digit d_i of the normalisation multiplies z by (1 - 2^i), so it
    // adds -log(1 - 2^i) to k.
    function automatic logic [12:0] digit_log(input int i);
        return 13'(-discrete_log((1 - (1 << i)) & 32'h7fff));
    endfunction

    function automatic logic [63:0][12:0] low_logs();
        logic [63:0][12:0] sums;
        for (int digits = 0; digits < 64; digits++) begin
            sums[digits] = 13'd0;
            for (int i = 2; i < 8; i++) begin
                if (((digits >> (i - 2)) & 1) == 1) begin
                    sums[digits] = 13'(sums[digits] + digit_log(i));
                end
            end
        end
        return sums;
    endfunction

    localparam logic [63:0][12:0] LOW_LOG = low_logs();

    // log(1 + 2^8 x) = x log(1 + 2^8), a multiple of 2^6, for every x
    localparam logic [6:0] HIGH_LOG = 7'(discrete_log(257) >> 6);

    // ------------------------------------------------------------------------
    // Stage 1: digits 2 and 3
    // ------------------------------------------------------------------------

    // z = 1 + 4 w is normalised towards 1 by factors (1 - 2^i). While z = 1
    // modulo 2^a, every factor with a <= i < 2a clears bit i of z and leaves
    // bits a to 2a - 1 otherwise alone, so the digits of a stage are bits of
    // its input. Bits 4 to 14 of the result are kept.
    logic [14:0] argument_z;
    logic [14:0] after_two;
    logic [10:0] after_three;

    always_comb begin
        argument_z  = {issue_argument, 2'b01};
        after_two   = issue_argument[0] ? 15'(argument_z - (argument_z << 2)) : argument_z;
        after_three = issue_argument[1] ? 11'((after_two - (after_two << 3)) >> 4) : after_two[14:4];
    end

    logic        first_valid;
    logic [1:0]  first_digits;
    logic [10:0] first_residue;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid   <= 1'b0;
            first_digits  <= '0;
            first_residue <= '0;
        end else if (clear) begin
            first_valid   <= 1'b0;
        end else if (flow) begin
            first_valid   <= issue_valid;
            first_digits  <= issue_argument[1:0];
            first_residue <= after_three;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: digits 4 to 7, low orbit index bits, partial skip count
    // ------------------------------------------------------------------------

    logic [5:0]              digits;
    logic [14:0]             normal_z;
    logic [12:0]             index_low;
    logic [SPACING_BITS-1:0] offset_in_block;
    logic [SPACING-1:1]      counted;
    logic [GROUPS-1:0][4:0]  group_count;

    always_comb begin
        digits   = {first_residue[3:0], first_digits};
        normal_z = {first_residue, 4'b0001};
        for (int i = 4; i < 8; i++) begin
            if (digits[i - 2]) begin
                normal_z = 15'(normal_z - (normal_z << i));
            end
        end
        index_low       = LOW_LOG[digits];
        offset_in_block = index_low[SPACING_BITS-1:0] & mask[SPACING_BITS-1:0];
    end

    // y(k - r) for r = 1 .. m, with m the orbit index modulo the spacing
    always_comb begin
        for (int r = 1; r < SPACING; r++) begin
            counted[r] = above[r] && (r <= 32'(offset_in_block));
        end
        for (int g = 0; g < GROUPS; g++) begin
            group_count[g] = '0;
            for (int r = 16 * g; r < 16 * g + 16 && r < SPACING; r++) begin
                if (r > 0) begin
                    group_count[g] = group_count[g] + 5'(counted[r]);
                end
            end
        end
    end

    logic                   second_valid;
    logic [6:0]             second_high;
    logic [12:0]            second_index;
    logic [GROUPS-1:0][4:0] second_counts;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_valid  <= 1'b0;
            second_high   <= '0;
            second_index  <= '0;
            second_counts <= '0;
        end else if (clear) begin
            second_valid  <= 1'b0;
        end else if (flow) begin
            second_valid  <= first_valid;
            second_high   <= normal_z[14:8];
            second_index  <= index_low;
            second_counts <= group_count;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: orbit index and partial count
    // ------------------------------------------------------------------------

    logic [12:0] orbit_index;
    logic [5:0]  partial;

    always_comb begin
        orbit_index = 13'(second_index + {7'(second_high * HIGH_LOG), 6'd0}) & mask;
        partial     = '0;
        for (int g = 0; g < GROUPS; g++) begin
            partial = partial + 6'(second_counts[g]);
        end
    end

    logic        third_valid;
    logic [12:0] third_index;
    logic [5:0]  third_partial;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            third_valid   <= 1'b0;
            third_index   <= '0;
            third_partial <= '0;
        end else if (clear) begin
            third_valid   <= 1'b0;
        end else if (flow) begin
            third_valid   <= second_valid;
            third_index   <= orbit_index;
            third_partial <= partial;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: checkpoint read and straight line
    // ------------------------------------------------------------------------

    // The table holds S(c B) - line(c) + BIAS for c >= 1. At c = 0 both S and
    // the line are 0, so no entry is held and the bias is used instead.
    logic [CHECK_BITS-1:0] checkpoint;
    logic [6:0]            stored;
    logic [11:0]           line;

    always_comb begin
        checkpoint  = third_index[12:SPACING_BITS];
        table_index = base | INDEX_BITS'(checkpoint);
        stored      = (checkpoint == '0) ? 7'(BIAS) : table_offset;
        line        = 12'((25'(checkpoint) * 25'(gap)) >> CHECK_BITS);
    end

    logic        fourth_valid;
    logic [12:0] fourth_index;
    logic [5:0]  fourth_partial;
    logic [6:0]  fourth_stored;
    logic [11:0] fourth_line;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            fourth_valid   <= 1'b0;
            fourth_index   <= '0;
            fourth_partial <= '0;
            fourth_stored  <= '0;
            fourth_line    <= '0;
        end else if (clear) begin
            fourth_valid   <= 1'b0;
        end else if (flow) begin
            fourth_valid   <= third_valid;
            fourth_index   <= third_index;
            fourth_partial <= third_partial;
            fourth_stored  <= stored;
            fourth_line    <= line;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: channel bit k - S(k)
    // ------------------------------------------------------------------------

    assign result_valid = fourth_valid;
    assign result       = 13'(fourth_index - 13'(fourth_line) - 13'(fourth_stored) - 13'(fourth_partial) + 13'(BIAS));

endmodule
