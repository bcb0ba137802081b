// ============================================================================
// sg13g2_sdfrbpq.v : scan flop models for Verilator netlist runs
// ============================================================================

// The kit's flop models clock a sequential primitive from the delayed nets
// of their timing checks, which Verilator leaves undriven, so Verilator runs
// of a netlist use these.
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);

    output reg Q;
    input      CLK;
    input      D;
    input      RESET_B;
    input      SCD;
    input      SCE;

    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= SCE ? SCD : D;

endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);

    output reg Q;
    input      CLK;
    input      D;
    input      RESET_B;
    input      SCD;
    input      SCE;

    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= SCE ? SCD : D;

endmodule
