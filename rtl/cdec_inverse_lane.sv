// ============================================================================
// cdec_inverse_lane.sv : discrete logarithm and skip correction of one lane
// ============================================================================

module cdec_inverse_lane #(
    parameter int T0          = 13,
    parameter int SPACING     = 64,
    parameter int INDEX_BITS  = 8,
    parameter int ROW_GROUPS  = 7
) (
    input  logic                            core_clk,
    input  logic                            rst_n,
    input  logic                            clear,

    // pipeline enable, one copy for each stage
    input  logic [5:0]                      flow,

    // value entering the lane, as w = q^-1 (t0 - 1) / 4 j mod s
    input  logic                            issue_valid,
    input  logic [12:0]                     issue_argument,

    // backward orbit values of at least xin, of the value in stage 1
    input  logic [SPACING-1:1]              above,

    // settings of the part, copied here a cycle after the block takes them
    input  logic [12:0]                     mask,
    input  logic [11:0]                     gap,
    input  logic [INDEX_BITS-1:0]           base,

    // checkpoint table, read by row lines and then by column
    output logic [ROW_GROUPS-1:0]           table_high,
    output logic [7:0]                      table_low,
    input  logic [3:0][6:0]                 table_row,

    output logic                            result_valid,
    output logic [12:0]                     result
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
    // Settings of the part
    // ------------------------------------------------------------------------

    // The copies follow the block's settings one cycle behind and are kept
    // apart from the other lane's, so that each drives only this lane.
    logic [12:0]            lane_mask;
    logic [11:0]            lane_gap;
    logic [INDEX_BITS-1:0]  lane_base;

    (* keep *)
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_mask <= '0;
            lane_gap  <= '0;
            lane_base <= '0;
        end else begin
            lane_mask <= mask;
            lane_gap  <= gap;
            lane_base <= base;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: digits 2 to 7, low orbit index bits
    // ------------------------------------------------------------------------

    // z = 1 + 4 w is normalised towards 1 by factors (1 - 2^i). While z = 1
    // modulo 2^a, every factor with a <= i < 2a clears bit i of z and leaves
    // bits a to 2a - 1 otherwise alone, so the digits of a stage are bits of
    // its input. Bits 4 to 14 of the result are kept.
    logic [14:0]             argument_z;
    logic [14:0]             after_two;
    logic [10:0]             after_three;
    logic [5:0]              issue_digits;
    logic [12:0]             index_low;

    always_comb begin
        argument_z   = {issue_argument, 2'b01};
        after_two    = issue_argument[0] ? 15'(argument_z - (argument_z << 2)) : argument_z;
        after_three  = issue_argument[1] ? 11'((after_two - (after_two << 3)) >> 4) : after_two[14:4];
        issue_digits = {after_three[3:0], issue_argument[1:0]};
        index_low    = LOW_LOG[issue_digits];
    end

    logic                                   first_valid;
    logic [12:0]                            first_index;
    logic [10:0]                            first_residue;
    logic [GROUPS-1:0][SPACING_BITS-1:0]    first_offset;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
        end else if (clear) begin
            first_valid <= 1'b0;
        end else if (flow[0]) begin
            first_valid <= issue_valid;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_index   <= '0;
            first_residue <= '0;
        end else if (flow[0]) begin
            first_index   <= index_low;
            first_residue <= after_three;
        end
    end

    // Orbit index modulo the spacing, one copy for each group of 16 window
    // entries that it selects
    (* keep *)
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_offset <= '0;
        end else if (flow[0]) begin
            for (int g = 0; g < GROUPS; g++) begin
                first_offset[g] <= index_low[SPACING_BITS-1:0] & lane_mask[SPACING_BITS-1:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: high orbit index bits, partial skip count
    // ------------------------------------------------------------------------

    logic [14:0]             normal_z;
    logic [SPACING-1:1]      counted;
    logic [GROUPS-1:0][4:0]  group_count;

    always_comb begin
        normal_z = {first_residue, 4'b0001};
        for (int i = 4; i < 8; i++) begin
            if (first_residue[i - 4]) begin
                normal_z = 15'(normal_z - (normal_z << i));
            end
        end
    end

    // y(k - r) for r = 1 .. m, with m the orbit index modulo the spacing
    always_comb begin
        for (int r = 1; r < SPACING; r++) begin
            counted[r] = above[r] && (r <= 32'(first_offset[r / 16]));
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
            second_valid <= 1'b0;
        end else if (clear) begin
            second_valid <= 1'b0;
        end else if (flow[1]) begin
            second_valid <= first_valid;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_high   <= '0;
            second_index  <= '0;
            second_counts <= '0;
        end else if (flow[1]) begin
            second_high   <= normal_z[14:8];
            second_index  <= first_index;
            second_counts <= group_count;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: orbit index, partial count, table row lines
    // ------------------------------------------------------------------------

    logic [12:0]            orbit_index;
    logic [5:0]             partial;
    logic [CHECK_BITS-1:0]  orbit_checkpoint;
    logic [INDEX_BITS-1:0]  table_index;
    logic [ROW_GROUPS-1:0]  high_lines;
    logic [7:0]             low_lines;

    always_comb begin
        orbit_index = 13'(second_index + {7'(second_high * HIGH_LOG), 6'd0}) & lane_mask;
        partial     = '0;
        for (int g = 0; g < GROUPS; g++) begin
            partial = partial + 6'(second_counts[g]);
        end
        orbit_checkpoint = orbit_index[12:SPACING_BITS];
        table_index      = lane_base | INDEX_BITS'(orbit_checkpoint);
        for (int h = 0; h < ROW_GROUPS; h++) begin
            high_lines[h] = table_index[INDEX_BITS-1:5] == (INDEX_BITS - 5)'(h);
        end
        for (int l = 0; l < 8; l++) begin
            low_lines[l] = table_index[4:2] == 3'(l);
        end
    end

    logic                   third_valid;
    logic [12:0]            third_index;
    logic [5:0]             third_partial;
    logic [ROW_GROUPS-1:0]  third_high;
    logic [7:0]             third_low;
    logic [1:0]             third_column;
    logic                   third_zero;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            third_valid <= 1'b0;
        end else if (clear) begin
            third_valid <= 1'b0;
        end else if (flow[2]) begin
            third_valid <= second_valid;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            third_index   <= '0;
            third_partial <= '0;
            third_high    <= '0;
            third_low     <= '0;
            third_column  <= '0;
            third_zero    <= 1'b0;
        end else if (flow[2]) begin
            third_index   <= orbit_index;
            third_partial <= partial;
            third_high    <= high_lines;
            third_low     <= low_lines;
            third_column  <= table_index[1:0];
            third_zero    <= orbit_checkpoint == '0;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: table row, straight line products
    // ------------------------------------------------------------------------

    // The line floor(c gap / 2^CHECK_BITS) is formed from two partial
    // products, added in stage 5.
    logic [CHECK_BITS-1:0]  checkpoint;
    logic [14:0]            product_low;
    logic [15:0]            product_high;
    logic [12:0]            shifted;

    always_comb begin
        table_high   = third_high;
        table_low    = third_low;
        checkpoint   = third_index[12:SPACING_BITS];
        product_low  = 15'(checkpoint[2:0]) * 15'(lane_gap);
        product_high = 16'(checkpoint[CHECK_BITS-1:3]) * 16'(lane_gap);
        shifted      = 13'(third_index + 13'(BIAS) - 13'(third_partial));
    end

    logic              fourth_valid;
    logic [3:0][6:0]   fourth_row;
    logic [1:0]        fourth_column;
    logic              fourth_zero;
    logic [14:0]       fourth_low;
    logic [15:0]       fourth_high;
    logic [12:0]       fourth_shifted;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            fourth_valid <= 1'b0;
        end else if (clear) begin
            fourth_valid <= 1'b0;
        end else if (flow[3]) begin
            fourth_valid <= third_valid;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            fourth_row     <= '0;
            fourth_column  <= '0;
            fourth_zero    <= 1'b0;
            fourth_low     <= '0;
            fourth_high    <= '0;
            fourth_shifted <= '0;
        end else if (flow[3]) begin
            fourth_row     <= table_row;
            fourth_column  <= third_column;
            fourth_zero    <= third_zero;
            fourth_low     <= product_low;
            fourth_high    <= product_high;
            fourth_shifted <= shifted;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: table column, straight line
    // ------------------------------------------------------------------------

    // The table holds S(c B) - line(c) + BIAS for c >= 1. At c = 0 both S and
    // the line are 0, so no entry is read and the bias is used instead.
    logic [11:0] line;
    logic [6:0]  stored;

    always_comb begin
        line   = 12'((19'(fourth_low) + (19'(fourth_high) << 3)) >> CHECK_BITS);
        stored = fourth_zero ? 7'(BIAS) : fourth_row[fourth_column];
    end

    logic        fifth_valid;
    logic [12:0] fifth_value;
    logic [6:0]  fifth_stored;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            fifth_valid <= 1'b0;
        end else if (clear) begin
            fifth_valid <= 1'b0;
        end else if (flow[4]) begin
            fifth_valid <= fourth_valid;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            fifth_value  <= '0;
            fifth_stored <= '0;
        end else if (flow[4]) begin
            fifth_value  <= 13'(fourth_shifted - 13'(line));
            fifth_stored <= stored;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: channel bit k - S(k)
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else if (clear) begin
            result_valid <= 1'b0;
        end else if (flow[5]) begin
            result_valid <= fifth_valid;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
        end else if (flow[5]) begin
            result <= 13'(fifth_value - 13'(fifth_stored));
        end
    end

endmodule
