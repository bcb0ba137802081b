// ============================================================================
// cdec_frame_sequencer_tb.sv : skip rule, decode order, take and table builds
// ============================================================================

module cdec_frame_sequencer_tb;

    logic                 core_clk = 1'b0;
    logic                 rst_n = 1'b0;
    logic                 input_running = 1'b1;
    logic                 apply_pending = 1'b0;
    logic                 apply_take;
    logic                 cfg_msc_qam64 = 1'b1;
    logic                 cfg_sdc_qam16 = 1'b0;
    logic                 cfg_long_interleave = 1'b1;
    logic [11:0]          cfg_n_mux = 12'd3840;
    logic [11:0]          cfg_n1 = 12'd1000;
    logic [9:0]           cfg_n_sdc = 10'd700;
    logic [4:0][12:0]     cfg_steps_a;
    logic [4:0][12:0]     cfg_steps_b;
    logic [4:0][2:0]      cfg_period_a = '0;
    logic [4:0][2:0]      cfg_period_b = '0;
    logic [4:0][31:0]     cfg_mask_a = '0;
    logic [4:0][31:0]     cfg_mask_b = '0;
    logic [4:0][23:0]     cfg_tail = '0;
    logic                 writer_restart;
    logic                 hold_frame_start;
    logic [5:0]           region_busy;
    logic                 sdc_busy;
    logic                 frame_start_waiting = 1'b0;
    logic                 frame_seen = 1'b0;
    logic                 frame_end = 1'b0;
    logic                 frame_end_complete = 1'b0;
    logic [2:0]           frame_end_region = '0;
    logic                 sdc_complete = 1'b0;
    logic                 sdc_discard = 1'b0;
    logic                 spoil = 1'b0;
    logic [2:0]           spoil_region = '0;
    logic [2:0]           rd_start;
    logic [2:0]           rd_stop;
    logic [2:0][9:0]      rd_base;
    logic [2:0]           rd_interleaved;
    logic [2:0]           rd_sdc;
    logic [2:0][12:0]     rd_bits_a;
    logic [2:0][12:0]     rd_bits_b;
    logic [2:0][1:0]      rd_modulation;
    logic [2:0][1:0]      rd_level;
    logic                 build_start;
    logic [12:0]          build_xin_a;
    logic [12:0]          build_xin_b;
    logic [12:0]          build_xin_sdc;
    logic                 tables_ready;
    logic [2:0]           inverse_13_reader;
    logic [2:0]           inverse_21_reader;
    logic [2:0]           dec_start;
    logic [2:0][12:0]     dec_steps_a;
    logic [2:0][12:0]     dec_steps_b;
    logic [2:0][2:0]      dec_period_a;
    logic [2:0][2:0]      dec_period_b;
    logic [2:0][31:0]     dec_mask_a;
    logic [2:0][31:0]     dec_mask_b;
    logic [2:0][23:0]     dec_tail;
    logic [2:0]           dec_busy;
    logic [2:0][15:0]     dec_cycles;
    logic                 pack_start;
    logic                 pack_sdc;
    logic [2:0]           pack_levels;
    logic [2:0][12:0]     pack_steps_a;
    logic [2:0][12:0]     pack_steps_b;
    logic                 pack_done;
    logic [15:0]          frames_decoded;
    logic [15:0]          frames_skipped;
    logic [15:0]          sdc_decoded;
    logic [15:0]          sdc_skipped;
    logic [2:0][15:0]     cycles;
    logic                 decode_running;

    // The sequencer registers its view of usable tables, so a held decode
    // starts two cycles after the tables become usable.
    localparam int DECODE_AFTER_TABLES = 2;

    int errors = 0;
    int wrong_region = 0;

    always #5 core_clk = ~core_clk;

    cdec_frame_sequencer dut (.*);

    // ------------------------------------------------------------------------
    // Configuration copy
    // ------------------------------------------------------------------------

    // The register file loads the copy in the cycle of the take, from the
    // values written before it.
    logic        next_msc_qam64 = 1'b1;
    logic        next_sdc_qam16 = 1'b0;
    logic [11:0] next_n_mux     = 12'd3840;
    logic [11:0] next_n1        = 12'd1000;
    logic [9:0]  next_n_sdc     = 10'd700;

    always @(posedge core_clk) begin
        if (apply_take && apply_pending) begin
            cfg_msc_qam64 <= next_msc_qam64;
            cfg_sdc_qam16 <= next_sdc_qam16;
            cfg_n_mux     <= next_n_mux;
            cfg_n1        <= next_n1;
            cfg_n_sdc     <= next_n_sdc;
        end
    end

    // ------------------------------------------------------------------------
    // Table build of the inverse address blocks
    // ------------------------------------------------------------------------

    // tables_ready is low from reset and falls in the cycle after
    // build_start, and the build takes build_cycles.
    int build_cycles = 40;
    int build_left = 0;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            tables_ready <= 1'b0;
            build_left   <= 0;
        end else if (build_start) begin
            tables_ready <= 1'b0;
            build_left   <= build_cycles;
        end else if (build_left > 1) begin
            build_left   <= build_left - 1;
        end else if (build_left == 1) begin
            build_left   <= 0;
            tables_ready <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Table build checks
    // ------------------------------------------------------------------------

    // Every release of the reset and every take owes one build with the
    // lengths of the copy, within BUILD_LATENCY cycles. A decoder start is
    // a cycle behind the sequencer's decision, so it is checked against the
    // tables of the cycle before: complete, with no build owed or starting
    // and no take.
    localparam int BUILD_LATENCY = 3;

    int          builds = 0;
    int          owed = 0;
    int          owed_cycles = 0;
    bit          reset_before = 1'b1;
    bit          usable = 1'b0;
    bit          usable_before = 1'b0;
    int          blocked_starts = 0;
    logic [12:0] built_a = '0;
    logic [12:0] built_b = '0;
    logic [12:0] built_sdc = '0;
    int          ready_cycle = 0;
    int          first_start_cycle = -1;
    int          cycle = 0;

    always @(posedge core_clk) begin
        int owed_now;
        cycle <= cycle + 1;
        owed_now = owed;
        if (rst_n && reset_before) owed_now++;
        usable = rst_n && tables_ready && owed_now == 0 && !build_start && !apply_take;

        if (dec_start != 3'b000) begin
            if (!usable_before) begin
                $display("ERROR cycle %0d: decoder start %b without complete tables", cycle, dec_start);
                errors++;
                blocked_starts++;
            end
            if (first_start_cycle < 0) first_start_cycle = cycle;
        end

        if (build_start) begin
            builds++;
            if (owed_now == 0) begin
                $display("ERROR cycle %0d: build without a reset or take", cycle);
                errors++;
            end else begin
                owed_now--;
            end
            built_a   = build_xin_a;
            built_b   = build_xin_b;
            built_sdc = build_xin_sdc;
            if (built_a != 13'(2 * cfg_n1) || built_b != 13'(2 * (cfg_n_mux - cfg_n1))
                || built_sdc != 13'(2 * cfg_n_sdc)) begin
                $display("ERROR cycle %0d: build lengths %0d %0d %0d, configuration %0d %0d %0d", cycle,
                         built_a, built_b, built_sdc, 2 * cfg_n1, 2 * (cfg_n_mux - cfg_n1), 2 * cfg_n_sdc);
                errors++;
            end
        end
        if (apply_take) owed_now++;

        owed_cycles = (owed_now > 0) ? owed_cycles + 1 : 0;
        if (owed_cycles > BUILD_LATENCY) begin
            $display("ERROR cycle %0d: no build %0d cycles after a reset or take", cycle, owed_cycles);
            errors++;
            owed_cycles = 0;
        end
        if (usable && !usable_before) ready_cycle = cycle;

        if (!rst_n) begin
            owed_now = 0;
            owed_cycles = 0;
        end
        owed = owed_now;
        usable_before = usable;
        reset_before = !rst_n;
    end

    // ------------------------------------------------------------------------
    // Bit interleavers and inverse address blocks by stream
    // ------------------------------------------------------------------------

    // t0 of each level, 0 for a level without bit interleaving, by stream:
    // MSC 64-QAM, MSC 16-QAM, SDC 16-QAM, SDC QPSK
    localparam int LEVEL_T0 [4][3] = '{'{0, 13, 21}, '{13, 21, 0}, '{13, 21, 0}, '{21, 0, 0}};

    function automatic int stream_of(input bit sdc);
        if (sdc) return cfg_sdc_qam16 ? 2 : 3;
        return cfg_msc_qam64 ? 0 : 1;
    endfunction

    // The block routing must hold for the whole decode.
    bit         routing_held = 1'b0;
    logic [2:0] held_13;
    logic [2:0] held_21;

    always @(posedge core_clk) begin
        if (!decode_running) begin
            routing_held <= 1'b0;
        end else if (routing_held && (inverse_13_reader != held_13 || inverse_21_reader != held_21)) begin
            $display("ERROR block routing %b %b changed in a decode", inverse_13_reader, inverse_21_reader);
            errors++;
            routing_held <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Decoder and packer models
    // ------------------------------------------------------------------------

    int decode_length = 300;
    int routings [4] = '{0, 0, 0, 0};
    int busy_left [3];
    int pack_left;
    string started [$];

    for (genvar k = 0; k < 3; k++) begin : decoder
        always @(posedge core_clk) begin
            if (dec_start[k]) begin
                busy_left[k] <= decode_length + 10 * k;
            end else if (busy_left[k] > 0) begin
                busy_left[k] <= busy_left[k] - 1;
            end
        end
        assign dec_busy[k]   = busy_left[k] > 0;
        assign dec_cycles[k] = 16'(1000 + k);
    end

    // The readers and the packer start in the cycle after the decoders.
    logic [2:0] dec_start_before = '0;

    always @(posedge core_clk) begin
        dec_start_before <= dec_start;
        if (rd_start != dec_start_before) begin
            $display("ERROR reader start pulses %b after decoder start pulses %b", rd_start, dec_start_before);
            errors++;
        end
    end

    always @(posedge core_clk) begin
        pack_done <= 1'b0;
        if (pack_start) begin
            pack_left <= decode_length + 40;
            if (pack_sdc) started.push_back($sformatf("S%0d", pack_levels));
            else started.push_back($sformatf("M%0d:%0d", (rd_base[0] / 160), pack_levels));
            if (dec_start_before != pack_levels || rd_start != pack_levels) begin
                $display("ERROR start pulses %b %b for levels %b", dec_start_before, rd_start, pack_levels);
                errors++;
            end
            check_settings();
        end else if (pack_left > 1) begin
            pack_left <= pack_left - 1;
        end else if (pack_left == 1) begin
            pack_left <= 0;
            pack_done <= 1'b1;
        end
    end

    // The registered reader and packer settings must be in place in the
    // cycle of the start pulses.
    task automatic check_settings();
        int         stream;
        logic [2:0] want_13;
        logic [2:0] want_21;
        stream  = stream_of(pack_sdc);
        want_13 = '0;
        want_21 = '0;
        for (int p = 0; p < 3; p++) begin
            if (pack_levels[p]) begin
                want_13[p] = LEVEL_T0[stream][p] == 13;
                want_21[p] = LEVEL_T0[stream][p] == 21;
            end
        end
        if (inverse_13_reader != want_13 || inverse_21_reader != want_21) begin
            $display("ERROR stream %0d: t0 13 block on readers %b, t0 21 block on %b, expected %b %b",
                     stream, inverse_13_reader, inverse_21_reader, want_13, want_21);
            errors++;
        end
        routing_held <= 1'b1;
        held_13      <= inverse_13_reader;
        held_21      <= inverse_21_reader;
        routings[stream]++;
        if (pack_sdc ? rd_bits_b[0] != built_sdc
                     : rd_bits_a[0] != built_a || rd_bits_b[0] != built_b) begin
            $display("ERROR reader lengths %0d %0d differ from the tables' %0d %0d %0d",
                     rd_bits_a[0], rd_bits_b[0], built_a, built_b, built_sdc);
            errors++;
        end
        for (int p = 0; p < 3; p++) begin
            int          level;
            logic [9:0]  base;
            logic [12:0] bits_a;
            logic [12:0] bits_b;
            logic [1:0]  modulation;
            logic        interleaved;
            if (!pack_levels[p]) continue;
            level = pack_sdc ? 3 + p : p;
            if (pack_sdc) begin
                base        = 10'd960;
                bits_a      = 13'd0;
                bits_b      = 13'(2 * cfg_n_sdc);
                modulation  = cfg_sdc_qam16 ? 2'd1 : 2'd0;
                interleaved = LEVEL_T0[stream][p] != 0;
            end else begin
                base        = rd_base[0];
                bits_a      = 13'(2 * cfg_n1);
                bits_b      = 13'(2 * (cfg_n_mux - cfg_n1));
                modulation  = cfg_msc_qam64 ? 2'd2 : 2'd1;
                interleaved = LEVEL_T0[stream][p] != 0;
            end
            if (rd_base[p] != base || rd_bits_a[p] != bits_a || rd_bits_b[p] != bits_b
                || rd_modulation[p] != modulation || rd_interleaved[p] != interleaved
                || rd_level[p] != 2'(p) || rd_sdc[p] != pack_sdc || base % 160 != 0) begin
                $display("ERROR reader %0d settings %0d %0d %0d %0d %0d %0d at the start", p,
                         rd_base[p], rd_bits_a[p], rd_bits_b[p], rd_modulation[p], rd_interleaved[p], rd_sdc[p]);
                errors++;
            end
            if (pack_steps_a[p] != cfg_steps_a[level] || pack_steps_b[p] != cfg_steps_b[level]
                || dec_steps_a[p] != cfg_steps_a[level] || dec_steps_b[p] != cfg_steps_b[level]) begin
                $display("ERROR level %0d steps %0d %0d at the start", p, pack_steps_a[p], pack_steps_b[p]);
                errors++;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    int frame_number = 0;
    int takes = 0;

    always @(posedge core_clk) if (apply_take) takes++;

    task automatic end_frame(input bit complete);
        @(negedge core_clk);
        frame_end = 1'b1;
        frame_end_complete = complete;
        frame_end_region = 3'((frame_number + wrong_region) % 6);
        @(negedge core_clk);
        frame_end = 1'b0;
        frame_number++;
    endtask

    task automatic pulse_sdc();
        @(negedge core_clk);
        sdc_complete = 1'b1;
        @(negedge core_clk);
        sdc_complete = 1'b0;
    endtask

    task automatic idle(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    // A take at a frame start while nothing is decoded, then frame 0 of the
    // new configuration. The register file drops apply_pending in the cycle
    // after the take, as its acknowledge does.
    task automatic take_at_frame_start();
        apply_pending = 1'b1;
        frame_start_waiting = 1'b1;
        @(posedge core_clk iff apply_take);
        #1;
        apply_pending = 1'b0;
        idle(5);
        frame_start_waiting = 1'b0;
        frame_number = 0;
    endtask

    task automatic wait_for_tables(input int limit);
        for (int i = 0; i < limit && !usable; i++) begin
            @(negedge core_clk);
        end
    endtask

    task automatic expect_value(input string what, input int got, input int want);
        if (got != want) begin
            $display("ERROR %s: %0d, expected %0d", what, got, want);
            errors++;
        end else begin
            $display("%-44s %0d", what, got);
        end
    endtask

    task automatic expect_order(input string want);
        string got;
        got = "";
        foreach (started[i]) got = {got, started[i], " "};
        if (got != want) begin
            $display("ERROR decode order \"%s\", expected \"%s\"", got, want);
            errors++;
        end else begin
            $display("decode order %s", got);
        end
        started.delete();
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    initial begin
        if ($test$plusargs("corrupt")) wrong_region = 1;
        for (int i = 0; i < 5; i++) begin
            cfg_steps_a[i] = 13'(100 + i);
            cfg_steps_b[i] = 13'(200 + i);
        end
        repeat (3) @(negedge core_clk);
        rst_n = 1'b1;

        // configuration before any frame is taken at once
        apply_pending = 1'b1;
        idle(3);
        apply_pending = 1'b0;
        idle(3);
        expect_value("takes before the first frame", takes, 1);

        // long interleaver: the first four multiplex frames are skipped
        frame_seen = 1'b1;
        for (int n = 0; n < 8; n++) begin
            end_frame(1'b1);
            idle(400);
        end
        expect_value("frames skipped", int'(frames_skipped), 4);
        expect_value("frames decoded", int'(frames_decoded), 4);
        expect_order("M0:7 M1:7 M2:7 M3:7 ");
        expect_value("readers' part A bits", int'(rd_bits_a[1]), 2000);
        expect_value("readers' part B bits", int'(rd_bits_b[2]), 5680);
        expect_value("cycles of decoder 2", int'(cycles[2]), 1002);

        // an incomplete frame spoils the five multiplex frames that hold it
        end_frame(1'b0);
        for (int n = 0; n < 6; n++) begin
            end_frame(1'b1);
            idle(400);
        end
        expect_value("frames skipped after an incomplete one", int'(frames_skipped), 4 + 5);
        expect_order("M3:7 M4:7 ");

        // a spoiled region skips its frame
        @(negedge core_clk);
        spoil = 1'b1;
        spoil_region = 3'((frame_number - 4 + 6) % 6);
        @(negedge core_clk);
        spoil = 1'b0;
        end_frame(1'b1);
        idle(400);
        expect_value("frames skipped after a spoil", int'(frames_skipped), 10);
        expect_order("");

        // SDC due during an MSC decode waits; MSC due during an SDC decode waits
        end_frame(1'b1);
        idle(10);
        pulse_sdc();
        expect_value("SDC waits while MSC runs", int'(sdc_busy && decode_running && !pack_sdc), 1);
        idle(400);
        end_frame(1'b1);
        idle(5);
        expect_value("MSC waits while SDC runs", int'(decode_running && pack_sdc && region_busy == 6'b000010), 1);
        idle(800);
        expect_order("M0:7 S1 M1:7 ");
        expect_value("SDC blocks decoded", int'(sdc_decoded), 1);

        // SDC with 16-QAM uses decoders 0 and 1 and the SDC level settings.
        // Only the mode changes here, so the tables stay as built.
        cfg_sdc_qam16 = 1'b1;
        pulse_sdc();
        idle(3);
        expect_value("SDC level 1 steps on decoder 1", int'(dec_steps_b[1]), 204);
        expect_value("SDC levels 0 and 1 interleaved", int'(rd_interleaved), 3'b011);
        idle(400);
        expect_order("S3 ");

        // a take waits for a frame start while nothing is decoded, and loads
        // new lengths
        next_sdc_qam16 = 1'b1;
        next_n_mux     = 12'd3000;
        next_n1        = 12'd500;
        next_n_sdc     = 10'd600;
        end_frame(1'b1);
        idle(5);
        apply_pending = 1'b1;
        frame_start_waiting = 1'b1;
        idle(5);
        expect_value("no take while a decode runs", int'(decode_running && !hold_frame_start), 1);
        idle(400);
        expect_value("frame start held for the take", int'(hold_frame_start), 1);
        expect_value("takes", takes, 2);
        idle(3);
        expect_value("builds after reset release and two takes", builds, 3);
        expect_value("part A length built", int'(built_a), 1000);
        expect_value("part B length built", int'(built_b), 5000);
        expect_value("SDC length built", int'(built_sdc), 1200);
        apply_pending = 1'b0;
        idle(5);
        frame_start_waiting = 1'b0;
        frame_number = 0;
        for (int n = 0; n < 6; n++) begin
            end_frame(1'b1);
            idle(400);
        end
        expect_order("M2:7 M0:7 M1:7 ");
        expect_value("frames decoded", int'(frames_decoded), 11);
        expect_value("SDC blocks decoded", int'(sdc_decoded), 2);

        // A take of 16-QAM MSC and QPSK SDC with new lengths. An SDC block
        // that completes in the first cycle after the take, while the old
        // tables still read ready, and a frame that becomes due during the
        // build both wait for the new tables.
        next_msc_qam64 = 1'b0;
        next_sdc_qam16 = 1'b0;
        next_n_mux     = 12'd2000;
        next_n1        = 12'd300;
        next_n_sdc     = 10'd400;
        build_cycles   = 2500;
        fork
            take_at_frame_start();
            begin
                @(posedge core_clk iff apply_take);
                @(negedge core_clk);
                sdc_complete = 1'b1;
                @(negedge core_clk);
                sdc_complete = 1'b0;
            end
        join
        expect_value("takes", takes, 3);
        expect_value("builds after the 16-QAM take", builds, 4);
        expect_value("part A length built", int'(built_a), 600);
        expect_value("part B length built", int'(built_b), 3400);
        expect_value("SDC length built", int'(built_sdc), 800);
        first_start_cycle = -1;
        for (int n = 0; n < 5; n++) begin
            end_frame(1'b1);
            idle(100);
        end
        expect_value("tables ready during the build", int'(tables_ready), 0);
        expect_value("decodes held during the build", int'(decode_running || first_start_cycle >= 0), 0);
        expect_value("MSC and SDC due during the build", int'(region_busy == 6'b000001 && sdc_busy), 1);
        wait_for_tables(4000);
        idle(1000);
        expect_value("cycles from usable tables to the held decode", first_start_cycle - ready_cycle, DECODE_AFTER_TABLES);
        expect_order("S1 M0:3 ");

        // A reset in mid-decode: a build follows its release, and the next
        // decode waits for it.
        build_cycles = 600;
        end_frame(1'b1);
        idle(50);
        expect_value("decode running before the reset", int'(decode_running), 1);
        expect_order("M1:3 ");
        rst_n = 1'b0;
        idle(3);
        rst_n = 1'b1;
        frame_number = 0;
        first_start_cycle = -1;
        idle(5);
        expect_value("builds after the reset", builds, 5);
        expect_value("tables ready after the reset", int'(tables_ready), 0);
        for (int n = 0; n < 5; n++) begin
            end_frame(1'b1);
            idle(30);
        end
        expect_value("decode held after the reset", int'(decode_running || first_start_cycle >= 0), 0);
        wait_for_tables(2000);
        idle(800);
        expect_value("cycles from usable tables to the held decode", first_start_cycle - ready_cycle, DECODE_AFTER_TABLES);
        expect_order("M0:3 ");

        $display("routings checked: MSC 64-QAM %0d, MSC 16-QAM %0d, SDC 16-QAM %0d, SDC QPSK %0d",
                 routings[0], routings[1], routings[2], routings[3]);
        foreach (routings[i]) begin
            if (routings[i] == 0) begin
                $display("ERROR stream %0d never decoded", i);
                errors++;
            end
        end
        $display("builds %0d, decoder starts without tables %0d", builds, blocked_starts);

        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #10ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
