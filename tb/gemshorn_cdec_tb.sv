// ============================================================================
// gemshorn_cdec_tb.sv : self-checking top-level testbench of the chip
// ============================================================================

`timescale 1ns / 1ps

module gemshorn_cdec_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int CASE_WORDS       = 1 << 17;
    localparam int MAX_RECORDS      = 32;
    localparam int MAX_SHOWN_ERRORS = 40;
    localparam int NO_FRAME         = 255;

    // Case file records and frame operations (written by tests/gen_cases.py)
    localparam logic [7:0] RECORD_END    = 8'h00;
    localparam logic [7:0] RECORD_CONFIG = 8'h01;
    localparam logic [7:0] RECORD_FRAME  = 8'h02;
    localparam logic [7:0] RECORD_DECODE = 8'h03;

    localparam logic [7:0] OP_CELL       = 8'h00;
    localparam logic [7:0] OP_STRAY      = 8'h01;
    localparam logic [7:0] OP_LONE       = 8'h02;
    localparam logic [7:0] OP_IDLE       = 8'h03;

    // Beat markers
    localparam logic [1:0] MARKER_SECOND = 2'b00;
    localparam logic [1:0] MARKER_MSC    = 2'b01;
    localparam logic [1:0] MARKER_START  = 2'b11;

    // Register map
    localparam logic [7:0] REG_ID             = 8'h00;
    localparam logic [7:0] REG_CONTROL        = 8'h01;
    localparam logic [7:0] REG_STATUS         = 8'h02;
    localparam logic [7:0] REG_FRAMES_DECODED = 8'h03;
    localparam logic [7:0] REG_FRAMES_SKIPPED = 8'h04;
    localparam logic [7:0] REG_CELLS_DROPPED  = 8'h05;
    localparam logic [7:0] REG_SDC_DECODED    = 8'h06;
    localparam logic [7:0] REG_SDC_SKIPPED    = 8'h07;
    localparam logic [7:0] REG_CYCLES_L0      = 8'h08;
    localparam logic [7:0] REG_MODE           = 8'h10;
    localparam logic [7:0] REG_MSC_CELLS      = 8'h11;
    localparam logic [7:0] REG_MSC_CELLS_A    = 8'h12;
    localparam logic [7:0] REG_SDC_CELLS      = 8'h13;
    localparam logic [7:0] LEVEL_MSC_0        = 8'h20;
    localparam logic [7:0] LEVEL_SDC_0        = 8'h50;

    localparam logic [15:0] CHIP_ID           = 16'hCDEC;
    localparam logic [15:0] CONTROL_CORE      = 16'h0001;
    localparam logic [15:0] CONTROL_IF        = 16'h0002;
    localparam logic [15:0] CONTROL_APPLY     = 16'h0010;

    // Goals of the sustained workload
    localparam int MILLICYCLES_GOAL = 2222;
    localparam int LATENCY_GOAL     = 16000;
    localparam int FRAME_SPACING    = 16200;
    localparam int WORKLOAD_FRAMES  = 3;

    // A restart meant to land in a table build comes at most this many core
    // cycles after the frame start that takes the configuration. The build
    // of the longest orbits takes about 2,000.
    localparam int BUILD_HIT_LIMIT  = 600;

    // Window after a reset ends in which the chip may still be in reset inside
    localparam int RELEASE_WINDOW   = 16;

    // ========================================================================
    // Chip pins
    // ========================================================================

    logic       core_clk  = 1'b0;
    logic       if_clk    = 1'b0;
    logic       ring_clk  = 1'b0;
    logic       rst_n     = 1'b1;
    logic [7:0] if_data   = 8'h00;
    logic       if_valid  = 1'b0;
    logic [1:0] if_marker = 2'b00;
    logic       ring_sel  = 1'b0;
    logic       ring_in   = 1'b0;
    logic       test_mode = 1'b1;
    logic       scan_en   = 1'b0;
    logic       mbist_en  = 1'b0;
    wire  [7:0] out_data;
    wire        out_valid;
    wire  [1:0] out_tag;
    wire        ring_out;
    wire        mbist_done;
    wire        mbist_fail;

    gemshorn_cdec dut (
        .if_data    (if_data),
        .if_valid   (if_valid),
        .if_marker  (if_marker),
        .out_data   (out_data),
        .out_valid  (out_valid),
        .out_tag    (out_tag),
        .core_clk   (core_clk),
        .if_clk     (if_clk),
        .rst_n      (rst_n),
        .ring_clk   (ring_clk),
        .ring_sel   (ring_sel),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .mbist_en   (mbist_en),
        .mbist_done (mbist_done),
        .mbist_fail (mbist_fail)
    );

    // ========================================================================
    // Run settings
    // ========================================================================

    string   test_name     = "";
    real     core_period   = 10.0;
    real     if_period     = 20.0;
    real     ring_period   = 40.0;
    real     core_phase    = 0.0;
    real     if_phase      = 0.0;
    real     ring_phase    = 0.0;
    real     watchdog_us   = 1000.0;
    bit      setup_done    = 1'b0;
    int      error_count   = 0;

    function automatic void fail(input string message);
        error_count++;
        if (error_count <= MAX_SHOWN_ERRORS)
            $display("[%12.3f ns] ERROR %s", $realtime, message);
        if (error_count == MAX_SHOWN_ERRORS + 1)
            $display("[%12.3f ns] ERROR further errors are counted only", $realtime);
    endfunction

    function automatic void note(input string message);
        $display("[%12.3f ns] %s", $realtime, message);
    endfunction

    // Each run has its own clock periods and phases. Periods off the nominal
    // stay within 0.2% of it, so that the phases of the three clocks drift
    // against each other through the run.
    task automatic choose_clocks();
        case (test_name)
            "workload":     begin if_period = 20.000; ring_period = 40.000; if_phase = 3.1;  ring_phase = 7.3;  watchdog_us = 2000.0; end
            "lowrate":      begin if_period = 20.013; ring_period = 39.971; if_phase = 6.7;  ring_phase = 13.9; watchdog_us = 1500.0; end
            "uep":          begin if_period = 19.987; ring_period = 40.029; if_phase = 1.3;  ring_phase = 29.1; watchdog_us = 1200.0; end
            "reset_chip":   begin if_period = 20.031; ring_period = 40.043; if_phase = 11.9; ring_phase = 2.2;  watchdog_us = 750.0;  end
            "reset_core":   begin if_period = 19.969; ring_period = 39.957; if_phase = 4.4;  ring_phase = 17.5; watchdog_us = 900.0;  end
            "reset_if":     begin if_period = 20.023; ring_period = 40.011; if_phase = 8.8;  ring_phase = 35.6; watchdog_us = 550.0;  end
            "apply":        begin if_period = 19.991; ring_period = 40.037; if_phase = 15.2; ring_phase = 21.4; watchdog_us = 1200.0; end
            "mbist":        begin if_period = 20.007; ring_period = 39.989; if_phase = 2.9;  ring_phase = 9.7;  watchdog_us = 1100.0; end
            "ring":         begin if_period = 20.019; ring_period = 40.053; if_phase = 17.1; ring_phase = 0.9;  watchdog_us = 1300.0; end
            "framing":      begin if_period = 19.977; ring_period = 40.021; if_phase = 9.4;  ring_phase = 25.8; watchdog_us = 450.0;  end
            "test_mode":    begin if_period = 20.017; ring_period = 39.983; if_phase = 5.5;  ring_phase = 11.1; watchdog_us = 1300.0; end
            "reset_decode": begin if_period = 19.993; ring_period = 40.047; if_phase = 13.3; ring_phase = 3.7;  watchdog_us = 1600.0; end
            "empty_level":  begin if_period = 20.011; ring_period = 39.993; if_phase = 7.9;  ring_phase = 31.7; watchdog_us = 700.0;  end
            "frame_queue":  begin if_period = 19.983; ring_period = 40.017; if_phase = 12.6; ring_phase = 5.1;  watchdog_us = 900.0;  end
            "busy_region":  begin if_period = 20.027; ring_period = 39.963; if_phase = 10.4; ring_phase = 19.2; watchdog_us = 900.0;  end
            default:        fail($sformatf("unknown test '%s'", test_name));
        endcase
        core_phase = 0.37 * core_period;
    endtask

    // ========================================================================
    // Clocks
    // ========================================================================

    realtime if_last_posedge   = 0.0;
    realtime ring_last_posedge = 0.0;

    // A falling edge before the first clock edge resets every flop, so that
    // nothing is judged on the random start state of a gate-level run. The
    // edge is made with test_mode high, which bypasses the reset
    // synchronisers. A synchroniser or domain reset flop that starts at 0
    // would otherwise pass no edge on, and its domain would keep its random
    // state until the first clock edge, where the assertions already judge it.
    initial begin : power_on_reset
        #0.1;
        rst_n = 1'b0;
        #0.1;
        test_mode = 1'b0;
    end

    initial begin : core_clock_generator
        wait (setup_done);
        #(core_phase);
        forever begin
            #(core_period / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin : if_clock_generator
        wait (setup_done);
        #(if_phase);
        forever begin
            #(if_period / 2.0);
            if_clk = ~if_clk;
        end
    end

    initial begin : ring_clock_generator
        wait (setup_done);
        #(ring_phase);
        forever begin
            #(ring_period / 2.0);
            ring_clk = ~ring_clk;
        end
    end

    always @(posedge if_clk) if_last_posedge = $realtime;

    always @(posedge ring_clk) ring_last_posedge = $realtime;

    task automatic wait_core_cycles(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_if_cycles(input int cycles);
        repeat (cycles) @(posedge if_clk);
    endtask

    task automatic wait_ring_cycles(input int cycles);
        repeat (cycles) @(posedge ring_clk);
    endtask

    // ========================================================================
    // Case file
    // ========================================================================

    logic [31:0] case_words [CASE_WORDS];
    int          config_count = 0;
    int          frame_count  = 0;
    int          decode_count = 0;
    int          config_at   [MAX_RECORDS];
    int          config_size [MAX_RECORDS];
    int          frame_at    [MAX_RECORDS];
    int          frame_size  [MAX_RECORDS];
    int          decode_at   [MAX_RECORDS];
    int          decode_size [MAX_RECORDS];

    // A missing or short file leaves the all-ones filler, which is no record,
    // so the run fails instead of passing on an empty case.
    task automatic load_case();
        string       path;
        int          at;
        int          size;
        logic [7:0]  kind;
        bit          done;

        for (int i = 0; i < CASE_WORDS; i++)
            case_words[i] = '1;
        config_count = 0;
        frame_count  = 0;
        decode_count = 0;
        for (int i = 0; i < MAX_RECORDS; i++) begin
            config_at[i]   = 0;
            config_size[i] = 0;
            frame_at[i]    = 0;
            frame_size[i]  = 0;
            decode_at[i]   = 0;
            decode_size[i] = 0;
        end

        path = {"tests/cases/", test_name, ".hex"};
        $readmemh(path, case_words);

        at   = 0;
        done = 1'b0;
        while (!done) begin
            kind = case_words[at][31:24];
            size = int'(case_words[at][23:0]);
            if (kind == RECORD_END) begin
                done = 1'b1;
            end else if (at + size + 1 >= CASE_WORDS) begin
                fail($sformatf("%s: record at word %0d runs past the end", path, at));
                done = 1'b1;
            end else if (kind == RECORD_CONFIG && config_count < MAX_RECORDS) begin
                config_at[config_count]   = at + 1;
                config_size[config_count] = size;
                config_count++;
            end else if (kind == RECORD_FRAME && frame_count < MAX_RECORDS) begin
                frame_at[frame_count]   = at + 1;
                frame_size[frame_count] = size;
                frame_count++;
            end else if (kind == RECORD_DECODE && decode_count < MAX_RECORDS && size > 1) begin
                decode_at[decode_count]   = at + 2;
                decode_size[decode_count] = size - 1;
                decode_count++;
            end else begin
                fail($sformatf("%s: no valid record at word %0d (%08h)", path, at, case_words[at]));
                done = 1'b1;
            end
            at += size + 1;
        end
        note($sformatf("case %s: %0d configurations, %0d frames, %0d decodes",
                       path, config_count, frame_count, decode_count));
    endtask

    function automatic int config_value(input int index, input logic [7:0] address);
        for (int k = 0; k < config_size[index]; k++)
            if (case_words[config_at[index] + k][23:16] == address)
                return int'(case_words[config_at[index] + k][15:0]);
        return -1;
    endfunction

    // Trellis steps of one level: part A, part B and the six tail steps
    function automatic int level_steps(input int index, input logic [7:0] base);
        int steps_a;
        int steps_b;
        steps_a = config_value(index, base);
        steps_b = config_value(index, base + 8'd1);
        if (steps_a < 0 || steps_b < 0)
            return 0;
        return steps_a + steps_b + 6;
    endfunction

    function automatic logic [9:0] decode_byte(input int index, input int position);
        return case_words[decode_at[index] + position][9:0];
    endfunction

    function automatic int frame_beats(input int index);
        int beats;
        logic [31:0] word;
        beats = 0;
        for (int k = 0; k < frame_size[index]; k++) begin
            word = case_words[frame_at[index] + k];
            case (word[31:24])
                OP_CELL: beats += 2;
                OP_IDLE: beats += int'(word[15:0]);
                default: beats += 1;
            endcase
        end
        return beats;
    endfunction

    function automatic int frame_cells(input int index);
        int cells;
        cells = 0;
        for (int k = 0; k < frame_size[index]; k++)
            if (case_words[frame_at[index] + k][31:24] == OP_CELL)
                cells++;
        return cells;
    endfunction

    // ========================================================================
    // Input driver
    // ========================================================================
    //
    // Queue entry: [31:30] kind (0 beat, 1 idle run), [29] last beat of the
    // frame's last cell, [28] first beat of a cell, [23:16] frame, [9:8]
    // marker, [7:0] data. An idle run holds its length in [23:0].

    logic [31:0] beat_queue [$];
    logic [31:0] pins_entry          = '0;
    bit          pins_valid          = 1'b0;
    bit          pins_fresh          = 1'b0;
    int          idle_run            = 0;
    int          idle_requests       = 0;
    bit          sparse_input        = 1'b0;
    bit          input_quiet         = 1'b0;
    logic [15:0] input_lfsr          = 16'hACE1;
    int          first_beats_sampled = 0;
    bit          start_watch_armed   = 1'b0;
    int          start_watch_count   = 0;
    realtime     release_check_time  = 0.0;
    bit          release_check_armed = 1'b0;
    bit          release_want_second = 1'b0;
    realtime     frame_last_time     [MAX_RECORDS];
    int          frame_cells_sampled [MAX_RECORDS];

    function automatic logic [31:0] beat_entry(input logic [1:0] marker, input logic [7:0] data,
                                               input bit first, input bit last, input int frame);
        return {2'b00, last, first, 4'h0, 8'(frame), 6'h00, marker, data};
    endfunction

    function automatic logic [31:0] idle_entry(input int cycles);
        return {2'b01, 6'h00, 24'(cycles)};
    endfunction

    function automatic logic [15:0] next_lfsr(input logic [15:0] value);
        return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    endfunction

    function automatic void account_sampled_beat(input logic [31:0] entry);
        int frame;
        frame = int'(entry[23:16]);
        if (release_check_armed && $realtime > release_check_time) begin
            release_check_armed = 1'b0;
            if (entry[28] == release_want_second)
                fail("reset release met the wrong beat of a cell (bench alignment)");
            else if (entry[28])
                note("first beat after the release is a first beat");
            else
                note("first beat after the release is a second beat");
        end
        if (entry[28]) begin
            if (entry[9:8] == MARKER_START && start_watch_armed) begin
                start_watch_armed = 1'b0;
                start_watch_count = first_beats_sampled;
            end
            first_beats_sampled++;
            if (frame < MAX_RECORDS)
                frame_cells_sampled[frame]++;
        end
        if (entry[29] && frame < MAX_RECORDS)
            frame_last_time[frame] = $realtime;
    endfunction

    initial begin : input_driver
        for (int i = 0; i < MAX_RECORDS; i++) begin
            frame_last_time[i]     = 0.0;
            frame_cells_sampled[i] = 0;
        end
        wait (setup_done);
        forever begin
            @(posedge if_clk);
            if (pins_valid)
                account_sampled_beat(pins_entry);
            pins_fresh = 1'b0;

            // Inputs change 10 ns after the edge, inside the 9 ns to 22 ns window
            #(if_period * 0.5);
            input_lfsr = next_lfsr(input_lfsr);
            pins_valid = 1'b0;
            if (idle_requests > 0) begin
                idle_requests--;
            end else if (idle_run > 0) begin
                idle_run--;
            end else if (input_quiet) begin
                pins_valid = 1'b0;
            end else if (sparse_input && input_lfsr[2:0] == 3'b000) begin
                pins_valid = 1'b0;
            end else if (beat_queue.size() > 0) begin
                pins_entry = beat_queue.pop_front();
                if (pins_entry[31:30] == 2'b01)
                    idle_run = int'(pins_entry[23:0]) - 1;
                else
                    pins_valid = 1'b1;
            end

            // Idle cycles carry junk that the chip must ignore, except while
            // the pins are held quiet as scan inputs
            if (pins_valid) begin
                if_valid  = 1'b1;
                if_marker = pins_entry[9:8];
                if_data   = pins_entry[7:0];
            end else if (input_quiet) begin
                if_valid  = 1'b0;
                if_marker = 2'b00;
                if_data   = 8'h00;
            end else begin
                if_valid  = 1'b0;
                if_marker = input_lfsr[4:3];
                if_data   = input_lfsr[15:8];
            end
            pins_fresh = 1'b1;
        end
    end

    task automatic do_push_frame(input int index);
        int          last_cell;
        logic [31:0] word;

        if (index >= frame_count) begin
            fail($sformatf("case has no frame %0d", index));
            return;
        end
        last_cell = -1;
        for (int k = 0; k < frame_size[index]; k++)
            if (case_words[frame_at[index] + k][31:24] == OP_CELL)
                last_cell = k;

        for (int k = 0; k < frame_size[index]; k++) begin
            word = case_words[frame_at[index] + k];
            case (word[31:24])
                OP_CELL: begin
                    beat_queue.push_back(beat_entry(word[17:16], word[15:8], 1'b1, 1'b0, index));
                    beat_queue.push_back(beat_entry(MARKER_SECOND, word[7:0], 1'b0, k == last_cell, index));
                end
                OP_STRAY: beat_queue.push_back(beat_entry(MARKER_SECOND, word[7:0], 1'b0, 1'b0, NO_FRAME));
                OP_LONE:  beat_queue.push_back(beat_entry(word[17:16], word[15:8], 1'b1, 1'b0, NO_FRAME));
                OP_IDLE:  beat_queue.push_back(idle_entry(int'(word[15:0])));
                default:  fail($sformatf("frame %0d: unknown operation %08h", index, word));
            endcase
        end
    endtask

    task automatic push_idle(input int cycles);
        if (cycles > 0)
            beat_queue.push_back(idle_entry(cycles));
    endtask

    // MSC cells outside any frame keep the port busy across a reset release
    task automatic do_push_filler(input int cells);
        logic [15:0] filler_cell;
        filler_cell = 16'h5A3C;
        for (int k = 0; k < cells; k++) begin
            filler_cell = next_lfsr(filler_cell);
            beat_queue.push_back(beat_entry(MARKER_MSC, filler_cell[15:8], 1'b1, 1'b0, NO_FRAME));
            beat_queue.push_back(beat_entry(MARKER_SECOND, filler_cell[7:0], 1'b0, 1'b0, NO_FRAME));
        end
    endtask

    task automatic do_wait_input_drained();
        while (beat_queue.size() > 0 || idle_run > 0)
            @(posedge if_clk);
        wait_if_cycles(2);
    endtask

    task automatic do_wait_frame_progress(input int index, input int cells);
        while (frame_cells_sampled[index] < cells)
            @(posedge if_clk);
    endtask

    // Line up the beat stream so that the first if_clk edge after the given
    // time samples the wanted beat of a cell. The stream must be dense there.
    function automatic void align_release(input realtime release_time, input bit want_second);
        realtime     next_edge;
        int          edges;
        int          slot;
        logic [31:0] entry;
        bit          valid;

        next_edge = if_last_posedge + if_period;
        if (release_time < next_edge)
            edges = 0;
        else
            edges = int'($floor((release_time - next_edge) / if_period)) + 1;

        slot = pins_fresh ? edges - 1 : edges;
        if (slot < 0) begin
            entry = pins_entry;
            valid = pins_valid;
        end else if (slot < beat_queue.size()) begin
            entry = beat_queue[slot];
            valid = entry[31:30] == 2'b00;
        end else begin
            valid = 1'b0;
        end
        if (!valid || sparse_input) begin
            fail("reset release cannot be aligned: the input stream is not dense there");
            return;
        end
        if (entry[28] == want_second)
            idle_requests++;
        release_check_time  = release_time;
        release_want_second = want_second;
        release_check_armed = 1'b1;
    endfunction

    // ========================================================================
    // Output monitor
    // ========================================================================

    int      expect_queue [$];
    int      monitor_position  = 0;
    bit      monitor_enabled   = 1'b0;
    bit      reset_quiet       = 1'b0;
    int      unexpected_bytes  = 0;
    bit      accept_unchecked  = 1'b0;
    int      unchecked_bytes   = 0;
    int      bytes_received    = 0;
    bit      decode_done       [MAX_RECORDS];
    realtime decode_done_time  [MAX_RECORDS];
    int      decode_mismatches [MAX_RECORDS];

    function automatic void check_output();
        int         index;
        logic [9:0] expected;

        if (!out_valid)
            return;
        bytes_received++;
        if (reset_quiet)
            fail($sformatf("out_valid high during a reset (byte %02h tag %0d)", out_data, out_tag));
        if (out_tag == 2'b00)
            fail($sformatf("byte %02h with tag 00", out_data));

        if (expect_queue.size() == 0 && accept_unchecked) begin
            unchecked_bytes++;
            return;
        end
        if (expect_queue.size() == 0) begin
            unexpected_bytes++;
            if (unexpected_bytes <= 8)
                fail($sformatf("unexpected byte %02h tag %0d", out_data, out_tag));
            else
                error_count++;
            return;
        end

        index    = expect_queue[0];
        expected = decode_byte(index, monitor_position);
        if ({out_tag, out_data} !== expected) begin
            decode_mismatches[index]++;
            if (decode_mismatches[index] <= 6)
                fail($sformatf("decode %0d byte %0d: got tag %0d %02h, expected tag %0d %02h",
                               index, monitor_position, out_tag, out_data, expected[9:8], expected[7:0]));
            else
                error_count++;
        end
        monitor_position++;
        if (monitor_position == decode_size[index]) begin
            decode_done[index]      = 1'b1;
            decode_done_time[index] = $realtime - 0.75 * if_period;
            void'(expect_queue.pop_front());
            monitor_position = 0;
            note($sformatf("decode %0d out: %0d bytes, %0d wrong", index, decode_size[index],
                           decode_mismatches[index]));
        end
    endfunction

    // Outputs change up to 12 ns after the edge, so sample at 15 ns
    initial begin : output_monitor
        for (int i = 0; i < MAX_RECORDS; i++) begin
            decode_done[i]       = 1'b0;
            decode_done_time[i]  = 0.0;
            decode_mismatches[i] = 0;
        end
        wait (setup_done);
        forever begin
            @(posedge if_clk);
            #(if_period * 0.75);
            if (monitor_enabled)
                check_output();
        end
    end

    task automatic expect_decode(input int index);
        if (index >= decode_count)
            fail($sformatf("case has no decode %0d", index));
        else
            expect_queue.push_back(index);
    endtask

    // A reset ends a decode early: what left before it must be its prefix
    function automatic void abandon_decode(input int index);
        for (int i = 0; i < expect_queue.size(); i++) begin
            if (expect_queue[i] == index) begin
                if (i == 0) begin
                    note($sformatf("decode %0d abandoned after %0d of %0d bytes", index,
                                   monitor_position, decode_size[index]));
                    monitor_position = 0;
                end else begin
                    note($sformatf("decode %0d abandoned before its first byte", index));
                end
                expect_queue.delete(i);
                return;
            end
        end
    endfunction

    task automatic do_wait_decode(input int index, input int timeout_cycles);
        int waited;
        waited = 0;
        while (!decode_done[index] && waited < timeout_cycles) begin
            @(posedge core_clk);
            waited++;
        end
        if (!decode_done[index])
            fail($sformatf("decode %0d not complete after %0d core cycles (%0d bytes in)", index,
                           timeout_cycles, (expect_queue.size() > 0 && expect_queue[0] == index) ?
                           monitor_position : 0));
    endtask

    task automatic do_wait_decodes_out(input int timeout_cycles);
        int waited;
        waited = 0;
        while (expect_queue.size() > 0 && waited < timeout_cycles) begin
            @(posedge core_clk);
            waited++;
        end
        if (expect_queue.size() > 0)
            fail($sformatf("%0d decodes still expected after %0d core cycles", expect_queue.size(),
                           timeout_cycles));
    endtask

    task automatic do_wait_streaming(input int index, input int bytes, input int timeout_cycles);
        int waited;
        waited = 0;
        while (!(expect_queue.size() > 0 && expect_queue[0] == index && monitor_position >= bytes)
               && waited < timeout_cycles) begin
            @(posedge core_clk);
            waited++;
        end
        if (waited == timeout_cycles)
            fail($sformatf("decode %0d not streaming after %0d core cycles", index, timeout_cycles));
    endtask

    // ========================================================================
    // Static pins
    // ========================================================================

    realtime rst_n_fall_time    = 0.0;
    realtime mbist_en_fall_time = 0.0;
    int      pin_faults         = 0;

    always @(negedge rst_n) rst_n_fall_time = $realtime;

    always @(negedge mbist_en) mbist_en_fall_time = $realtime;

    function automatic void pin_fault(input string message);
        pin_faults++;
        if (pin_faults <= 6)
            fail(message);
        else
            error_count++;
    endfunction

    initial begin : pin_checker
        wait (setup_done);
        forever begin
            @(posedge core_clk);
            #(core_period * 0.75);
            if (!rst_n && $realtime - rst_n_fall_time > 1.0) begin
                if (ring_out !== 1'b0)
                    pin_fault("ring_out high during rst_n");
                if (out_valid !== 1'b0)
                    pin_fault("out_valid high during rst_n");
                if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
                    pin_fault("mbist_done or mbist_fail high during rst_n");
            end
            if (monitor_enabled && !mbist_en && $realtime - mbist_en_fall_time > 20.0 * core_period)
                if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
                    pin_fault("mbist_done or mbist_fail high while mbist_en is low");
        end
    end

    // ========================================================================
    // Register ring
    // ========================================================================

    int          ring_frames        = 0;
    bit          ring_request       = 1'b0;
    logic [63:0] ring_request_bits  = '0;
    int          ring_request_size  = 0;
    int          ring_request_align = 0;
    logic [63:0] ring_response      = '0;

    // One process shifts every ring frame, and the tasks below hand it their
    // frames. Inputs are driven 18 ns into the cycle and ring_out is sampled
    // 20 ns before the next edge. A frame starts in the current cycle when
    // that point is still ahead, so a frame can follow the execute edge
    // directly.
    initial begin : ring_agent
        realtime phase;
        wait (setup_done);
        forever begin
            wait (ring_request);
            ring_response = '0;
            phase = $realtime - ring_last_posedge;
            if (phase > ring_period * 0.45) begin
                @(posedge ring_clk);
                phase = 0.0;
            end
            #(ring_period * 0.45 - phase);
            if (ring_request_align != 0)
                align_release(ring_last_posedge + (ring_request_size + 1) * ring_period, ring_request_align == 2);

            for (int i = 0; i < ring_request_size; i++) begin
                ring_sel = 1'b1;
                ring_in  = ring_request_bits[ring_request_size - 1 - i];
                #(ring_period * 0.05);
                ring_response[ring_request_size - 1 - i] = ring_out;
                @(posedge ring_clk);
                #(ring_period * 0.45);
            end
            ring_sel = 1'b0;
            ring_in  = 1'b0;
            @(posedge ring_clk);
            ring_frames++;
            ring_request = 1'b0;
        end
    end

    task automatic ring_shift(input logic [63:0] bits_in, input int length, output logic [63:0] bits_out,
                              input int align = 0);
        ring_request_bits  = bits_in;
        ring_request_size  = length;
        ring_request_align = align;
        ring_request       = 1'b1;
        wait (!ring_request);
        bits_out = ring_response;
    endtask

    task automatic do_ring_frame(input logic [31:0] command, output logic [31:0] previous, input int align = 0);
        logic [63:0] bits_out;
        ring_shift({32'h0, command}, 32, bits_out, align);
        previous = bits_out[31:0];
    endtask

    task automatic do_ring_write(input logic [7:0] address, input logic [15:0] data, input int align = 0);
        logic [31:0] previous;
        do_ring_frame({1'b1, 7'h00, address, data}, previous, align);
    endtask

    task automatic do_ring_read(input logic [7:0] address, output logic [15:0] data);
        logic [31:0] previous;
        do_ring_frame({1'b0, 7'h00, address, 16'h0000}, previous);
        do_ring_frame(32'h0000_0000, previous);
        if (previous[31:16] !== {8'h00, address})
            fail($sformatf("ring read of %02h returned command field %04h", address, previous[31:16]));
        data = previous[15:0];
    endtask

    task automatic do_expect_register(input logic [7:0] address, input logic [15:0] expected,
                                   input logic [15:0] mask = 16'hFFFF);
        logic [15:0] value;
        do_ring_read(address, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("register %02h reads %04h, expected %04h (mask %04h)", address, value,
                           expected, mask));
    endtask

    // Core counters reach the ring within 16 ring cycles
    task automatic do_check_counters(input int decoded, input int skipped, input int dropped_low,
                                  input int dropped_high, input int sdc_decoded, input int sdc_skipped);
        logic [15:0] value;
        wait_ring_cycles(20);
        if (decoded >= 0)
            do_expect_register(REG_FRAMES_DECODED, 16'(decoded));
        if (skipped >= 0)
            do_expect_register(REG_FRAMES_SKIPPED, 16'(skipped));
        if (dropped_low >= 0) begin
            do_ring_read(REG_CELLS_DROPPED, value);
            if (int'(value) < dropped_low || int'(value) > dropped_high)
                fail($sformatf("CELLS_DROPPED reads %0d, expected %0d to %0d", value, dropped_low,
                               dropped_high));
            else
                note($sformatf("CELLS_DROPPED %0d (allowed %0d to %0d)", value, dropped_low, dropped_high));
        end
        if (sdc_decoded >= 0)
            do_expect_register(REG_SDC_DECODED, 16'(sdc_decoded));
        if (sdc_skipped >= 0)
            do_expect_register(REG_SDC_SKIPPED, 16'(sdc_skipped));
    endtask

    // ========================================================================
    // Configuration and resets
    // ========================================================================

    task automatic do_load_config(input int index);
        logic [31:0] word;
        if (index >= config_count) begin
            fail($sformatf("case has no configuration %0d", index));
            return;
        end
        for (int k = 0; k < config_size[index]; k++) begin
            word = case_words[config_at[index] + k];
            do_ring_write(word[23:16], word[15:0]);
        end
    endtask

    task automatic do_wait_apply_taken();
        logic [15:0] status;
        for (int tries = 0; tries < 100; tries++) begin
            do_ring_read(REG_STATUS, status);
            if (!status[0])
                return;
        end
        fail("STATUS.APPLY_PENDING still set after 100 reads");
    endtask

    task automatic do_apply_config(input bit wait_taken);
        do_ring_write(REG_CONTROL, CONTROL_APPLY);
        if (wait_taken)
            do_wait_apply_taken();
    endtask

    task automatic do_wait_status(input int bit_index, input bit level, input int tries);
        logic [15:0] status;
        for (int k = 0; k < tries; k++) begin
            do_ring_read(REG_STATUS, status);
            if (status[bit_index] == level)
                return;
        end
        fail($sformatf("STATUS bit %0d did not read %0d", bit_index, level));
    endtask

    task automatic do_wait_register(input logic [7:0] address, input logic [15:0] expected, input int tries);
        logic [15:0] value;
        for (int k = 0; k < tries; k++) begin
            do_ring_read(address, value);
            if (value == expected)
                return;
        end
        fail($sformatf("register %02h reads %04h after %0d reads, expected %04h", address, value, tries,
                       expected));
    endtask

    // Power-on reset, released mid-way through a ring cycle so that the first
    // ring edge after the release already shifts a frame (a read of ID)
    task automatic do_start_chip();
        logic [31:0] previous;
        rst_n = 1'b0;
        wait_ring_cycles(6);
        monitor_enabled = 1'b1;
        @(posedge ring_clk);
        #(ring_period * 0.3);
        rst_n = 1'b1;
        do_ring_frame(32'h0000_0000, previous);
        do_ring_frame(32'h0000_0000, previous);
        if (previous !== {16'h0000, CHIP_ID})
            fail($sformatf("first ring frame after reset returned %08h", previous));
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
            fail("mbist_done or mbist_fail high after reset");
    endtask

    // Cells dropped after a release: every whole cell from the first one the
    // chip takes up to the next frame start, plus one if that first beat is a
    // second beat. The first beat that counts lies in the release window.
    int release_first_count  = 0;
    int release_window_count = 0;
    int dropped_low_total    = 0;
    int dropped_high_total   = 0;

    task automatic do_mark_release();
        release_first_count = first_beats_sampled;
        start_watch_armed   = 1'b1;
        wait_if_cycles(RELEASE_WINDOW);
        release_window_count = first_beats_sampled;
    endtask

    task automatic do_close_release_window();
        int low;
        int high;
        while (start_watch_armed)
            @(posedge if_clk);
        low  = start_watch_count - release_window_count;
        high = start_watch_count - release_first_count + 1;
        if (low < 0)
            low = 0;
        dropped_low_total  += low;
        dropped_high_total += high;
    endtask

    task automatic do_soft_reset(input logic [15:0] control);
        do_ring_write(REG_CONTROL, control);
        wait_if_cycles(RELEASE_WINDOW);
        reset_quiet = 1'b1;
    endtask

    // Release lands on a chosen beat at the pins (want_second). The input is
    // topped up with filler so that it streams through the release and the
    // first cycle after it carries a beat.
    task automatic do_soft_release(input bit want_second);
        if (beat_queue.size() < 256)
            do_push_filler(128);
        reset_quiet = 1'b0;
        do_ring_write(REG_CONTROL, 16'h0000, want_second ? 2 : 1);
        do_mark_release();
    endtask

    task automatic do_chip_reset(input int low_cycles);
        rst_n = 1'b0;
        #1.0;
        reset_quiet = 1'b1;
        wait_if_cycles(low_cycles);
    endtask

    task automatic do_chip_release(input bit want_second);
        int tries;
        if (beat_queue.size() < 256)
            do_push_filler(128);
        tries = 0;
        @(posedge if_clk);
        #(if_period * 0.6);
        while (!(pins_valid && pins_entry[28] != want_second) && tries < 64) begin
            @(posedge if_clk);
            #(if_period * 0.6);
            tries++;
        end
        if (tries == 64)
            fail("rst_n release cannot be aligned: no input beat");
        reset_quiet = 1'b0;
        rst_n       = 1'b1;
        if (want_second)
            note("rst_n released before a second beat");
        else
            note("rst_n released before a first beat");
        do_mark_release();
    endtask

    // Hold off a reset until the decode is streaming out, or the frame that is
    // coming in has passed the given cell
    task automatic do_wait_mid_traffic(input int decode, input int frame, input int cells);
        while (!(expect_queue.size() > 0 && expect_queue[0] == decode && monitor_position > 0)
               && frame_cells_sampled[frame] < cells)
            @(posedge if_clk);
        if (frame_cells_sampled[frame] == 0 || frame_cells_sampled[frame] >= frame_cells(frame))
            fail($sformatf("reset not mid-frame: frame %0d at %0d cells", frame, frame_cells_sampled[frame]));
        note($sformatf("reset with frame %0d at cell %0d and decode %0d at byte %0d", frame,
                       frame_cells_sampled[frame], decode,
                       (expect_queue.size() > 0 && expect_queue[0] == decode) ? monitor_position : 0));
    endtask

    // ========================================================================
    // Step rate
    // ========================================================================

    int worst_millicycles    = 0;
    int reported_millicycles = 0;

    // Busy cycles per trellis step of each decoder in its last decode. Two
    // cycles a step is the floor, so a lower count means a dead register.
    // A rate outside the requirement (asserted low) is only reported.
    task automatic do_check_step_rate(input int config_index, input logic [7:0] first_level, input int levels,
                                      input bit asserted);
        logic [15:0] cycles;
        int          steps;
        int          millicycles;
        reported_millicycles = 0;
        for (int level = 0; level < levels; level++) begin
            steps = level_steps(config_index, first_level + 8'(16 * level));
            do_ring_read(REG_CYCLES_L0 + 8'(level), cycles);
            if (steps == 0) begin
                fail($sformatf("configuration %0d has no steps for level %0d", config_index, level));
                continue;
            end
            millicycles = (int'(cycles) * 1000 + steps - 1) / steps;
            note($sformatf("decoder %0d: %0d busy cycles for %0d steps, %0d millicycles a step", level,
                           cycles, steps, millicycles));
            if (int'(cycles) < 2 * steps - 2)
                fail($sformatf("CYCLES_L%0d reads %0d, below two cycles a step", level, cycles));
            if (millicycles > reported_millicycles)
                reported_millicycles = millicycles;
            if (!asserted)
                continue;
            if (millicycles > MILLICYCLES_GOAL)
                fail($sformatf("decoder %0d takes %0d millicycles a step, above %0d", level, millicycles,
                               MILLICYCLES_GOAL));
            if (millicycles > worst_millicycles)
                worst_millicycles = millicycles;
        end
    endtask

    // ========================================================================
    // Test pins
    // ========================================================================

    // scan_en selects the decoders' own chains onto out_data[2:0], and the
    // scan inputs on if_data[2:0] are held at 0. The RTL ties scan_out low,
    // but a scan-inserted netlist shows its chain, so the pins are checked
    // only after every chain has been flushed with zeros. One decoder has
    // about 2,500 flops.
    //
    // A byte at the port while scan_en is high must not reach out_data[2:0].
    // The RTL keeps decoding in scan mode, so the run raises scan_en early in
    // a long decode and bytes reach the port all through the check. In a
    // scan-stitched netlist the port's flops shift with their chain and no
    // byte comes, there or after the window. Bytes after the window without
    // bytes in it mean the check saw nothing it could judge, which fails.
    localparam int SCAN_FLUSH_CYCLES = 4096;
    localparam int SCAN_CHECK_CYCLES = 400;
    localparam int SCAN_AFTER_CYCLES = 200;

    task automatic do_check_scan_outputs();
        int faults;
        int valid_cycles;
        int valid_after;
        faults       = 0;
        valid_cycles = 0;
        valid_after  = 0;
        input_quiet  = 1'b1;
        test_mode    = 1'b1;
        scan_en      = 1'b1;
        wait_core_cycles(SCAN_FLUSH_CYCLES);
        repeat (SCAN_CHECK_CYCLES) begin
            @(posedge if_clk);
            #(if_period * 0.75);
            if (out_valid === 1'b1)
                valid_cycles++;
            if (out_data[2:0] !== 3'b000) begin
                faults++;
                if (faults <= 4)
                    fail($sformatf("out_data[2:0] reads %03b with scan_en high (out_valid %0b)", out_data[2:0],
                                   out_valid));
                else
                    error_count++;
            end
        end
        scan_en   = 1'b0;
        test_mode = 1'b0;
        repeat (SCAN_AFTER_CYCLES) begin
            @(posedge if_clk);
            #(if_period * 0.75);
            if (out_valid === 1'b1)
                valid_after++;
        end
        note($sformatf("%0d if_clk cycles checked after %0d core cycles of flush, %0d with a byte at the port, %0d faults",
                       SCAN_CHECK_CYCLES, SCAN_FLUSH_CYCLES, valid_cycles, faults));
        note($sformatf("%0d bytes in the %0d if_clk cycles after scan_en fell", valid_after, SCAN_AFTER_CYCLES));
        if (valid_cycles == 0 && valid_after > 0)
            fail("the decode streamed after the scan window but not in it, so no leak could be seen");
        input_quiet = 1'b0;
    endtask

    // Eight ones shifted into the ring from the first ring_clk edge after
    // rst_n rises, then zeros. Returns how many of the ones come back out.
    task automatic do_ring_release(input bit bypass, output int ones);
        logic [63:0] bits_out;
        test_mode = bypass;
        rst_n     = 1'b0;
        wait_ring_cycles(4);
        @(posedge ring_clk);
        #(ring_period * 0.3);
        rst_n = 1'b1;
        ring_shift(64'h0000_FF00_0000_0000, 48, bits_out);
        ones = $countones(bits_out[47:0]);
        rst_n = 1'b0;
        #1.0;
        test_mode = 1'b0;
    endtask

    // Core cycles from rst_n rising, with mbist_en already high, to
    // mbist_done. The BIST serves as a timer of the core domain's reset.
    task automatic do_bist_release(input bit bypass, output int cycles);
        test_mode = bypass;
        rst_n     = 1'b0;
        wait_core_cycles(8);
        #(core_period * 0.5);
        rst_n  = 1'b1;
        cycles = 0;
        while (mbist_done !== 1'b1 && cycles < 40000) begin
            @(posedge core_clk);
            #(core_period * 0.25);
            cycles++;
        end
        if (mbist_done !== 1'b1)
            fail($sformatf("mbist_done did not rise within %0d core cycles of rst_n (test_mode %0b)", cycles,
                           bypass));
        else if (mbist_fail !== 1'b0)
            fail($sformatf("mbist_fail high after a BIST run from rst_n (test_mode %0b)", bypass));
        rst_n = 1'b0;
        #1.0;
        test_mode = 1'b0;
    endtask

    // rst_n rises 1 ns after an if_clk edge. The core raises the input FIFO's
    // write release within three core_clk edges, before the interface domain's
    // reset synchroniser lets go, so the port's first beat is paced by if_clk
    // alone: two edges of that synchroniser, two of the write release, then
    // the pad register. Of a stream of cells from the next edge on, the port
    // sees the third cell onwards and drops each whole, with no frame start.
    localparam int RELEASE_CELLS = 8;
    localparam int RELEASE_LOST  = 2;

    task automatic do_input_release();
        do_wait_input_drained();
        @(posedge if_clk);
        do_push_filler(RELEASE_CELLS);
        #1.0;
        rst_n = 1'b1;
        note($sformatf("rst_n released 1 ns after an if_clk edge, %0d cells from the next edge", RELEASE_CELLS));
    endtask

    // ========================================================================
    // Operations
    // ========================================================================
    //
    // Every task is inlined at each of its calls, so the runs hand their steps
    // to one executor process and the code of each step is built once.

    localparam int DO_PUSH_FRAME       = 1;
    localparam int DO_PUSH_FILLER      = 2;
    localparam int DO_WAIT_DRAINED     = 3;
    localparam int DO_WAIT_PROGRESS    = 4;
    localparam int DO_WAIT_DECODE      = 5;
    localparam int DO_WAIT_DECODES_OUT = 6;
    localparam int DO_RING_FRAME       = 7;
    localparam int DO_RING_WRITE       = 8;
    localparam int DO_RING_READ        = 9;
    localparam int DO_EXPECT_REGISTER  = 10;
    localparam int DO_CHECK_COUNTERS   = 11;
    localparam int DO_LOAD_CONFIG      = 12;
    localparam int DO_WAIT_APPLY_TAKEN = 13;
    localparam int DO_APPLY_CONFIG     = 14;
    localparam int DO_WAIT_STATUS      = 15;
    localparam int DO_START_CHIP       = 16;
    localparam int DO_MARK_RELEASE     = 17;
    localparam int DO_CLOSE_RELEASE    = 18;
    localparam int DO_SOFT_RESET       = 19;
    localparam int DO_SOFT_RELEASE     = 20;
    localparam int DO_CHIP_RESET       = 21;
    localparam int DO_CHIP_RELEASE     = 22;
    localparam int DO_WAIT_MID_TRAFFIC = 23;
    localparam int DO_CHECK_STEP_RATE  = 24;
    localparam int DO_WAIT_STREAMING   = 25;
    localparam int DO_WAIT_REGISTER    = 26;
    localparam int DO_CHECK_SCAN       = 27;
    localparam int DO_RING_RELEASE     = 28;
    localparam int DO_BIST_RELEASE     = 29;
    localparam int DO_INPUT_RELEASE    = 30;

    bit          operation_busy   = 1'b0;
    int          operation_code   = 0;
    int          operation_a      = 0;
    int          operation_b      = 0;
    int          operation_c      = 0;
    int          operation_d      = 0;
    int          operation_e      = 0;
    int          operation_f      = 0;
    logic [31:0] operation_result = '0;

    task automatic run_operation(input int code, input int a = 0, input int b = 0, input int c = 0,
                                 input int d = 0, input int e = 0, input int f = 0);
        operation_code = code;
        operation_a    = a;
        operation_b    = b;
        operation_c    = c;
        operation_d    = d;
        operation_e    = e;
        operation_f    = f;
        operation_busy = 1'b1;
        wait (!operation_busy);
    endtask

    initial begin : executor
        logic [31:0] word;
        logic [15:0] value;
        int          count;
        wait (setup_done);
        forever begin
            wait (operation_busy);
            case (operation_code)
                DO_PUSH_FRAME:       do_push_frame(operation_a);
                DO_PUSH_FILLER:      do_push_filler(operation_a);
                DO_WAIT_DRAINED:     do_wait_input_drained();
                DO_WAIT_PROGRESS:    do_wait_frame_progress(operation_a, operation_b);
                DO_WAIT_DECODE:      do_wait_decode(operation_a, operation_b);
                DO_WAIT_DECODES_OUT: do_wait_decodes_out(operation_a);
                DO_RING_FRAME: begin
                    do_ring_frame(32'(operation_a), word, operation_b);
                    operation_result = word;
                end
                DO_RING_WRITE:       do_ring_write(8'(operation_a), 16'(operation_b), operation_c);
                DO_RING_READ: begin
                    do_ring_read(8'(operation_a), value);
                    operation_result = {16'h0000, value};
                end
                DO_EXPECT_REGISTER:  do_expect_register(8'(operation_a), 16'(operation_b), 16'(operation_c));
                DO_CHECK_COUNTERS:   do_check_counters(operation_a, operation_b, operation_c, operation_d,
                                                       operation_e, operation_f);
                DO_LOAD_CONFIG:      do_load_config(operation_a);
                DO_WAIT_APPLY_TAKEN: do_wait_apply_taken();
                DO_APPLY_CONFIG:     do_apply_config(operation_a != 0);
                DO_WAIT_STATUS:      do_wait_status(operation_a, operation_b != 0, operation_c);
                DO_START_CHIP:       do_start_chip();
                DO_MARK_RELEASE:     do_mark_release();
                DO_CLOSE_RELEASE:    do_close_release_window();
                DO_SOFT_RESET:       do_soft_reset(16'(operation_a));
                DO_SOFT_RELEASE:     do_soft_release(operation_a != 0);
                DO_CHIP_RESET:       do_chip_reset(operation_a);
                DO_CHIP_RELEASE:     do_chip_release(operation_a != 0);
                DO_WAIT_MID_TRAFFIC: do_wait_mid_traffic(operation_a, operation_b, operation_c);
                DO_CHECK_STEP_RATE:  do_check_step_rate(operation_a, 8'(operation_b), operation_c, operation_d != 0);
                DO_WAIT_STREAMING:   do_wait_streaming(operation_a, operation_b, operation_c);
                DO_WAIT_REGISTER:    do_wait_register(8'(operation_a), 16'(operation_b), operation_c);
                DO_CHECK_SCAN:       do_check_scan_outputs();
                DO_RING_RELEASE: begin
                    do_ring_release(operation_a != 0, count);
                    operation_result = 32'(count);
                end
                DO_BIST_RELEASE: begin
                    do_bist_release(operation_a != 0, count);
                    operation_result = 32'(count);
                end
                DO_INPUT_RELEASE:    do_input_release();
                default:             fail($sformatf("no operation %0d", operation_code));
            endcase
            operation_busy = 1'b0;
        end
    end

    task automatic push_frame(input int index);
        run_operation(DO_PUSH_FRAME, index);
    endtask

    task automatic push_filler(input int cells);
        run_operation(DO_PUSH_FILLER, cells);
    endtask

    task automatic wait_input_drained();
        run_operation(DO_WAIT_DRAINED);
    endtask

    task automatic wait_frame_progress(input int index, input int cells);
        run_operation(DO_WAIT_PROGRESS, index, cells);
    endtask

    task automatic wait_decode(input int index, input int timeout_cycles);
        run_operation(DO_WAIT_DECODE, index, timeout_cycles);
    endtask

    task automatic wait_decodes_out(input int timeout_cycles);
        run_operation(DO_WAIT_DECODES_OUT, timeout_cycles);
    endtask

    task automatic ring_frame(input logic [31:0] command, output logic [31:0] previous);
        run_operation(DO_RING_FRAME, int'(command));
        previous = operation_result;
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
        run_operation(DO_RING_WRITE, int'(address), int'(data));
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
        run_operation(DO_RING_READ, int'(address));
        data = operation_result[15:0];
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [15:0] expected,
                                   input logic [15:0] mask = 16'hFFFF);
        run_operation(DO_EXPECT_REGISTER, int'(address), int'(expected), int'(mask));
    endtask

    task automatic check_counters(input int decoded, input int skipped, input int dropped_low,
                                  input int dropped_high, input int sdc_decoded, input int sdc_skipped);
        run_operation(DO_CHECK_COUNTERS, decoded, skipped, dropped_low, dropped_high, sdc_decoded, sdc_skipped);
    endtask

    task automatic load_config(input int index);
        run_operation(DO_LOAD_CONFIG, index);
    endtask

    task automatic wait_apply_taken();
        run_operation(DO_WAIT_APPLY_TAKEN);
    endtask

    task automatic apply_config(input bit wait_taken);
        run_operation(DO_APPLY_CONFIG, int'(wait_taken));
    endtask

    task automatic wait_status(input int bit_index, input bit level, input int tries);
        run_operation(DO_WAIT_STATUS, bit_index, int'(level), tries);
    endtask

    task automatic start_chip();
        run_operation(DO_START_CHIP);
    endtask

    task automatic mark_release();
        run_operation(DO_MARK_RELEASE);
    endtask

    task automatic close_release_window();
        run_operation(DO_CLOSE_RELEASE);
    endtask

    task automatic soft_reset(input logic [15:0] control);
        run_operation(DO_SOFT_RESET, int'(control));
    endtask

    task automatic soft_release(input bit want_second);
        run_operation(DO_SOFT_RELEASE, int'(want_second));
    endtask

    task automatic chip_reset(input int low_cycles);
        run_operation(DO_CHIP_RESET, low_cycles);
    endtask

    task automatic chip_release(input bit want_second);
        run_operation(DO_CHIP_RELEASE, int'(want_second));
    endtask

    task automatic wait_mid_traffic(input int decode, input int frame, input int cells);
        run_operation(DO_WAIT_MID_TRAFFIC, decode, frame, cells);
    endtask

    task automatic check_step_rate(input int config_index, input logic [7:0] first_level, input int levels,
                                   input bit asserted = 1'b1);
        run_operation(DO_CHECK_STEP_RATE, config_index, int'(first_level), levels, int'(asserted));
    endtask

    task automatic wait_streaming(input int index, input int bytes, input int timeout_cycles);
        run_operation(DO_WAIT_STREAMING, index, bytes, timeout_cycles);
    endtask

    task automatic wait_register(input logic [7:0] address, input logic [15:0] expected, input int tries);
        run_operation(DO_WAIT_REGISTER, int'(address), int'(expected), tries);
    endtask

    task automatic check_scan_outputs();
        run_operation(DO_CHECK_SCAN);
    endtask

    task automatic ring_release(input bit bypass, output int ones);
        run_operation(DO_RING_RELEASE, int'(bypass));
        ones = int'(operation_result);
    endtask

    task automatic bist_release(input bit bypass, output int cycles);
        run_operation(DO_BIST_RELEASE, int'(bypass));
        cycles = int'(operation_result);
    endtask

    task automatic input_release();
        run_operation(DO_INPUT_RELEASE);
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    logic [7:0] unmapped_addresses [8] = '{8'h0B, 8'h0F, 8'h14, 8'h1F, 8'h29, 8'h3F, 8'h69, 8'hFF};

    // Sustained workload: 64-QAM, 3,840 cells, rates 2/3, 4/5 and 8/9, frames
    // back to back at 16,200 core cycles from last cell to last cell. Then an
    // SDC block arrives while an MSC decode runs, and the next frame must
    // still leave within the latency goal.
    task automatic run_workload();
        int      gap;
        int      latency;
        int      worst_latency;
        int      spacing;

        start_chip();
        load_config(0);
        apply_config(1);

        for (int f = 0; f < WORKLOAD_FRAMES; f++) begin
            push_frame(f);
            expect_decode(f);
            gap = int'($ceil(FRAME_SPACING * core_period / if_period)) - frame_beats(f);
            push_idle(gap);
        end

        for (int f = 0; f < WORKLOAD_FRAMES; f++) begin
            wait_decode(f, 40000);
            check_step_rate(0, LEVEL_MSC_0, 3);
        end
        wait_input_drained();
        check_counters(WORKLOAD_FRAMES, 0, 0, 0, 0, 0);

        worst_latency = 0;
        for (int f = 0; f < WORKLOAD_FRAMES; f++) begin
            if (f > 0) begin
                spacing = int'((frame_last_time[f] - frame_last_time[f - 1]) / core_period);
                if (spacing < LATENCY_GOAL)
                    fail($sformatf("frames %0d and %0d only %0d core cycles apart", f - 1, f, spacing));
            end
            if (!decode_done[f])
                continue;
            latency = int'($ceil((decode_done_time[f] - frame_last_time[f]) / core_period));
            note($sformatf("frame %0d: %0d core cycles from last cell to last byte", f, latency));
            if (latency > worst_latency)
                worst_latency = latency;
        end
        if (worst_latency > LATENCY_GOAL)
            fail($sformatf("frame latency %0d core cycles, above %0d", worst_latency, LATENCY_GOAL));
        if (worst_latency == 0 || worst_millicycles == 0)
            fail("workload figures were not measured");

        $display("FIGURE millicycles_per_step %0d", worst_millicycles);
        $display("FIGURE frame_latency_cycles %0d", worst_latency);
        $display("FIGURE busy_from_ns %0d", int'(frame_last_time[0]));
        $display("FIGURE busy_to_ns %0d", int'(decode_done_time[WORKLOAD_FRAMES - 1]));

        // SDC block during an MSC decode
        for (int f = WORKLOAD_FRAMES; f < WORKLOAD_FRAMES + 3; f++) begin
            push_frame(f);
            expect_decode(f);
        end
        wait_decode(WORKLOAD_FRAMES + 2, 60000);
        wait_input_drained();
        check_counters(WORKLOAD_FRAMES + 2, 0, 0, 0, 1, 0);
        if (!decode_done[WORKLOAD_FRAMES] ||
            frame_last_time[WORKLOAD_FRAMES + 1] >= decode_done_time[WORKLOAD_FRAMES])
            fail("the SDC block was not complete while the MSC decode before it ran");
        latency = int'($ceil((decode_done_time[WORKLOAD_FRAMES + 2] - frame_last_time[WORKLOAD_FRAMES + 2]) /
                             core_period));
        note($sformatf("frame after the SDC block: %0d core cycles from last cell to last byte", latency));
        if (!decode_done[WORKLOAD_FRAMES + 2] || latency > LATENCY_GOAL)
            fail($sformatf("frame latency after an SDC block %0d core cycles, above %0d", latency, LATENCY_GOAL));
        $display("FIGURE sdc_during_msc_latency_cycles %0d", latency);
    endtask

    // Low code rates, each asserted at the step rate: 16-QAM MSC at 1/3 and
    // 2/3, a QPSK SDC block at 1/2, a 16-QAM SDC block at 1/3 and 2/3, and
    // 64-QAM at 1/4, 1/2 and 3/4, the heaviest read load, last. A QPSK SDC
    // block at 1/4, a rate outside DRM30, is decoded exactly and its step
    // figure is reported, not asserted.
    task automatic run_lowrate();
        start_chip();
        load_config(0);
        apply_config(1);

        push_frame(0);
        expect_decode(0);
        wait_decode(0, 30000);
        check_step_rate(0, LEVEL_MSC_0, 2);

        push_frame(1);
        expect_decode(1);
        wait_decode(1, 30000);
        check_step_rate(0, LEVEL_SDC_0, 1);

        push_frame(2);
        expect_decode(2);
        wait_decode(2, 30000);
        check_step_rate(0, LEVEL_MSC_0, 2);
        wait_input_drained();
        check_counters(2, 0, 0, 0, 1, 0);

        // 16-QAM SDC
        load_config(1);
        apply_config(0);
        push_frame(3);
        wait_input_drained();
        wait_apply_taken();
        push_frame(4);
        expect_decode(3);
        wait_decode(3, 30000);
        check_step_rate(1, LEVEL_SDC_0, 2);

        // QPSK SDC at 1/4
        load_config(2);
        apply_config(0);
        push_frame(5);
        wait_input_drained();
        wait_apply_taken();
        push_frame(6);
        expect_decode(4);
        wait_decode(4, 30000);
        check_step_rate(2, LEVEL_SDC_0, 1, 1'b0);
        note($sformatf("QPSK SDC at 1/4: %0d millicycles a step, outside DRM30 and the step-rate requirement",
                       reported_millicycles));
        $display("FIGURE sdc_qpsk_1_4_millicycles_per_step_outside_requirement %0d", reported_millicycles);

        // 64-QAM protection level 0
        load_config(3);
        apply_config(0);
        push_frame(7);
        wait_input_drained();
        wait_apply_taken();
        push_frame(8);
        expect_decode(5);
        wait_decode(5, 30000);
        check_step_rate(3, LEVEL_MSC_0, 3);
        $display("FIGURE lowrate_millicycles_per_step %0d", worst_millicycles);
    endtask

    // 16-QAM MSC with unequal protection, a QPSK SDC block, then a change to a
    // 16-QAM SDC. The change is taken at a frame start of its own, so that the
    // outcome does not rest on which frame that marker begins.
    task automatic run_uep();
        sparse_input = 1'b1;
        start_chip();
        load_config(0);
        apply_config(1);

        for (int f = 0; f < 3; f++) begin
            push_frame(f);
            expect_decode(f);
        end
        wait_decodes_out(60000);
        wait_input_drained();
        check_counters(2, 0, 0, 0, 1, 0);

        load_config(1);
        apply_config(0);
        expect_register(REG_STATUS, 16'h0001, 16'h0001);
        push_frame(3);
        wait_input_drained();
        wait_apply_taken();

        for (int f = 4; f < 7; f++) begin
            push_frame(f);
            expect_decode(f - 1);
        end
        wait_decodes_out(60000);
        wait_input_drained();
        check_counters(4, -1, -1, -1, 2, 0);
    endtask

    // rst_n in mid-traffic: once while a decode streams out, released before
    // a first beat, and once mid-frame, released before a second beat
    task automatic run_reset_chip();
        start_chip();
        load_config(0);
        apply_config(1);

        push_frame(0);
        expect_decode(0);
        push_frame(1);
        expect_decode(1);
        push_frame(2);
        push_filler(300);
        wait_decode(0, 30000);
        wait_mid_traffic(1, 2, frame_cells(2) * 7 / 10);

        chip_reset(20);
        abandon_decode(1);
        chip_release(1'b0);
        expect_register(REG_MODE, 16'h0000);
        expect_register(REG_MSC_CELLS, 16'h0000);
        expect_register(REG_CONTROL, 16'h0000);
        check_counters(0, 0, -1, -1, 0, 0);
        load_config(0);
        apply_config(1);

        push_frame(3);
        expect_decode(2);
        push_frame(4);
        expect_decode(3);
        wait_decodes_out(30000);
        wait_input_drained();
        close_release_window();
        check_counters(2, 0, dropped_low_total, dropped_high_total, 0, 0);

        dropped_low_total  = 0;
        dropped_high_total = 0;
        push_frame(5);
        push_filler(300);
        wait_frame_progress(5, frame_cells(5) / 5);
        chip_reset(10);
        chip_release(1'b1);
        load_config(0);
        apply_config(1);
        push_frame(6);
        expect_decode(4);
        wait_decodes_out(30000);
        wait_input_drained();
        close_release_window();
        check_counters(1, 0, dropped_low_total, dropped_high_total, 0, 0);
    endtask

    // CORE_RESET in mid-traffic: the decode is abandoned, counters clear, the
    // configuration stays, and the next complete frame decodes exactly. Then
    // CORE_RESET during the table build that follows an apply.
    task automatic run_reset_core();
        int since;
        start_chip();
        load_config(0);
        apply_config(1);

        push_frame(0);
        expect_decode(0);
        push_frame(1);
        expect_decode(1);
        push_frame(2);
        push_filler(300);
        wait_decode(0, 30000);
        wait_mid_traffic(1, 2, frame_cells(2) * 7 / 10);

        soft_reset(CONTROL_CORE);
        expect_register(REG_STATUS, 16'h0002, 16'h0006);
        expect_register(REG_FRAMES_DECODED, 16'h0000);
        expect_register(REG_CONTROL, CONTROL_CORE);
        abandon_decode(1);
        soft_release(1'b0);
        expect_register(REG_STATUS, 16'h0000, 16'h0006);
        expect_register(REG_MODE, 16'(config_value(0, REG_MODE)));

        push_frame(3);
        expect_decode(2);
        push_frame(4);
        expect_decode(3);
        wait_decodes_out(30000);
        wait_input_drained();
        close_release_window();
        check_counters(2, 0, dropped_low_total, dropped_high_total, 0, 0);

        dropped_low_total  = 0;
        dropped_high_total = 0;
        push_frame(5);
        push_filler(300);
        wait_frame_progress(5, frame_cells(5) / 5);
        soft_reset(CONTROL_CORE);
        soft_release(1'b1);
        push_frame(6);
        expect_decode(4);
        wait_decodes_out(30000);
        wait_input_drained();
        close_release_window();
        check_counters(1, 0, dropped_low_total, dropped_high_total, 0, 0);

        // Reset during a table build
        dropped_low_total  = 0;
        dropped_high_total = 0;
        load_config(1);
        apply_config(0);
        expect_register(REG_STATUS, 16'h0001, 16'h0001);
        push_frame(7);
        wait_input_drained();
        soft_reset(CONTROL_CORE);
        since = int'(($realtime - RELEASE_WINDOW * if_period - frame_last_time[7]) / core_period);
        note($sformatf("CORE_RESET written %0d core cycles after the frame start that takes configuration 1", since));
        if (since > BUILD_HIT_LIMIT)
            fail($sformatf("CORE_RESET came %0d core cycles after the apply, not during the table build", since));
        soft_release(1'b0);
        expect_register(REG_STATUS, 16'h0000, 16'h0007);
        expect_register(REG_MODE, 16'(config_value(1, REG_MODE)));
        push_frame(8);
        expect_decode(5);
        wait_decodes_out(40000);
        wait_input_drained();
        close_release_window();
        check_counters(1, 0, dropped_low_total, dropped_high_total, 0, 0);
    endtask

    // IF_RESET in mid-traffic: the core finishes its decode but the bytes made
    // during the reset are lost, and counters keep counting
    task automatic run_reset_if();
        start_chip();
        load_config(0);
        apply_config(1);

        push_frame(0);
        expect_decode(0);
        push_frame(1);
        expect_decode(1);
        push_frame(2);
        push_filler(300);
        wait_decode(0, 30000);
        wait_mid_traffic(1, 2, frame_cells(2) * 7 / 10);

        soft_reset(CONTROL_IF);
        expect_register(REG_STATUS, 16'h0004, 16'h0006);
        wait_status(3, 1'b0, 100);
        wait_core_cycles(2000);
        expect_register(REG_FRAMES_DECODED, 16'h0002);
        abandon_decode(1);
        soft_release(1'b0);
        expect_register(REG_STATUS, 16'h0000, 16'h0006);

        push_frame(3);
        expect_decode(2);
        push_frame(4);
        expect_decode(3);
        wait_decodes_out(30000);
        wait_input_drained();
        close_release_window();
        check_counters(4, 0, dropped_low_total, dropped_high_total, 0, 0);

        push_frame(5);
        push_filler(300);
        wait_frame_progress(5, frame_cells(5) / 5);
        soft_reset(CONTROL_IF);
        soft_release(1'b1);
        push_frame(6);
        expect_decode(4);
        wait_decodes_out(30000);
        wait_input_drained();
        close_release_window();
        check_counters(5, 0, dropped_low_total, dropped_high_total, 0, 0);
    endtask

    // Start-up and a configuration change with the long interleaver: the
    // first four multiplex frames after each restart are skipped and counted.
    // The frame-start marker at which the change is taken begins frame 0.
    task automatic run_apply();
        int half;
        int decode;
        start_chip();
        half = frame_count / 2;

        expect_register(REG_STATUS, 16'h0000, 16'h0001);
        load_config(0);
        apply_config(1);
        decode = 0;
        for (int f = 0; f < half; f++) begin
            push_frame(f);
            if (f >= 4)
                expect_decode(decode++);
        end
        wait_decodes_out(60000);
        wait_input_drained();
        check_counters(half - 4, 4, 0, 0, 0, 0);

        // Writes while the change is pending do not reach the registers
        load_config(1);
        apply_config(0);
        expect_register(REG_STATUS, 16'h0001, 16'h0001);
        ring_write(REG_MODE, 16'(config_value(1, REG_MODE)) ^ 16'h0001);
        ring_write(REG_MSC_CELLS, 16'h0011);
        expect_register(REG_MODE, 16'(config_value(1, REG_MODE)));
        expect_register(REG_MSC_CELLS, 16'(config_value(1, REG_MSC_CELLS)));
        expect_register(REG_CONTROL, 16'h0000);

        for (int f = half; f < frame_count; f++) begin
            push_frame(f);
            if (f - half >= 4)
                expect_decode(decode++);
        end
        wait_frame_progress(half, 1);
        wait_apply_taken();
        wait_decodes_out(60000);
        wait_input_drained();
        check_counters(2 * (half - 4), 8, 0, 0, 0, 0);
    endtask

    // Memory BIST started while a decode streams out and a frame comes in,
    // then again during the table build that follows an apply
    task automatic run_mbist();
        int waited;
        int since;

        start_chip();
        load_config(0);
        apply_config(1);

        push_frame(0);
        expect_decode(0);
        push_frame(1);
        push_filler(200);
        wait_mid_traffic(0, 1, frame_cells(1) * 7 / 10);

        mbist_en = 1'b1;
        wait_if_cycles(RELEASE_WINDOW);
        reset_quiet = 1'b1;
        expect_register(REG_STATUS, 16'h0002, 16'h0002);
        expect_register(REG_FRAMES_DECODED, 16'h0000);

        // Input keeps arriving through the test and past its end
        waited = 0;
        while (mbist_done !== 1'b1 && waited < 60000) begin
            if (beat_queue.size() < 40)
                push_filler(50);
            @(posedge core_clk);
            waited++;
        end
        if (mbist_done !== 1'b1)
            fail("mbist_done did not rise within 60,000 core cycles");
        else
            note($sformatf("mbist_done after %0d core cycles", waited));
        repeat (200) begin
            @(posedge core_clk);
            if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
                fail($sformatf("mbist_done %0b, mbist_fail %0b while mbist_en is high", mbist_done, mbist_fail));
        end

        abandon_decode(0);
        push_filler(100);
        mbist_en = 1'b0;
        reset_quiet = 1'b0;
        mark_release();
        wait_core_cycles(20);
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
            fail("mbist_done or mbist_fail still high after mbist_en fell");

        push_frame(2);
        expect_decode(1);
        push_frame(3);
        expect_decode(2);
        wait_decodes_out(30000);
        wait_input_drained();
        close_release_window();
        check_counters(2, 0, dropped_low_total, dropped_high_total, 0, 0);

        // BIST during a table build
        load_config(1);
        apply_config(0);
        expect_register(REG_STATUS, 16'h0001, 16'h0001);
        push_frame(4);
        wait_input_drained();
        wait_core_cycles(50);
        mbist_en = 1'b1;
        since = int'(($realtime - frame_last_time[4]) / core_period);
        note($sformatf("mbist_en raised %0d core cycles after the frame start that takes configuration 1", since));
        if (since > BUILD_HIT_LIMIT)
            fail($sformatf("BIST started %0d core cycles after the apply, not during the table build", since));
        wait_if_cycles(RELEASE_WINDOW);
        reset_quiet = 1'b1;
        waited = 0;
        while (mbist_done !== 1'b1 && waited < 60000) begin
            @(posedge core_clk);
            waited++;
        end
        if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
            fail($sformatf("BIST during the table build: mbist_done %0b, mbist_fail %0b after %0d core cycles",
                           mbist_done, mbist_fail, waited));
        mbist_en    = 1'b0;
        reset_quiet = 1'b0;
        wait_core_cycles(20);
        expect_register(REG_STATUS, 16'h0000, 16'h0003);
        push_frame(5);
        expect_decode(3);
        wait_decodes_out(40000);
        wait_input_drained();
        check_counters(1, 0, 0, 0, 0, 0);
    endtask

    // Register ring: reset values, field widths and limits, read-only and
    // unmapped addresses, frames of other lengths, accesses during resets
    task automatic run_ring();
        logic [31:0] previous;
        logic [63:0] bits_out;
        logic [15:0] value;
        logic [7:0]  address;

        start_chip();

        // Reset values
        expect_register(REG_ID, CHIP_ID);
        expect_register(REG_CONTROL, 16'h0000);
        expect_register(REG_STATUS, 16'h0000);
        for (int a = int'(REG_FRAMES_DECODED); a <= int'(REG_CYCLES_L0) + 2; a++)
            expect_register(8'(a), 16'h0000);
        for (int a = int'(REG_MODE); a <= int'(REG_SDC_CELLS); a++)
            expect_register(8'(a), 16'h0000);
        for (int level = 0; level < 5; level++)
            for (int offset = 0; offset < 9; offset++)
                expect_register(LEVEL_MSC_0 + 8'(16 * level + offset), 16'h0000);

        // Field widths and limits, N_MUX and N_SDC clamped on the 16-bit value
        ring_write(REG_MODE, 16'hFFFF);
        ring_write(REG_MSC_CELLS, 16'h0FFF);
        ring_write(REG_MSC_CELLS_A, 16'h0123);
        ring_write(REG_SDC_CELLS, 16'h03FF);
        expect_register(REG_MODE, 16'h0007);
        expect_register(REG_MSC_CELLS, 16'd3840);
        expect_register(REG_MSC_CELLS_A, 16'h0123);
        expect_register(REG_SDC_CELLS, 16'd704);
        ring_write(REG_MSC_CELLS, 16'd3840);
        ring_write(REG_SDC_CELLS, 16'd704);
        expect_register(REG_MSC_CELLS, 16'd3840);
        expect_register(REG_SDC_CELLS, 16'd704);
        ring_write(REG_MSC_CELLS, 16'd3841);
        ring_write(REG_SDC_CELLS, 16'd705);
        expect_register(REG_MSC_CELLS, 16'd3840);
        expect_register(REG_SDC_CELLS, 16'd704);
        ring_write(REG_MSC_CELLS, 16'd1234);
        expect_register(REG_MSC_CELLS, 16'd1234);
        ring_write(REG_MSC_CELLS, 16'h1005);
        ring_write(REG_SDC_CELLS, 16'h8005);
        ring_write(REG_MSC_CELLS_A, 16'hF456);
        expect_register(REG_MSC_CELLS, 16'd3840);
        expect_register(REG_SDC_CELLS, 16'd704);
        expect_register(REG_MSC_CELLS_A, 16'h0456);
        for (int level = 0; level < 5; level++)
            for (int offset = 0; offset < 9; offset++)
                ring_write(LEVEL_MSC_0 + 8'(16 * level + offset), 16'hFFFF ^ 16'(level * 9 + offset));
        for (int level = 0; level < 5; level++) begin
            address = LEVEL_MSC_0 + 8'(16 * level);
            expect_register(address + 8'd0, (16'hFFFF ^ 16'(level * 9 + 0)) & 16'h1FFF);
            expect_register(address + 8'd1, (16'hFFFF ^ 16'(level * 9 + 1)) & 16'h1FFF);
            expect_register(address + 8'd2, (16'hFFFF ^ 16'(level * 9 + 2)) & 16'h0077);
            for (int offset = 3; offset < 8; offset++)
                expect_register(address + 8'(offset), 16'hFFFF ^ 16'(level * 9 + offset));
            expect_register(address + 8'd8, (16'hFFFF ^ 16'(level * 9 + 8)) & 16'h00FF);
        end

        // Read-only and unmapped addresses
        ring_write(REG_ID, 16'h1234);
        ring_write(REG_STATUS, 16'hFFFF);
        ring_write(REG_FRAMES_DECODED, 16'h5555);
        ring_write(REG_CYCLES_L0, 16'hAAAA);
        expect_register(REG_ID, CHIP_ID);
        expect_register(REG_STATUS, 16'h0000);
        expect_register(REG_FRAMES_DECODED, 16'h0000);
        expect_register(REG_CYCLES_L0, 16'h0000);
        foreach (unmapped_addresses[i]) begin
            ring_write(unmapped_addresses[i], 16'hBEEF);
            expect_register(unmapped_addresses[i], 16'h0000);
        end

        // A long frame executes its last 32 bits
        ring_shift({24'h0, 8'hA5, 1'b1, 7'h00, REG_SDC_CELLS, 16'd321}, 40, bits_out);
        expect_register(REG_SDC_CELLS, 16'd321);

        // A short frame executes the last 32 bits shifted in: after a read of
        // MSC_CELLS_A (0x0012 holding 0x0013), 16 more bits make a read of 0x13
        ring_write(REG_MSC_CELLS_A, 16'h0013);
        ring_frame({1'b0, 7'h00, REG_MSC_CELLS_A, 16'h0000}, previous);
        ring_shift(64'h0000_0000_0000_FFFF, 16, bits_out);
        ring_frame(32'h0000_0000, previous);
        if (previous !== {16'h0013, 16'd321})
            fail($sformatf("short ring frame: read returned %08h, expected 0013%04h", previous, 16'd321));

        // Configuration of the frames below, taken at once
        load_config(0);
        apply_config(1);
        expect_register(REG_CONTROL, 16'h0000);
        push_frame(0);
        expect_decode(0);
        wait_decodes_out(30000);
        wait_input_drained();
        check_counters(1, 0, 0, 0, 0, 0);

        // IF_RESET: ring and counters work through it
        ring_write(REG_CONTROL, CONTROL_IF);
        expect_register(REG_STATUS, 16'h0004, 16'h0006);
        expect_register(REG_CONTROL, CONTROL_IF);
        expect_register(REG_FRAMES_DECODED, 16'h0001);
        ring_write(REG_MSC_CELLS_A, 16'h0077);
        expect_register(REG_MSC_CELLS_A, 16'h0077);
        ring_write(REG_CONTROL, 16'h0000);
        expect_register(REG_STATUS, 16'h0000, 16'h0006);

        // CORE_RESET: counters read 0 during it and stay cleared after it
        ring_write(REG_CONTROL, CONTROL_CORE);
        expect_register(REG_STATUS, 16'h0002, 16'h0006);
        expect_register(REG_FRAMES_DECODED, 16'h0000);
        ring_write(REG_MSC_CELLS_A, 16'(config_value(0, REG_MSC_CELLS_A)));
        expect_register(REG_MSC_CELLS_A, 16'(config_value(0, REG_MSC_CELLS_A)));
        ring_write(REG_CONTROL, 16'h0000);
        expect_register(REG_STATUS, 16'h0000, 16'h0006);
        check_counters(0, 0, 0, 0, 0, 0);
        expect_register(REG_MODE, 16'(config_value(0, REG_MODE)));

        // A change is pending once a frame has started since the restart
        push_frame(1);
        expect_decode(1);
        wait_decodes_out(30000);
        wait_input_drained();
        apply_config(0);
        expect_register(REG_STATUS, 16'h0001, 16'h0001);
        expect_register(REG_CONTROL, 16'h0000);
        ring_write(REG_MODE, 16'(config_value(0, REG_MODE)) ^ 16'h0004);
        ring_write(LEVEL_MSC_0, 16'h0ABC);
        expect_register(REG_MODE, 16'(config_value(0, REG_MODE)));
        expect_register(LEVEL_MSC_0, 16'(config_value(0, LEVEL_MSC_0)));
        push_frame(2);
        wait_input_drained();
        wait_apply_taken();
        push_frame(3);
        expect_decode(2);
        wait_decodes_out(30000);
        wait_input_drained();
        ring_write(REG_MSC_CELLS_A, 16'h0042);
        expect_register(REG_MSC_CELLS_A, 16'h0042);
        check_counters(2, -1, -1, -1, 0, 0);

        // rst_n in the middle of a ring frame, then an access in the first
        // ring cycle after it
        fork
            begin
                ring_shift(64'h0000_0000_8010_1111, 32, bits_out);
            end
            begin
                wait_ring_cycles(12);
                rst_n = 1'b0;
            end
        join
        wait_ring_cycles(10);
        @(posedge ring_clk);
        #(ring_period * 0.3);
        rst_n = 1'b1;
        ring_frame(32'h0000_0000, previous);
        ring_frame(32'h0000_0000, previous);
        if (previous !== {16'h0000, CHIP_ID})
            fail($sformatf("first ring frame after rst_n returned %08h", previous));
        expect_register(REG_MODE, 16'h0000);
        expect_register(REG_MSC_CELLS_A, 16'h0000);
        expect_register(REG_SDC_CELLS, 16'h0000);
        expect_register(LEVEL_MSC_0 + 8'd3, 16'h0000);
        check_counters(0, 0, 0, 0, 0, 0);
    endtask

    // Framing errors, as whole dropped cells, and frames of the wrong length.
    // Counters are read after every frame of the case:
    //   0  MSC cells and a whole SDC block before the first frame start
    //   1  frame 0 with stray second beats, lone first beats and idles
    //   2  an SDC block with cells beyond N_SDC
    //   3  a lone first beat, then frame 1 with cells beyond N_MUX
    //   4  a short SDC block, discarded at the next frame start
    //   5  frame 2, short, ended at the next frame start and skipped
    //   6  frame 3
    task automatic run_framing();
        int decoded     [7] = '{0, 1, 1, 2, 2, 2, 3};
        int skipped     [7] = '{0, 0, 0, 0, 0, 0, 1};
        int sdc_decoded [7] = '{0, 0, 1, 1, 1, 1, 1};
        int sdc_skipped [7] = '{0, 0, 0, 0, 0, 1, 1};
        int outputs     [7] = '{0, 1, 2, 3, 3, 3, 4};
        int dropped;

        sparse_input = 1'b1;
        start_chip();
        load_config(0);
        apply_config(1);

        dropped = 0;
        for (int f = 0; f < 7; f++) begin
            push_frame(f);
            dropped += framing_drops(f);
            for (int d = (f == 0) ? 0 : outputs[f - 1]; d < outputs[f]; d++)
                expect_decode(d);
            wait_decodes_out(30000);
            wait_input_drained();
            check_counters(decoded[f], skipped[f], dropped, dropped, sdc_decoded[f], sdc_skipped[f]);
        end
    endtask

    // Cells that frame f of the framing case drops: all of frame 0, every
    // stray and lone beat, and the cells beyond N_SDC in frame 2 and beyond
    // N_MUX in frame 3
    function automatic int framing_drops(input int f);
        int          count;
        logic [31:0] word;
        if (f == 0)
            return frame_cells(0);
        count = 0;
        for (int k = 0; k < frame_size[f]; k++) begin
            word = case_words[frame_at[f] + k];
            if (word[31:24] == OP_STRAY || word[31:24] == OP_LONE)
                count++;
        end
        if (f == 2)
            count += frame_cells(2) - config_value(0, REG_SDC_CELLS);
        if (f == 3)
            count += frame_cells(3) - config_value(0, REG_MSC_CELLS);
        return count;
    endfunction

    // Scan and test pins between decodes. scan_en is raised early in a long
    // decode, while its bytes stream out. With test_mode high the reset
    // synchronisers are bypassed, so rst_n acts on the ring and the core at
    // once: the ring keeps the bits of its first edge after the release,
    // which it loses otherwise, and the BIST ends sooner after the release.
    // Then the input port's first beat after a synchronised release, a chip
    // reset and a decode.
    task automatic run_test_mode();
        int ones_synchronised;
        int ones_bypassed;
        int cycles_synchronised;
        int cycles_bypassed;

        start_chip();
        load_config(0);
        apply_config(1);

        push_frame(0);
        expect_decode(0);
        wait_decode(0, 30000);

        load_config(1);
        apply_config(0);
        push_frame(1);
        wait_input_drained();
        wait_apply_taken();
        push_frame(2);
        expect_decode(1);
        wait_streaming(1, 4, 30000);

        monitor_enabled = 1'b0;
        abandon_decode(1);
        check_scan_outputs();
        rst_n = 1'b0;

        ring_release(1'b0, ones_synchronised);
        ring_release(1'b1, ones_bypassed);
        note($sformatf("ring after rst_n: %0d of 8 bits kept, %0d with test_mode high", ones_synchronised,
                       ones_bypassed));
        if (ones_bypassed != 8)
            fail($sformatf("with test_mode high the ring kept %0d of 8 bits after rst_n", ones_bypassed));
        if (ones_synchronised >= ones_bypassed)
            fail("the ring took the first edge after rst_n without its reset synchroniser");

        mbist_en = 1'b1;
        bist_release(1'b0, cycles_synchronised);
        bist_release(1'b1, cycles_bypassed);
        mbist_en = 1'b0;
        note($sformatf("mbist_done %0d core cycles after rst_n, %0d with test_mode high", cycles_synchronised,
                       cycles_bypassed));
        if (cycles_bypassed >= cycles_synchronised)
            fail("with test_mode high the core did not leave reset sooner after rst_n");

        input_release();
        wait_input_drained();
        check_counters(-1, -1, RELEASE_CELLS - RELEASE_LOST, RELEASE_CELLS - RELEASE_LOST, -1, -1);

        start_chip();
        load_config(0);
        apply_config(1);
        push_frame(3);
        expect_decode(2);
        wait_decodes_out(30000);
        wait_input_drained();
        check_counters(1, 0, 0, 0, 0, 0);
    endtask

    // CORE_RESET and rst_n while decoders 1 and 2 are busy, each followed by
    // an SDC block that decoder 0 decodes alone, so that a decoder left busy
    // by a reset would hold the next decode. Then MSC level 1 at the register
    // limits, 8,191 steps in each part: its bytes are undefined, but the
    // decode ends, its busy cycles are counted, and the chip goes on.
    task automatic run_reset_decode();
        logic [7:0]  level_1;
        logic [15:0] cycles;
        int          steps;

        level_1 = LEVEL_MSC_0 + 8'h10;
        start_chip();
        load_config(0);
        apply_config(1);

        push_frame(0);
        expect_decode(0);
        wait_streaming(0, 1, 30000);
        soft_reset(CONTROL_CORE);
        abandon_decode(0);
        soft_release(1'b0);
        for (int f = 1; f < 4; f++)
            push_frame(f);
        expect_decode(1);
        expect_decode(2);
        wait_decodes_out(30000);
        wait_input_drained();
        close_release_window();
        check_counters(1, 1, dropped_low_total, dropped_high_total, 1, 0);

        dropped_low_total  = 0;
        dropped_high_total = 0;
        push_frame(4);
        expect_decode(3);
        wait_streaming(3, 1, 30000);
        chip_reset(20);
        abandon_decode(3);
        chip_release(1'b0);
        load_config(0);
        apply_config(1);
        for (int f = 5; f < 8; f++)
            push_frame(f);
        expect_decode(4);
        expect_decode(5);
        wait_decodes_out(30000);
        wait_input_drained();
        close_release_window();
        check_counters(1, 1, dropped_low_total, dropped_high_total, 1, 0);

        ring_write(level_1, 16'(config_value(1, level_1)));
        ring_write(level_1 + 8'd1, 16'(config_value(1, level_1 + 8'd1)));
        apply_config(0);
        push_frame(8);
        wait_input_drained();
        wait_apply_taken();
        accept_unchecked = 1'b1;
        push_frame(9);
        wait_register(REG_FRAMES_DECODED, 16'd2, 400);
        wait_if_cycles(200);
        accept_unchecked = 1'b0;
        note($sformatf("%0d bytes of undefined content", unchecked_bytes));
        if (unchecked_bytes < 2 * 8191 / 8)
            fail($sformatf("only %0d bytes from a level 1 decode of 16,382 bits", unchecked_bytes));
        steps = level_steps(1, level_1);
        ring_read(REG_CYCLES_L0 + 8'd1, cycles);
        note($sformatf("decoder 1: %0d busy cycles for %0d steps", cycles, steps));
        if (int'(cycles) < 2 * steps - 2)
            fail($sformatf("CYCLES_L1 reads %0d, below two cycles a step of %0d steps", cycles, steps));

        ring_write(level_1, 16'(config_value(0, level_1)));
        ring_write(level_1 + 8'd1, 16'(config_value(0, level_1 + 8'd1)));
        apply_config(0);
        push_frame(10);
        wait_input_drained();
        wait_apply_taken();
        push_frame(11);
        expect_decode(6);
        wait_decodes_out(30000);
        wait_input_drained();
        check_counters(3, -1, -1, -1, 1, 0);
    endtask

    // MSC level 0 without steps, whose decoder gives no word: each decode
    // ends once level 1's bytes have left, is counted, and lets the next one
    // start. Then an SDC block whose only level has no steps. That part
    // starts from a core reset, so that a decode left running by the first
    // part cannot hide its outcome.
    task automatic run_empty_level();
        start_chip();
        load_config(0);
        apply_config(1);

        for (int f = 0; f < 3; f++) begin
            push_frame(f);
            expect_decode(f);
        end
        wait_decodes_out(20000);
        wait_input_drained();
        check_counters(3, 0, 0, 0, 0, 0);
        expect_register(REG_STATUS, 16'h0000);

        // SDC block without information bits
        ring_write(REG_SDC_CELLS, 16'(config_value(1, REG_SDC_CELLS)));
        ring_write(REG_CONTROL, CONTROL_CORE);
        expect_register(REG_STATUS, 16'h0002, 16'h0002);
        for (int d = 0; d < 3; d++)
            abandon_decode(d);
        apply_config(1);
        push_frame(3);
        push_frame(4);
        wait_input_drained();
        wait_register(REG_SDC_DECODED, 16'd1, 10);
        expect_register(REG_STATUS, 16'h0000);

        push_frame(5);
        expect_decode(3);
        wait_decodes_out(5000);
        wait_input_drained();
        check_counters(1, 1, 0, 0, 1, 0);
        expect_register(REG_STATUS, 16'h0000);
    endtask

    // Six frames back to back, each decode about eight frames long: frames
    // that fall due while a decode runs wait for it and are decoded in order.
    // Then an SDC block falls due while two frames wait, and its bytes leave
    // between theirs and those of the frame after it.
    task automatic run_frame_queue();
        logic [7:0] address;

        start_chip();
        load_config(0);
        apply_config(1);

        for (int f = 0; f < 6; f++) begin
            push_frame(f);
            expect_decode(f);
        end
        wait_decodes_out(20000);
        wait_input_drained();
        check_counters(6, 0, 0, 0, 0, 0);
        if (!decode_done[0] || frame_last_time[5] >= decode_done_time[0])
            fail("the last frame was not in before the first decode had left, so no frame waited");

        // SDC block among waiting frames. Frames of the first part that have
        // not left by now never will, so they are no longer expected.
        for (int d = 0; d < 6; d++)
            abandon_decode(d);
        ring_write(REG_SDC_CELLS, 16'(config_value(1, REG_SDC_CELLS)));
        for (int offset = 0; offset < 9; offset++) begin
            address = LEVEL_SDC_0 + 8'(offset);
            ring_write(address, 16'(config_value(1, address)));
        end
        apply_config(0);
        push_frame(6);
        wait_input_drained();
        wait_apply_taken();

        for (int f = 7; f < 12; f++)
            push_frame(f);
        for (int d = 6; d < 11; d++)
            expect_decode(d);
        wait_decodes_out(20000);
        wait_input_drained();
        check_counters(10, 1, 0, 0, 1, 0);
        if (!decode_done[6] || frame_last_time[10] >= decode_done_time[6])
            fail("the SDC block was not complete while the frames before it waited");
    endtask

    // Cells for a region that is being decoded or waits to be decoded, in
    // three parts: 20 cells, 5 cells with the long interleaver, and 1 cell.
    // Each part's burst arrives while its first decode runs. Frames that lose
    // a cell are skipped, and their regions then take later frames whole.
    // The second and third parts start from a core reset, which clears the
    // counters, and an apply of the two registers that change.
    task automatic run_busy_region();
        start_chip();
        load_config(0);
        apply_config(1);

        // Frame 6 lost whole, then frames 7 to 12 one at a time
        push_frame(0);
        for (int d = 0; d < 6; d++)
            expect_decode(d);
        wait_decodes_out(20000);
        wait_input_drained();
        check_counters(6, 1, 20, 20, 0, 0);
        if (!decode_done[0] || frame_last_time[0] >= decode_done_time[0])
            fail("frame 6 was not in before the first decode had left, so no cell met a busy region");
        for (int f = 1; f < 7; f++) begin
            push_frame(f);
            expect_decode(f + 5);
            wait_decode(f + 5, 4000);
        end
        wait_input_drained();
        check_counters(12, 1, 20, 20, 0, 0);

        // Long interleaver: a burst of 12 frames, of which frames 6 to 11
        // drop 1, 2, 3, 4, 5 and 5 cells, then 6 more after the queue has
        // drained. The ends of frames 0 to 3 and the takes of multiplex
        // frames 6 to 11 are skips.
        for (int d = 0; d < 12; d++)
            abandon_decode(d);
        ring_write(REG_MODE, 16'(config_value(1, REG_MODE)));
        ring_write(REG_MSC_CELLS, 16'(config_value(1, REG_MSC_CELLS)));
        ring_write(REG_CONTROL, CONTROL_CORE);
        expect_register(REG_STATUS, 16'h0002, 16'h0002);
        apply_config(1);
        push_frame(7);
        for (int d = 12; d < 18; d++)
            expect_decode(d);
        wait_decodes_out(20000);
        wait_input_drained();
        check_counters(6, 6, 20, 20, 0, 0);
        if (!decode_done[12] || frame_last_time[7] >= decode_done_time[12])
            fail("the burst was not in before the first decode had left, so no cell met a busy region");
        push_frame(8);
        expect_decode(18);
        expect_decode(19);
        wait_decodes_out(6000);
        wait_input_drained();
        check_counters(8, 10, 20, 20, 0, 0);

        // One cell a frame: frames 6 and 7 lose their only cells
        for (int d = 12; d < 20; d++)
            abandon_decode(d);
        ring_write(REG_MODE, 16'(config_value(2, REG_MODE)));
        ring_write(REG_MSC_CELLS, 16'(config_value(2, REG_MSC_CELLS)));
        ring_write(REG_CONTROL, CONTROL_CORE);
        expect_register(REG_STATUS, 16'h0002, 16'h0002);
        apply_config(1);
        push_frame(9);
        for (int d = 20; d < 26; d++)
            expect_decode(d);
        wait_decodes_out(20000);
        wait_input_drained();
        check_counters(6, 2, 2, 2, 0, 0);
        if (!decode_done[20] || frame_last_time[9] >= decode_done_time[20])
            fail("frame 7 was not in before the first decode had left, so no cell met a busy region");
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    string tests [$];

    // A run may chain tests, separated by commas
    function automatic void split_tests(input string list);
        int first;
        first = 0;
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list[i] == ",") begin
                tests.push_back(list.substr(first, i - 1));
                first = i + 1;
            end
        end
    endfunction

    // Bench state that one test of a chain leaves behind
    task automatic clear_run_state();
        beat_queue.delete();
        expect_queue.delete();
        idle_run            = 0;
        idle_requests       = 0;
        sparse_input        = 1'b0;
        input_quiet         = 1'b0;
        accept_unchecked    = 1'b0;
        reset_quiet         = 1'b0;
        monitor_position    = 0;
        start_watch_armed   = 1'b0;
        release_check_armed = 1'b0;
        dropped_low_total   = 0;
        dropped_high_total  = 0;
        worst_millicycles   = 0;
        for (int i = 0; i < MAX_RECORDS; i++) begin
            frame_last_time[i]     = 0.0;
            frame_cells_sampled[i] = 0;
            decode_done[i]         = 1'b0;
            decode_done_time[i]    = 0.0;
            decode_mismatches[i]   = 0;
        end
    endtask

    task automatic run_test();
        case (test_name)
            "workload":     run_workload();
            "lowrate":      run_lowrate();
            "uep":          run_uep();
            "reset_chip":   run_reset_chip();
            "reset_core":   run_reset_core();
            "reset_if":     run_reset_if();
            "apply":        run_apply();
            "mbist":        run_mbist();
            "ring":         run_ring();
            "framing":      run_framing();
            "test_mode":    run_test_mode();
            "reset_decode": run_reset_decode();
            "empty_level":  run_empty_level();
            "frame_queue":  run_frame_queue();
            "busy_region":  run_busy_region();
            default:        fail("no such run");
        endcase
    endtask

    initial begin : watchdog
        wait (setup_done);
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run '%s' still going after %0.0f us", test_name, watchdog_us));
        $display("BENCH FAIL");
        $finish;
    end

    initial begin : main
        string list;
        string period_text;
        real   watchdog_total;
        int    errors_before;

        if (!$value$plusargs("test=%s", list))
            list = "workload";
        split_tests(list);
        if ($value$plusargs("period_ns=%s", period_text))
            core_period = period_text.atoreal();

        // The loop runs backwards, so that the first test's clocks stay. The
        // watchdog covers every test.
        watchdog_total = 0.0;
        for (int t = tests.size() - 1; t >= 0; t--) begin
            test_name = tests[t];
            choose_clocks();
            watchdog_total += watchdog_us;
        end
        watchdog_us = watchdog_total;

        // Each test starts from its own chip reset and case file
        foreach (tests[t]) begin
            test_name = tests[t];
            if (t > 0)
                clear_run_state();
            errors_before = error_count;
            load_case();
            note($sformatf("run %s: core %0.3f ns, if %0.3f ns, ring %0.3f ns", test_name, core_period,
                           if_period, ring_period));
            setup_done = 1'b1;
            if (error_count == errors_before)
                run_test();

            // Stale bytes may still be on their way
            wait_if_cycles(200);
            if (expect_queue.size() != 0)
                fail($sformatf("%s: %0d expected decodes never came out", test_name, expect_queue.size()));
        end
        note($sformatf("%0d bytes out, %0d ring frames", bytes_received, ring_frames));
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", error_count);
        $finish;
    end

endmodule
