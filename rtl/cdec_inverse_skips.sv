// ============================================================================
// cdec_inverse_skips.sv : backward orbit window of the issued values
// ============================================================================

module cdec_inverse_skips #(
    parameter int T0       = 13,
    parameter int LANES    = 2,
    parameter int SPACING  = 64
) (
    input  logic                             core_clk,
    input  logic                             rst_n,
    input  logic                             load,
    input  logic                             step,
    input  logic [12:0]                      mask,
    input  logic [12:0]                      length,
    output logic [LANES-1:0][SPACING-1:1]    above
);

    // ------------------------------------------------------------------------
    // Backward orbit constants
    // ------------------------------------------------------------------------

    // Stepping back r places from y(k) = j gives y(k - r) = A_r j + C_r mod s,
    // with A_r = T0^-r and C_r = H_r - (s/4) (H_r mod 4), where
    // H_r = T0^-1 + ... + T0^-r, all modulo 2^13.
    function automatic logic [SPACING-1:0][12:0] backward_factors();
        logic [12:0]              inverse;
        logic [SPACING-1:0][12:0] factors;
        inverse = 13'd1;
        for (int i = 0; i < 4; i++) begin
            inverse = 13'(inverse * 13'(2 - T0 * inverse));
        end
        factors[0] = 13'd1;
        for (int r = 1; r < SPACING; r++) begin
            factors[r] = 13'(factors[r - 1] * inverse);
        end
        return factors;
    endfunction

    function automatic logic [SPACING-1:0][12:0] backward_sums();
        logic [SPACING-1:0][12:0] factors;
        logic [SPACING-1:0][12:0] sums;
        factors = backward_factors();
        sums[0] = 13'd0;
        for (int r = 1; r < SPACING; r++) begin
            sums[r] = 13'(sums[r - 1] + factors[r]);
        end
        return sums;
    endfunction

    // The window is loaded for j = -LANES, so that after each step it holds
    // the values of the group that has just entered the lanes.
    function automatic logic [SPACING-1:0][12:0] prior_sums();
        logic [SPACING-1:0][12:0] factors;
        logic [SPACING-1:0][12:0] sums;
        factors = backward_factors();
        sums    = backward_sums();
        for (int r = 0; r < SPACING; r++) begin
            sums[r] = 13'(sums[r] - LANES * factors[r]);
        end
        return sums;
    endfunction

    localparam logic [SPACING-1:0][12:0] FACTOR = backward_factors();
    localparam logic [SPACING-1:0][12:0] SUM    = backward_sums();
    localparam logic [SPACING-1:0][12:0] PRIOR  = prior_sums();

    // The start -LANES A_r + C_r differs from PRIOR_r only in the two bits
    // below the top bit of s, by H_r mod 4, so each bit is a small function of
    // two mask bits. Bits from the top of s on are left as they come, because
    // the window is kept modulo 2^13 and masked only where it is compared.
    // Lanes run only from s = 8 on, so bit 0 is always PRIOR_r's own.
    function automatic logic [12:0] window_start(input int r, input logic [12:0] mask_in);
        logic [12:0] prior;
        logic [1:0]  quarters;
        logic [14:0] wide_mask;
        logic [12:0] loaded;
        prior     = PRIOR[r];
        quarters  = SUM[r][1:0];
        wide_mask = {2'b00, mask_in};
        loaded[0] = prior[0];
        for (int p = 1; p < 13; p++) begin
            if (wide_mask[p + 2]) begin
                loaded[p] = prior[p];
            end else if (wide_mask[p + 1]) begin
                loaded[p] = prior[p] ^ quarters[0];
            end else begin
                loaded[p] = prior[p] ^ quarters[1] ^ (!prior[p - 1] && quarters[0]);
            end
        end
        return loaded;
    endfunction

    // ------------------------------------------------------------------------
    // Window of y(k - r), r = 1 .. SPACING - 1, of the first value in stage 1
    // ------------------------------------------------------------------------

    logic [SPACING-1:1][12:0] window;

    // With an even LANES bit 0 of an entry never changes. It is reset to that
    // value, so synthesis keeps no flop for it.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 1; r < SPACING; r++) begin
                window[r] <= (LANES % 2 == 0) ? (PRIOR[r] & 13'd1) : 13'd0;
            end
        end else if (load) begin
            for (int r = 1; r < SPACING; r++) begin
                window[r] <= window_start(r, mask);
            end
        end else if (step) begin
            for (int r = 1; r < SPACING; r++) begin
                window[r] <= 13'(window[r] + 13'(LANES * FACTOR[r]));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Compares
    // ------------------------------------------------------------------------

    // Lane l serves j + l, whose window is A_r further on.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int r = 1; r < SPACING; r++) begin
                above[lane][r] = (13'(window[r] + 13'(lane * FACTOR[r])) & mask) >= length;
            end
        end
    end

endmodule
