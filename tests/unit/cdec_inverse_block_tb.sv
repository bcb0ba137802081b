// ============================================================================
// cdec_inverse_block_tb.sv : inverse bit address block against the model
// ============================================================================

module cdec_inverse_block_tb #(
    parameter int T0    = 13,
    parameter int LANES = 2
);

    localparam int FIRST_VALUE_LIMIT = 64;
    localparam int BUILD_LIMIT       = 4000;
    localparam int BUILD_TIMEOUT     = 20000;
    localparam int STALL_TIMEOUT     = 2000;
    localparam int RATE_LENGTH       = 1000;
    localparam int RATE_PERMILLE     = 950;
    localparam int CLOSE_DISTANCE    = 16;

    logic                     core_clk = 1'b0;
    logic                     rst_n = 1'b0;
    logic                     build_start = 1'b0;
    logic [12:0]              build_xin_a = '0;
    logic [12:0]              build_xin_b = '0;
    logic [12:0]              build_xin_sdc = '0;
    logic                     tables_ready;
    logic                     start = 1'b0;
    logic [1:0]               part = '0;
    logic [12:0]              xin = '0;
    logic [1:0]               advance = '0;
    logic [1:0]               count;
    logic [LANES-1:0][12:0]   value;

    always #5 core_clk = ~core_clk;

    cdec_inverse_block #(.T0(T0), .LANES(LANES)) dut (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .build_start   (build_start),
        .build_xin_a   (build_xin_a),
        .build_xin_b   (build_xin_b),
        .build_xin_sdc (build_xin_sdc),
        .tables_ready  (tables_ready),
        .start         (start),
        .part          (part),
        .xin           (xin),
        .advance       (advance),
        .count         (count),
        .value         (value)
    );

    // ------------------------------------------------------------------------
    // Case file and results
    // ------------------------------------------------------------------------

    int file;
    int errors = 0;
    int streams = 0;
    int builds = 0;
    int resets = 0;
    longint checked = 0;
    longint cycle = 0;
    int worst_first = 0;
    int worst_first_xin = 0;
    int worst_rate = 1000 * LANES + 1;
    int worst_rate_xin = 0;
    int rate_parts = 0;
    int worst_build = 0;
    int largest_size = 0;
    int largest_build = 0;
    int largest_lengths [3];
    int worst_lengths [3];
    int built_lengths [3];
    longint last_start = -1;
    int close_pairs [CLOSE_DISTANCE + 1];
    int close_failed [CLOSE_DISTANCE + 1];
    int failed_streams = 0;
    int held_streams = 0;
    int ready_age = 0;
    int ready_starts [3];

    always @(posedge core_clk) cycle <= cycle + 1;

    // Starts by cycle of tables_ready, age 0 being its first cycle
    always @(posedge core_clk) begin
        if (start && tables_ready && ready_age < 3) ready_starts[ready_age]++;
        ready_age <= tables_ready ? ready_age + 1 : 0;
    end

    function automatic int next_word();
        int word;
        if ($fscanf(file, "%d", word) != 1) begin
            $display("BENCH FAIL case file ends early");
            $finish;
        end
        return word;
    endfunction

    function automatic void fail(input string message);
        if (errors < 20) $display("ERROR cycle %0d: %s", cycle, message);
        errors++;
    endfunction

    function automatic int padded(input int length);
        int size;
        size = 1;
        while (size < length) size = size * 2;
        return length == 0 ? 0 : size;
    endfunction

    // ------------------------------------------------------------------------
    // Table build
    // ------------------------------------------------------------------------

    // Every task starts and ends at a falling edge, so a record that follows
    // with no gap drives its pulse in the next cycle.
    task automatic run_build(input int length_a, input int length_b, input int length_sdc, input int hold);
        int cycles;
        int size;
        last_start = -1;
        build_start = 1'b1;
        build_xin_a = 13'(length_a);
        build_xin_b = 13'(length_b);
        build_xin_sdc = 13'(length_sdc);
        @(negedge core_clk);
        build_start = 1'b0;
        build_xin_a = 13'($urandom);
        build_xin_b = 13'($urandom);
        build_xin_sdc = 13'($urandom);
        builds++;
        if (tables_ready) fail($sformatf("tables_ready high in the cycle after build_start (xin %0d %0d %0d)",
                                         length_a, length_b, length_sdc));

        if (hold > 0) begin
            for (int i = 0; i < hold; i++) begin
                if (tables_ready) begin
                    $display("NOTE build of xin %0d %0d %0d done within %0d cycles, before the next record",
                             length_a, length_b, length_sdc, i + 1);
                    break;
                end
                @(negedge core_clk);
            end
            built_lengths = '{-1, -1, -1};
            return;
        end

        cycles = 1;
        while (!tables_ready && cycles < BUILD_TIMEOUT) begin
            @(negedge core_clk);
            cycles++;
        end
        if (!tables_ready) begin
            fail($sformatf("build of xin %0d %0d %0d not ready after %0d cycles",
                           length_a, length_b, length_sdc, BUILD_TIMEOUT));
            $display("BENCH FAIL (%0d errors)", errors);
            $finish;
        end
        if (cycles > BUILD_LIMIT) fail($sformatf("build of xin %0d %0d %0d took %0d cycles, limit %0d",
                                                 length_a, length_b, length_sdc, cycles, BUILD_LIMIT));
        if (cycles > worst_build) begin
            worst_build = cycles;
            worst_lengths = '{length_a, length_b, length_sdc};
        end
        size = padded(length_a) + padded(length_b) + padded(length_sdc);
        if (size > largest_size || (size == largest_size && cycles > largest_build)) begin
            largest_size = size;
            largest_build = cycles;
            largest_lengths = '{length_a, length_b, length_sdc};
        end
        built_lengths = '{length_a, length_b, length_sdc};
    endtask

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    task automatic run_reset(input int hold);
        rst_n = 1'b0;
        start = 1'b0;
        build_start = 1'b0;
        advance = '0;
        last_start = -1;
        resets++;
        repeat (4) begin
            @(negedge core_clk);
            if (tables_ready) fail("tables_ready high in reset");
            if (count != 0) fail($sformatf("count %0d in reset", count));
        end
        rst_n = 1'b1;
        built_lengths = '{-1, -1, -1};
        for (int i = 0; i < hold; i++) begin
            @(negedge core_clk);
            if (tables_ready) fail($sformatf("tables_ready high %0d cycles after reset without a build", i + 1));
            if (count != 0) fail($sformatf("count %0d %0d cycles after reset without a start", count, i + 1));
        end
    endtask

    // ------------------------------------------------------------------------
    // Stream of one part
    // ------------------------------------------------------------------------

    task automatic run_stream(input int part_number, input int length, input int mode, input int take,
                              input int gap, input int hold, input int window, ref int expected [$]);
        longint distance;
        int errors_before;
        int cycles;
        int taken;
        int first;
        int last;
        int idle;
        int offered;
        int allowed;
        int want;
        int rate;
        bit beyond;

        streams++;
        if (built_lengths[part_number] != length)
            fail($sformatf("case file streams part %0d of xin %0d, built %0d", part_number, length,
                           built_lengths[part_number]));
        errors_before = errors;
        distance = last_start < 0 ? 0 : cycle - last_start;
        last_start = cycle;
        start = 1'b1;
        part = 2'(part_number);
        xin = 13'(length);
        advance = '0;
        @(negedge core_clk);
        start = 1'b0;
        part = 2'($urandom);
        xin = 13'($urandom);

        cycles = 1;
        taken = 0;
        first = -1;
        last = 0;
        idle = 0;
        beyond = 1'b0;
        while (window > 0 ? cycles < window : taken < take) begin
            if (!tables_ready) fail($sformatf("tables_ready low while part %0d streams", part_number));
            offered = int'(count);
            if (offered > LANES) begin
                fail($sformatf("count %0d above %0d lanes", offered, LANES));
                offered = LANES;
            end
            if (offered > length - taken && !beyond) begin
                fail($sformatf("part %0d xin %0d: %0d values offered with %0d left", part_number, length,
                               offered, length - taken));
                beyond = 1'b1;
            end
            if (offered > length - taken) offered = length - taken;

            for (int lane = 0; lane < offered; lane++) begin
                if (int'(value[lane]) != expected[taken + lane])
                    fail($sformatf("part %0d xin %0d mode %0d j %0d lane %0d: got %0d, expected %0d",
                                   part_number, length, mode, taken + lane, lane, value[lane],
                                   expected[taken + lane]));
                checked++;
            end

            if (offered > 0 && first < 0) begin
                first = cycles;
                if (first > FIRST_VALUE_LIMIT)
                    fail($sformatf("part %0d xin %0d: first value %0d cycles after start", part_number, length,
                                   first));
                if (first > worst_first) begin
                    worst_first = first;
                    worst_first_xin = length;
                end
            end

            allowed = offered < take - taken ? offered : take - taken;
            if (cycles <= hold) allowed = 0;
            case (mode)
                0: want = allowed;
                1: want = $urandom_range(allowed, 0);
                2: want = allowed > 0 ? 1 : 0;
                default: want = allowed > 0 ? $urandom_range(allowed, 1) : 0;
            endcase
            advance = 2'(want);
            taken = taken + want;
            if (want > 0) begin
                last = cycles;
                idle = 0;
            end else begin
                idle++;
            end
            if (idle > STALL_TIMEOUT) begin
                fail($sformatf("part %0d xin %0d mode %0d: no value for %0d cycles after %0d of %0d",
                               part_number, length, mode, STALL_TIMEOUT, taken, take));
                break;
            end
            @(negedge core_clk);
            cycles++;
        end
        advance = '0;
        if (taken == length && length > 0 && distance >= 1 && distance <= CLOSE_DISTANCE) close_pairs[distance]++;
        if (taken == length && hold > 0) held_streams++;

        // Rate from the first value offered to the last taken
        if (mode == 0 && hold == 0 && take == length && length >= RATE_LENGTH && taken == take) begin
            rate = (1000 * taken) / (last - first + 1);
            rate_parts++;
            if (rate < worst_rate) begin
                worst_rate = rate;
                worst_rate_xin = length;
            end
            if (1000 * taken < RATE_PERMILLE * LANES * (last - first + 1))
                fail($sformatf("part %0d xin %0d: %0d values in %0d cycles, below %0d permille of %0d a cycle",
                               part_number, length, taken, last - first + 1, RATE_PERMILLE, LANES));
        end

        // Nothing after the last value, or a pause before the next start
        for (int i = 0; i < gap; i++) begin
            if (taken == length && count != 0) begin
                fail($sformatf("part %0d xin %0d: count %0d %0d cycles after the last value", part_number, length,
                               count, i + 1));
                break;
            end
            @(negedge core_clk);
        end

        if (errors > errors_before) begin
            failed_streams++;
            if (distance >= 1 && distance <= CLOSE_DISTANCE) close_failed[distance]++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    initial begin
        string path;
        int kind;
        int words [7];
        int expected [$];

        if (!$value$plusargs("case=%s", path)) begin
            $display("BENCH FAIL no +case");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("BENCH FAIL cannot open case file '%s'", path);
            $finish;
        end
        built_lengths = '{-1, -1, -1};
        @(negedge core_clk);

        forever begin
            kind = next_word();
            if (kind == 0) break;
            case (kind)
                1: begin
                    for (int i = 0; i < 4; i++) words[i] = next_word();
                    run_build(words[0], words[1], words[2], words[3]);
                end
                2: begin
                    for (int i = 0; i < 7; i++) words[i] = next_word();
                    expected.delete();
                    for (int i = 0; i < words[1]; i++) expected.push_back(next_word());
                    run_stream(words[0], words[1], words[2], words[3], words[4], words[5], words[6], expected);
                end
                3: run_reset(next_word());
                4: repeat (next_word()) @(negedge core_clk);
                default: begin
                    $display("BENCH FAIL unknown record %0d", kind);
                    $finish;
                end
            endcase
        end
        $fclose(file);

        $display("FIGURE inverse_t0 %0d lanes %0d", T0, LANES);
        $display("FIGURE inverse_records %0d builds, %0d streams, %0d resets, %0d offered values checked, %0d cycles",
                 builds, streams, resets, checked, cycle);
        $display("FIGURE inverse_first_value_cycles %0d (xin %0d, limit %0d)", worst_first, worst_first_xin,
                 FIRST_VALUE_LIMIT);
        $display("FIGURE inverse_rate_millivalues %0d a cycle (worst of %0d full-rate parts of at least %0d, xin %0d)",
                 worst_rate, rate_parts, RATE_LENGTH, worst_rate_xin);
        $display("FIGURE inverse_build_cycles %0d (largest tables, xin %0d %0d %0d), worst %0d (xin %0d %0d %0d), limit %0d",
                 largest_build, largest_lengths[0], largest_lengths[1], largest_lengths[2], worst_build,
                 worst_lengths[0], worst_lengths[1], worst_lengths[2], BUILD_LIMIT);
        $write("FIGURE inverse_close_starts");
        for (int d = 1; d <= CLOSE_DISTANCE; d++) $write(" %0d", close_pairs[d]);
        $display(" (complete parts started 1 to %0d cycles after the start before)", CLOSE_DISTANCE);
        $write("FIGURE inverse_failed_streams %0d, by distance", failed_streams);
        for (int d = 1; d <= CLOSE_DISTANCE; d++) $write(" %0d", close_failed[d]);
        $display("");
        $display("FIGURE inverse_ready_starts %0d %0d %0d (starts in the first, second and third cycle of tables_ready)",
                 ready_starts[0], ready_starts[1], ready_starts[2]);
        $display("FIGURE inverse_held_streams %0d (complete parts with advance held at 0 after start)",
                 held_streams);
        if (rate_parts == 0) fail("no full-rate part long enough to measure the rate");
        for (int d = 1; d <= CLOSE_DISTANCE; d++) begin
            if (close_pairs[d] == 0) fail($sformatf("no complete part started %0d cycles after another", d));
        end
        for (int age = 0; age < 3; age++) begin
            if (ready_starts[age] == 0) fail($sformatf("no start in cycle %0d of tables_ready", age + 1));
        end
        if (held_streams == 0) fail("no complete part with advance held at 0");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        repeat (5000000) @(posedge core_clk);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
