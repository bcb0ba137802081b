// ============================================================================
// cdec_permutation_tb.sv : cell permutation generator against the model
// ============================================================================

module cdec_permutation_tb;

    localparam int WRITER_PACE   = 4;
    localparam int EMPTY_CYCLES  = 100;
    localparam int ABANDON_AFTER = 20;

    localparam int WRITER_RATE  = 0;
    localparam int RANDOM_TAKES = 1;
    localparam int ABANDONED    = 2;

    logic        core_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [12:0] xin = 13'd0;
    logic        start = 1'b0;
    logic        advance = 1'b0;
    logic        valid;
    logic [12:0] value;

    always #5 core_clk = ~core_clk;

    cdec_permutation #(.T0(5)) dut (
        .core_clk (core_clk),
        .rst_n    (rst_n),
        .xin      (xin),
        .start    (start),
        .advance  (advance),
        .valid    (valid),
        .value    (value)
    );

    // ------------------------------------------------------------------------
    // Consumer and check
    // ------------------------------------------------------------------------

    int     expected [$];
    int     mode = WRITER_RATE;
    bit     running = 1'b0;
    int     taken = 0;
    int     first_cycle = -1;
    int     first_valid = -1;
    int     due = 0;
    int     cycle = 0;
    int     errors = 0;
    longint checked = 0;

    always @(posedge core_clk) cycle <= cycle + 1;

    task automatic fail_check(input string message);
        if (errors < 10) $display("ERROR cycle %0d xin %0d: %s", cycle, xin, message);
        errors++;
    endtask

    // The writer takes a position at most every fourth cycle, and the queue
    // must have one ready whenever it does. Random takes are checked for
    // values alone.
    always @(negedge core_clk) begin
        advance = 1'b0;
        if (rst_n && !start && running && valid && first_valid < 0) begin
            first_valid = cycle;
        end
        if (rst_n && !start && running && taken < expected.size()) begin
            if (mode != RANDOM_TAKES && first_cycle >= 0 && cycle < due) begin
                // not yet due at the writer's rate
            end else if (valid) begin
                if (mode != RANDOM_TAKES || $urandom_range(2) != 0) begin
                    if (first_cycle < 0) first_cycle = cycle;
                    if (int'(value) != expected[taken]) begin
                        fail_check($sformatf("index %0d: %0d, expected %0d", taken, value, expected[taken]));
                    end
                    advance = 1'b1;
                    taken++;
                    checked++;
                    due = cycle + WRITER_PACE;
                end
            end else if (mode != RANDOM_TAKES && first_cycle >= 0) begin
                fail_check($sformatf("no value at the writer's rate after %0d values", taken));
                due = cycle + WRITER_PACE;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Case file
    // ------------------------------------------------------------------------

    int file;

    function automatic int next_word();
        int word;
        if ($fscanf(file, "%d", word) != 1) begin
            $display("BENCH FAIL case file ends early");
            $finish;
        end
        return word;
    endfunction

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    int records = 0;
    int worst_first = 0;
    int worst_first_xin = 0;

    task automatic run_record(input int record_mode, input int length);
        int start_cycle;
        int limit;

        @(negedge core_clk);
        running = 1'b0;
        xin = 13'(length);
        mode = record_mode;
        start = 1'b1;
        start_cycle = cycle;
        @(posedge core_clk);
        #1;
        start = 1'b0;
        taken = 0;
        first_cycle = -1;
        first_valid = -1;
        running = 1'b1;
        records++;

        if (length == 0) begin
            repeat (EMPTY_CYCLES) begin
                @(posedge core_clk);
                if (valid) fail_check("a length of 0 offers a value");
            end
            return;
        end

        if (record_mode == ABANDONED) begin
            repeat (ABANDON_AFTER) @(posedge core_clk);
            return;
        end

        limit = 3 * WRITER_PACE * length + 100;
        while (taken < length && cycle - start_cycle < limit) begin
            @(posedge core_clk);
        end
        if (taken < length) begin
            fail_check($sformatf("timeout after %0d values", taken));
        end

        if (first_valid - start_cycle > worst_first) begin
            worst_first = first_valid - start_cycle;
            worst_first_xin = length;
        end
    endtask

    initial begin
        string path;
        int    record_mode;
        int    length;

        if (!$value$plusargs("case=%s", path)) begin
            $display("BENCH FAIL no +case");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("BENCH FAIL cannot open case file '%s'", path);
            $finish;
        end

        repeat (3) @(negedge core_clk);
        rst_n = 1'b1;

        forever begin
            record_mode = next_word();
            if (record_mode < 0) break;
            length = next_word();
            expected.delete();
            for (int i = 0; i < length; i++) begin
                expected.push_back(next_word());
            end
            run_record(record_mode, length);
        end
        $fclose(file);

        $display("FIGURE permutation_records %0d", records);
        $display("FIGURE permutation_values_checked %0d", checked);
        $display("FIGURE permutation_start_cycles %0d (xin %0d)", worst_first, worst_first_xin);
        if (records == 0 || checked == 0) begin
            $display("BENCH FAIL (no values checked)");
        end else if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #2s;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
