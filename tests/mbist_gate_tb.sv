// ============================================================================
// mbist_gate_tb.sv : memory BIST run on the chip's final netlist
// ============================================================================

`timescale 1ns/10ps

module mbist_gate_tb;

    // scripts/mbist_gate.py sets MBIST_MACROS and MBIST_ENGINES and writes
    // the tap file that ties the macro pins and engine flags to the netlist.
`ifndef MBIST_MACROS
    `define MBIST_MACROS 9
`endif
`ifndef MBIST_ENGINES
    `define MBIST_ENGINES 4
`endif
    localparam int MACROS    = `MBIST_MACROS;
    localparam int ENGINES   = `MBIST_ENGINES;
    localparam int MAX_WORDS = 1024;

    // March C- on every word: w0, then (r0,w1) (r1,w0) twice, then r0
    localparam int ZERO_WRITES = 3;
    localparam int ONE_WRITES  = 2;
    localparam int READS       = 5;

    // ------------------------------------------------------------------------
    // Chip pins
    // ------------------------------------------------------------------------

    logic       core_clk  = 1'b0;
    logic       if_clk    = 1'b0;
    logic       ring_clk  = 1'b0;
    logic       rst_n     = 1'b1;
    logic       test_mode = 1'b1;
    logic       mbist_en  = 1'b0;
    wire  [7:0] out_data;
    wire  [1:0] out_tag;
    wire        out_valid;
    wire        ring_out;
    wire        mbist_done;
    wire        mbist_fail;

    gemshorn_cdec dut (
        .if_data    (8'h00),
        .if_valid   (1'b0),
        .if_marker  (2'b00),
        .out_data   (out_data),
        .out_valid  (out_valid),
        .out_tag    (out_tag),
        .core_clk   (core_clk),
        .if_clk     (if_clk),
        .rst_n      (rst_n),
        .ring_clk   (ring_clk),
        .ring_sel   (1'b0),
        .ring_in    (1'b0),
        .ring_out   (ring_out),
        .test_mode  (test_mode),
        .scan_en    (1'b0),
        .mbist_en   (mbist_en),
        .mbist_done (mbist_done),
        .mbist_fail (mbist_fail)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial forever #5.0 core_clk = ~core_clk;

    initial begin
        #3.1;
        forever #10.0 if_clk = ~if_clk;
    end

    initial begin
        #7.3;
        forever #20.0 ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------------
    // Macro taps
    // ------------------------------------------------------------------------

    // Each macro's BIST port as the macro sees it: clock, BIST_EN, an access
    // and its address, and whether a write carries an all-zero or all-one
    // word under a full bit mask. Two-port macros write on A and read on B.
    string      macro_name   [MACROS];
    int         macro_words  [MACROS];
    wire        write_clk    [MACROS];
    wire        write_select [MACROS];
    wire        write_valid  [MACROS];
    wire  [9:0] write_addr   [MACROS];
    wire        write_zeros  [MACROS];
    wire        write_ones   [MACROS];
    wire        write_full   [MACROS];
    wire        read_clk     [MACROS];
    wire        read_select  [MACROS];
    wire        read_valid   [MACROS];
    wire  [9:0] read_addr    [MACROS];
    string      engine_name  [ENGINES];
    wire        engine_done  [ENGINES];
    wire        engine_fail  [ENGINES];

    `include "mbist_taps.svh"

    // ------------------------------------------------------------------------
    // March count per macro
    // ------------------------------------------------------------------------

    int zero_writes [MACROS * MAX_WORDS];
    int one_writes  [MACROS * MAX_WORDS];
    int reads       [MACROS * MAX_WORDS];
    int odd_writes  [MACROS];
    int unknown     [MACROS];
    bit counting = 1'b0;

    initial begin
        for (int i = 0; i < MACROS * MAX_WORDS; i++) begin
            zero_writes[i] = 0;
            one_writes[i]  = 0;
            reads[i]       = 0;
        end
        for (int m = 0; m < MACROS; m++) begin
            odd_writes[m] = 0;
            unknown[m]    = 0;
        end
    end

    for (genvar m = 0; m < MACROS; m++) begin : count
        always @(posedge write_clk[m]) begin
            if (counting && write_select[m] === 1'b1 && write_valid[m] !== 1'b0) begin
                if (write_valid[m] !== 1'b1 || $isunknown(write_addr[m]))
                    unknown[m]++;
                else if (write_addr[m] >= macro_words[m] || write_full[m] !== 1'b1)
                    odd_writes[m]++;
                else if (write_zeros[m] === 1'b1)
                    zero_writes[m * MAX_WORDS + write_addr[m]]++;
                else if (write_ones[m] === 1'b1)
                    one_writes[m * MAX_WORDS + write_addr[m]]++;
                else
                    odd_writes[m]++;
            end
        end

        always @(posedge read_clk[m]) begin
            if (counting && read_select[m] === 1'b1 && read_valid[m] !== 1'b0) begin
                if (read_valid[m] !== 1'b1 || $isunknown(read_addr[m]))
                    unknown[m]++;
                else if (read_addr[m] < macro_words[m])
                    reads[m * MAX_WORDS + read_addr[m]]++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    int failures = 0;
    int max_cycles;
    int cycles;

    function automatic void fail(input string message);
        $display("FAIL %s", message);
        failures++;
    endfunction

    task automatic check_macros();
        for (int m = 0; m < MACROS; m++) begin
            int short_words = 0;
            int extra_words = 0;
            int accesses    = 0;
            for (int a = 0; a < macro_words[m]; a++) begin
                int i = m * MAX_WORDS + a;
                accesses += zero_writes[i] + one_writes[i] + reads[i];
                if (zero_writes[i] < ZERO_WRITES || one_writes[i] < ONE_WRITES || reads[i] < READS)
                    short_words++;
                else if (zero_writes[i] > ZERO_WRITES || one_writes[i] > ONE_WRITES || reads[i] > READS)
                    extra_words++;
            end
            if (short_words != 0 || extra_words != 0 || odd_writes[m] != 0 || unknown[m] != 0)
                fail($sformatf("macro %s: %0d of %0d words short of March C-, %0d over, %0d odd writes, %0d unknown accesses",
                               macro_name[m], short_words, macro_words[m], extra_words, odd_writes[m], unknown[m]));
            else
                $display("PASS macro %s: %0d words, %0d BIST accesses, each word w0 x%0d, w1 x%0d, read x%0d",
                         macro_name[m], macro_words[m], accesses, ZERO_WRITES, ONE_WRITES, READS);
        end
    endtask

    initial begin
        max_cycles = 30000;
        void'($value$plusargs("max_cycles=%d", max_cycles));

        // Power-on reset as in the chip testbench: the falling edge with
        // test_mode high reaches every flop past the reset synchronisers.
        #0.1 rst_n = 1'b0;
        #0.1 test_mode = 1'b0;
        repeat (8) @(posedge ring_clk);
        #13.0 rst_n = 1'b1;
        repeat (100) @(posedge core_clk);
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
            fail($sformatf("mbist_done %b, mbist_fail %b after reset", mbist_done, mbist_fail));

        // BIST
        #2.0 mbist_en = 1'b1;
        counting = 1'b1;
        cycles = 0;
        while (mbist_done !== 1'b1 && cycles < max_cycles) begin
            @(posedge core_clk);
            cycles++;
        end
        if (mbist_done !== 1'b1) begin
            fail($sformatf("mbist_done %b after %0d core cycles", mbist_done, cycles));
        end else begin
            $display("MBIST done after %0d core cycles", cycles);
            for (int e = 0; e < ENGINES; e++)
                $display("ENGINE %s: done %b, fail %b", engine_name[e], engine_done[e], engine_fail[e]);
        end

        // Hold while enabled
        repeat (100) begin
            @(posedge core_clk);
            #7.0;
            if (mbist_fail !== 1'b0) begin
                fail($sformatf("mbist_fail %b while mbist_en is high", mbist_fail));
                break;
            end
            if (mbist_done !== 1'b1 && cycles < max_cycles) begin
                fail($sformatf("mbist_done fell to %b while mbist_en is high", mbist_done));
                break;
            end
        end
        for (int e = 0; e < ENGINES; e++)
            if (engine_done[e] !== 1'b1 || engine_fail[e] !== 1'b0)
                fail($sformatf("engine %s: done %b, fail %b", engine_name[e], engine_done[e], engine_fail[e]));
        counting = 1'b0;
        check_macros();

        // Release
        #3.0 mbist_en = 1'b0;
        repeat (30) @(posedge core_clk);
        #7.0;
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
            fail($sformatf("mbist_done %b, mbist_fail %b after mbist_en fell", mbist_done, mbist_fail));

        if (failures == 0)
            $display("MBIST PASS: %0d macros, %0d core cycles", MACROS, cycles);
        else
            $display("MBIST FAIL: %0d failures", failures);
        $finish;
    end

endmodule
