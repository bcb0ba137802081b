// ============================================================================
// cdec_inverse_skips.sv : backward orbit window of the issued values
// ============================================================================

module cdec_inverse_skips #(
    parameter int T0       = 13,
    parameter int LANES    = 2,
    parameter int SPACING  = 64,
    parameter int GROUP    = 8,
    parameter int STEER    = 4
) (
    input  logic                             core_clk,
    input  logic                             rst_n,

    // load and step of the next cycle, and the part's settings
    input  logic                             load_next,
    input  logic                             step_next,
    input  logic [12:0]                      mask,
    input  logic [12:0]                      length,

    // compares of the value in the first lane stage
    output logic [LANES-1:0][SPACING-1:1]    above
);

    localparam int GROUPS = SPACING / GROUP;
    localparam int STEERS = SPACING / STEER;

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

    localparam logic [SPACING-1:0][12:0] FACTOR = backward_factors();
    localparam logic [SPACING-1:0][12:0] SUM    = backward_sums();

    // The window is loaded for j = 0. Its start C_r differs from H_r only in
    // the two bits below the top bit of s, by H_r mod 4, so each bit is a
    // small function of two mask bits. Bits from the top of s on are left as
    // they come, because the window is kept modulo 2^13 and masked only where
    // it is compared. Lanes run only from s = 8 on, so bit 0 is always H_r's
    // own.
    function automatic logic [12:0] window_start(input int r, input logic [12:0] mask_in);
        logic [12:0] sum;
        logic [1:0]  quarters;
        logic [14:0] wide_mask;
        logic [12:0] loaded;
        sum       = SUM[r];
        quarters  = SUM[r][1:0];
        wide_mask = {2'b00, mask_in};
        loaded[0] = sum[0];
        for (int p = 1; p < 13; p++) begin
            if (wide_mask[p + 2]) begin
                loaded[p] = sum[p];
            end else if (wide_mask[p + 1]) begin
                loaded[p] = sum[p] ^ quarters[0];
            end else begin
                loaded[p] = sum[p] ^ quarters[1] ^ (!sum[p - 1] && quarters[0]);
            end
        end
        return loaded;
    endfunction

    // ------------------------------------------------------------------------
    // Controls and settings of each group of entries
    // ------------------------------------------------------------------------

    // Every group of GROUP entries has its own mask and length flops, and
    // every group of STEER entries its own update and load flops, all kept
    // apart so that none of them drives more than its group. The update flop
    // enables the window and compare flops and the load flop selects the
    // window's input, so that neither is formed from the other. The compares
    // also take a value at a load, which is never used, because no value is
    // in the first lane stage then.
    // Each copy is an array element of its own, because synthesis merges
    // the equal bits of a vector even when they are kept.
    logic                       group_update [STEERS];
    logic                       group_load [STEERS];
    logic [12:0]                group_mask [GROUPS];
    logic [12:0]                group_length [GROUPS];

    (* keep *)
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int g = 0; g < STEERS; g++) begin
                group_update[g] <= 1'b0;
                group_load[g]   <= 1'b0;
            end
            for (int g = 0; g < GROUPS; g++) begin
                group_mask[g]   <= '0;
                group_length[g] <= '0;
            end
        end else begin
            for (int g = 0; g < STEERS; g++) begin
                group_update[g] <= load_next || step_next;
                group_load[g]   <= load_next;
            end
            for (int g = 0; g < GROUPS; g++) begin
                group_mask[g]   <= mask;
                group_length[g] <= length;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window of y(k - r), r = 1 .. SPACING - 1, of the value at issue
    // ------------------------------------------------------------------------

    logic [SPACING-1:1][12:0] window;

    // With an even LANES bit 0 of an entry never changes. It is reset to that
    // value, so synthesis keeps no flop for it.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 1; r < SPACING; r++) begin
                window[r] <= (LANES % 2 == 0) ? (SUM[r] & 13'd1) : 13'd0;
            end
        end else begin
            for (int r = 1; r < SPACING; r++) begin
                if (group_update[r / STEER]) begin
                    window[r] <= group_load[r / STEER] ? window_start(r, group_mask[r / GROUP])
                                                       : 13'(window[r] + 13'(LANES * FACTOR[r]));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Compares
    // ------------------------------------------------------------------------

    // Lane l serves j + l, whose window is A_r further on. The compares are
    // taken as the value leaves the issue stage.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            above <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                for (int r = 1; r < SPACING; r++) begin
                    if (group_update[r / STEER]) begin
                        above[lane][r] <= (13'(window[r] + 13'(lane * FACTOR[r])) & group_mask[r / GROUP])
                                          >= group_length[r / GROUP];
                    end
                end
            end
        end
    end

endmodule
