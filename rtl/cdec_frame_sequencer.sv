// ============================================================================
// cdec_frame_sequencer.sv : frame tracking, decode order and status
// ============================================================================

module cdec_frame_sequencer (
    input  logic                 core_clk,
    input  logic                 rst_n,
    input  logic                 input_running,

    // configuration copy
    input  logic                 apply_pending,
    output logic                 apply_take,
    input  logic                 cfg_msc_qam64,
    input  logic                 cfg_sdc_qam16,
    input  logic                 cfg_long_interleave,
    input  logic [11:0]          cfg_n_mux,
    input  logic [11:0]          cfg_n1,
    input  logic [9:0]           cfg_n_sdc,
    input  logic [4:0][12:0]     cfg_steps_a,
    input  logic [4:0][12:0]     cfg_steps_b,
    input  logic [4:0][2:0]      cfg_period_a,
    input  logic [4:0][2:0]      cfg_period_b,
    input  logic [4:0][31:0]     cfg_mask_a,
    input  logic [4:0][31:0]     cfg_mask_b,
    input  logic [4:0][23:0]     cfg_tail,

    // cell writer
    output logic                 writer_restart,
    output logic                 hold_frame_start,
    output logic [5:0]           region_busy,
    output logic                 sdc_busy,
    input  logic                 frame_start_waiting,
    input  logic                 frame_seen,
    input  logic                 frame_end,
    input  logic                 frame_end_complete,
    input  logic [2:0]           frame_end_region,
    input  logic                 sdc_complete,
    input  logic                 sdc_discard,
    input  logic                 spoil,
    input  logic [2:0]           spoil_region,

    // level readers
    output logic [2:0]           rd_start,
    output logic [2:0]           rd_stop,
    output logic [2:0][9:0]      rd_base,
    output logic [2:0]           rd_interleaved,
    output logic [2:0]           rd_sdc,
    output logic [2:0][12:0]     rd_bits_a,
    output logic [2:0][12:0]     rd_bits_b,
    output logic [2:0][1:0]      rd_modulation,
    output logic [2:0][1:0]      rd_level,

    // inverse address blocks: tables, and the reader each block serves
    output logic                 build_start,
    output logic [12:0]          build_xin_a,
    output logic [12:0]          build_xin_b,
    output logic [12:0]          build_xin_sdc,
    input  logic                 tables_ready,
    output logic [2:0]           inverse_13_reader,
    output logic [2:0]           inverse_21_reader,

    // decoders
    output logic [2:0]           dec_start,
    output logic [2:0][12:0]     dec_steps_a,
    output logic [2:0][12:0]     dec_steps_b,
    output logic [2:0][2:0]      dec_period_a,
    output logic [2:0][2:0]      dec_period_b,
    output logic [2:0][31:0]     dec_mask_a,
    output logic [2:0][31:0]     dec_mask_b,
    output logic [2:0][23:0]     dec_tail,
    input  logic [2:0]           dec_busy,
    input  logic [2:0][15:0]     dec_cycles,

    // output packer
    output logic                 pack_start,
    output logic                 pack_sdc,
    output logic [2:0]           pack_levels,
    output logic [2:0][12:0]     pack_steps_a,
    output logic [2:0][12:0]     pack_steps_b,
    input  logic                 pack_done,

    // status
    output logic [15:0]          frames_decoded,
    output logic [15:0]          frames_skipped,
    output logic [15:0]          sdc_decoded,
    output logic [15:0]          sdc_skipped,
    output logic [2:0][15:0]     cycles,
    output logic                 decode_running
);

    localparam logic [1:0] QPSK  = 2'd0;
    localparam logic [1:0] QAM16 = 2'd1;
    localparam logic [1:0] QAM64 = 2'd2;

    localparam logic [9:0] SDC_BASE = 10'd960;

    localparam int QUEUE_DEPTH = 6;

    logic restarting;
    logic tables_usable;

    // ------------------------------------------------------------------------
    // Decode state
    // ------------------------------------------------------------------------

    logic        msc_pending;
    logic [2:0]  msc_pending_region;
    logic [2:0]  queue_count;
    logic [QUEUE_DEPTH-1:0][2:0] queue_region;
    logic [5:0]  queue_busy;
    logic        sdc_pending;
    logic [2:0]  sdc_ahead;
    logic        active;
    logic        active_sdc;
    logic [2:0]  active_region;
    logic [2:0]  active_levels;
    logic        packer_finished;
    logic [2:0]  settle;
    logic        decode_idle;
    logic        start_msc;
    logic        start_sdc;
    logic        finish;
    logic        msc_due;
    logic        sdc_due;
    logic [5:0]  queue_busy_next;
    logic        sdc_pending_next;
    logic        active_next;
    logic        active_sdc_next;
    logic [2:0]  active_region_next;
    logic [5:0]  region_busy_next;
    logic        sdc_busy_next;

    typedef enum logic [1:0] {
        TAKE_IDLE  = 2'd0,
        TAKE_PULSE = 2'd1,
        TAKE_WAIT  = 2'd2
    } take_state_t;

    take_state_t take_state;

    assign decode_idle    = !active && !msc_pending && !sdc_pending;
    assign decode_running = active;

    // ------------------------------------------------------------------------
    // Configuration take
    // ------------------------------------------------------------------------

    // The copy is taken at a frame start while nothing is decoded or waiting,
    // or at once before the first frame start since the restart. The frame
    // start that triggers the take is held, and then begins frame 0 of the
    // new configuration.
    logic take_now;

    assign take_now = take_state == TAKE_IDLE
                   && apply_pending
                   && decode_idle
                   && (!frame_seen || frame_start_waiting);

    assign hold_frame_start = take_state != TAKE_IDLE || (apply_pending && decode_idle);

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            take_state <= TAKE_IDLE;
        end else begin
            case (take_state)
                TAKE_IDLE: begin
                    if (take_now) begin
                        take_state <= TAKE_PULSE;
                    end
                end
                TAKE_PULSE: begin
                    take_state <= TAKE_WAIT;
                end
                default: begin
                    if (!apply_pending) begin
                        take_state <= TAKE_IDLE;
                    end
                end
            endcase
        end
    end

    assign apply_take     = take_state == TAKE_PULSE;
    assign writer_restart = apply_take;
    assign restarting     = apply_take || !input_running;

    // ------------------------------------------------------------------------
    // Transmission frames
    // ------------------------------------------------------------------------

    logic [3:0]  history;
    logic [2:0]  frames_ended;
    logic [5:0]  spoiled;
    logic        window_complete;
    logic        window_started;
    logic [3:0]  take_wrap;
    logic [2:0]  take_region;
    logic        take_decode;
    logic        take_spoiled;

    // Frame n ends: multiplex frame n - D + 1 is decoded when frames n - D + 1
    // to n all arrived complete since the restart and none of its cells was
    // dropped. The writer reports a drop of the frame's last cell in the cycle
    // of frame_end, before it reaches spoiled, so the take also reads spoil.
    always_comb begin
        if (cfg_long_interleave) begin
            window_complete = frame_end_complete && history == 4'b1111;
            window_started  = frames_ended >= 3'd4;
            take_wrap       = 4'(frame_end_region) + 4'd2;
        end else begin
            window_complete = frame_end_complete;
            window_started  = 1'b1;
            take_wrap       = 4'(frame_end_region);
        end
        if (take_wrap >= 4'd6) begin
            take_wrap = take_wrap - 4'd6;
        end
        take_region  = take_wrap[2:0];
        take_spoiled = spoiled[take_region] || (spoil && spoil_region == take_region);
        take_decode  = window_complete && window_started && !take_spoiled;
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            history      <= '0;
            frames_ended <= '0;
            spoiled      <= '0;
        end else if (restarting) begin
            history      <= '0;
            frames_ended <= '0;
            spoiled      <= '0;
        end else begin
            if (frame_end) begin
                history      <= {history[2:0], frame_end_complete};
                frames_ended <= frames_ended == 3'd7 ? 3'd7 : frames_ended + 3'd1;
            end
            // A take ends its multiplex frame: the region starts clean for
            // the next one, also when the frame's last cell was dropped.
            for (int r = 0; r < 6; r++) begin
                if (frame_end && take_region == 3'(r)) begin
                    spoiled[r] <= 1'b0;
                end else if (spoil && spoil_region == 3'(r)) begin
                    spoiled[r] <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pending and active decodes
    // ------------------------------------------------------------------------

    // Decodes run one at a time, in the order in which they became due, and
    // the next one waits until the packer has drained the output regions and
    // the inverse address tables are complete. Due MSC frames wait in a
    // queue, and a waiting SDC block goes after the sdc_ahead frames that
    // were due before it.
    assign msc_pending        = queue_count != 3'd0;
    assign msc_pending_region = queue_region[0];

    assign start_msc = !active && take_state == TAKE_IDLE && tables_usable && msc_pending
                    && (!sdc_pending || sdc_ahead != 3'd0);
    assign start_sdc = !active && take_state == TAKE_IDLE && tables_usable && sdc_pending && !start_msc;
    // The decoders raise dec_busy a few cycles after their start, so the end
    // of a decode is not looked for until settle has run out.
    assign finish    = active && settle == 3'd0 && packer_finished && dec_busy == 3'b000;

    assign msc_due = frame_end && !restarting && take_decode;
    assign sdc_due = sdc_complete && !restarting;

    // next pending and active state
    always_comb begin
        queue_busy_next = queue_busy;
        if (start_msc) begin
            queue_busy_next[msc_pending_region] = 1'b0;
        end
        if (msc_due) begin
            queue_busy_next[take_region] = 1'b1;
        end
        sdc_pending_next        = sdc_due || (sdc_pending && !start_sdc);
        active_next             = start_msc || start_sdc || (active && !finish);
        active_sdc_next         = start_msc ? 1'b0 : (start_sdc ? 1'b1 : active_sdc);
        active_region_next      = start_msc ? msc_pending_region : active_region;
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count  <= '0;
            queue_region <= '0;
            queue_busy   <= '0;
            sdc_pending  <= 1'b0;
            sdc_ahead    <= '0;
        end else begin
            queue_count <= queue_count + 3'(msc_due) - 3'(start_msc);
            if (start_msc) begin
                for (int q = 0; q < QUEUE_DEPTH - 1; q++) begin
                    queue_region[q] <= queue_region[q + 1];
                end
            end
            if (msc_due) begin
                queue_region[queue_count - 3'(start_msc)] <= take_region;
            end
            queue_busy  <= queue_busy_next;
            sdc_pending <= sdc_pending_next;
            if (sdc_due) begin
                sdc_ahead <= queue_count - 3'(start_msc);
            end else if (start_msc && sdc_pending) begin
                sdc_ahead <= sdc_ahead - 3'd1;
            end
        end
    end

    // Each queued frame holds its region busy, so with all six queued every
    // further cell is dropped and no frame can fall due.
    assert property (@(posedge core_clk) disable iff (!rst_n)
        msc_due |-> queue_count != 3'(QUEUE_DEPTH) || start_msc);

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            active          <= 1'b0;
            active_sdc      <= 1'b0;
            active_region   <= '0;
            active_levels   <= '0;
            packer_finished <= 1'b0;
            settle          <= '0;
        end else begin
            if (settle != 3'd0) begin
                settle <= settle - 3'd1;
            end
            if (start_msc || start_sdc) begin
                settle <= 3'd7;
            end
            active        <= active_next;
            active_sdc    <= active_sdc_next;
            active_region <= active_region_next;
            if (start_msc) begin
                active_levels   <= cfg_msc_qam64 ? 3'b111 : 3'b011;
                packer_finished <= 1'b0;
            end else if (start_sdc) begin
                active_levels   <= cfg_sdc_qam16 ? 3'b011 : 3'b001;
                packer_finished <= 1'b0;
            end else if (finish) begin
                active_levels   <= '0;
            end else if (pack_done) begin
                packer_finished <= 1'b1;
            end
        end
    end

    // The busy flags leave from flops, loaded from the next pending and
    // active state, because the writer's drop decision behind them is long.
    always_comb begin
        region_busy_next = queue_busy_next;
        if (active_next && !active_sdc_next) begin
            region_busy_next[active_region_next] = 1'b1;
        end
        sdc_busy_next = sdc_pending_next || (active_next && active_sdc_next);
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            region_busy <= '0;
            sdc_busy    <= 1'b0;
        end else begin
            region_busy <= region_busy_next;
            sdc_busy    <= sdc_busy_next;
        end
    end

    // ------------------------------------------------------------------------
    // Start and stop pulses
    // ------------------------------------------------------------------------

    logic [2:0] start_levels;

    always_comb begin
        start_levels = '0;
        if (start_msc) begin
            start_levels = cfg_msc_qam64 ? 3'b111 : 3'b011;
        end else if (start_sdc) begin
            start_levels = cfg_sdc_qam16 ? 3'b011 : 3'b001;
        end
    end

    // The readers and the packer start a cycle after the decoders, from flops
    // of their own, because each start fans out widely inside its unit and
    // the decoders lie far away.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_start  <= '0;
            rd_start   <= '0;
            rd_stop    <= '0;
            pack_start <= 1'b0;
        end else begin
            dec_start  <= start_levels;
            rd_start   <= dec_start;
            rd_stop    <= finish ? active_levels : 3'b000;
            pack_start <= dec_start != 3'b000;
        end
    end

    // ------------------------------------------------------------------------
    // Level settings of the active decode
    // ------------------------------------------------------------------------

    // The copy changes only at a take, which waits for an idle decoder, so
    // these selections are stable for a whole decode. The register file
    // takes an N1 above N_MUX as N_MUX.
    logic [12:0] msc_bits_a;
    logic [12:0] msc_bits_b;
    logic [12:0] sdc_bits;

    always_comb begin
        msc_bits_a = {cfg_n1, 1'b0};
        msc_bits_b = {cfg_n_mux - cfg_n1, 1'b0};
        sdc_bits   = {2'b00, cfg_n_sdc, 1'b0};
    end

    always_comb begin
        for (int p = 0; p < 3; p++) begin
            if (active_sdc && p < 2) begin
                dec_steps_a[p]  = cfg_steps_a[3 + p];
                dec_steps_b[p]  = cfg_steps_b[3 + p];
                dec_period_a[p] = cfg_period_a[3 + p];
                dec_period_b[p] = cfg_period_b[3 + p];
                dec_mask_a[p]   = cfg_mask_a[3 + p];
                dec_mask_b[p]   = cfg_mask_b[3 + p];
                dec_tail[p]     = cfg_tail[3 + p];
            end else begin
                dec_steps_a[p]  = cfg_steps_a[p];
                dec_steps_b[p]  = cfg_steps_b[p];
                dec_period_a[p] = cfg_period_a[p];
                dec_period_b[p] = cfg_period_b[p];
                dec_mask_a[p]   = cfg_mask_a[p];
                dec_mask_b[p]   = cfg_mask_b[p];
                dec_tail[p]     = cfg_tail[p];
            end
        end
    end

    // Reader and packer settings are registered as the decode starts, so
    // that they reach the readers and the packer straight from flops. They
    // are in place from the cycle of dec_start on.
    logic [9:0]       read_base;
    logic [12:0]      read_bits_a;
    logic [12:0]      read_bits_b;
    logic [1:0]       read_modulation;
    logic [2:0]       read_interleaved;
    logic [2:0]       read_inverse_13;
    logic [2:0]       read_inverse_21;
    logic             pack_sdc_q;
    logic [2:0][12:0] pack_steps_a_q;
    logic [2:0][12:0] pack_steps_b_q;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_base        <= '0;
            read_bits_a      <= '0;
            read_bits_b      <= '0;
            read_modulation  <= '0;
            read_interleaved <= '0;
            read_inverse_13  <= '0;
            read_inverse_21  <= '0;
            pack_sdc_q       <= 1'b0;
            pack_steps_a_q   <= '0;
            pack_steps_b_q   <= '0;
        end else if (start_msc) begin
            read_base        <= 10'(msc_pending_region * 10'd160);
            read_bits_a      <= msc_bits_a;
            read_bits_b      <= msc_bits_b;
            read_modulation  <= cfg_msc_qam64 ? QAM64 : QAM16;
            read_interleaved <= cfg_msc_qam64 ? 3'b110 : 3'b011;
            read_inverse_13  <= cfg_msc_qam64 ? 3'b010 : 3'b001;
            read_inverse_21  <= cfg_msc_qam64 ? 3'b100 : 3'b010;
            pack_sdc_q       <= 1'b0;
            for (int p = 0; p < 3; p++) begin
                pack_steps_a_q[p] <= cfg_steps_a[p];
                pack_steps_b_q[p] <= cfg_steps_b[p];
            end
        end else if (start_sdc) begin
            read_base        <= SDC_BASE;
            read_bits_a      <= '0;
            read_bits_b      <= sdc_bits;
            read_modulation  <= cfg_sdc_qam16 ? QAM16 : QPSK;
            read_interleaved <= cfg_sdc_qam16 ? 3'b011 : 3'b001;
            read_inverse_13  <= cfg_sdc_qam16 ? 3'b001 : 3'b000;
            read_inverse_21  <= cfg_sdc_qam16 ? 3'b010 : 3'b001;
            pack_sdc_q       <= 1'b1;
            for (int p = 0; p < 2; p++) begin
                pack_steps_a_q[p] <= cfg_steps_a[3 + p];
                pack_steps_b_q[p] <= cfg_steps_b[3 + p];
            end
        end
    end

    always_comb begin
        for (int p = 0; p < 3; p++) begin
            rd_level[p]       = 2'(p);
            rd_base[p]        = read_base;
            rd_bits_a[p]      = read_bits_a;
            rd_bits_b[p]      = read_bits_b;
            rd_modulation[p]  = read_modulation;
            rd_interleaved[p] = read_interleaved[p];
            rd_sdc[p]         = pack_sdc_q;
            pack_steps_a[p]   = pack_steps_a_q[p];
            pack_steps_b[p]   = pack_steps_b_q[p];
        end
    end

    assign pack_sdc          = pack_sdc_q;
    assign pack_levels       = active_levels;
    assign inverse_13_reader = read_inverse_13;
    assign inverse_21_reader = read_inverse_21;

    // ------------------------------------------------------------------------
    // Inverse address tables
    // ------------------------------------------------------------------------

    // The tables are built at every restart of the core domain: the release
    // of its reset (chip reset, core soft reset, or the end of a BIST run,
    // which holds the core in reset) and every configuration take. The
    // request waits a cycle for the copy that the take loads, so the build
    // reads the configuration of the decodes that follow. The blocks lower
    // tables_ready only in the cycle after build_start, so the request and
    // the start hold decodes off themselves.
    logic build_request;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            build_request <= 1'b1;
            build_start   <= 1'b0;
            build_xin_a   <= '0;
            build_xin_b   <= '0;
            build_xin_sdc <= '0;
        end else begin
            build_request <= apply_take;
            build_start   <= build_request;
            if (build_request) begin
                build_xin_a   <= msc_bits_a;
                build_xin_b   <= msc_bits_b;
                build_xin_sdc <= sdc_bits;
            end
        end
    end

    // Taken into a flop, because the decode start reaches every setting of a
    // decode. The blocks hold tables_ready low from the cycle after
    // build_start, and a take is followed by TAKE_WAIT, so the flop is low in
    // every cycle in which a decode could otherwise start on stale tables.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            tables_usable <= 1'b0;
        end else begin
            tables_usable <= tables_ready && !build_request && !build_start;
        end
    end

    // ------------------------------------------------------------------------
    // Status counters
    // ------------------------------------------------------------------------

    logic [2:0] busy_before;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_decoded <= '0;
            frames_skipped <= '0;
            sdc_decoded    <= '0;
            sdc_skipped    <= '0;
            cycles         <= '0;
            busy_before    <= '0;
        end else begin
            if (finish && !active_sdc) begin
                frames_decoded <= frames_decoded + 16'd1;
            end
            if (finish && active_sdc) begin
                sdc_decoded <= sdc_decoded + 16'd1;
            end
            if (frame_end && !restarting && !take_decode) begin
                frames_skipped <= frames_skipped + 16'd1;
            end
            if (sdc_discard && !restarting) begin
                sdc_skipped <= sdc_skipped + 16'd1;
            end
            busy_before <= dec_busy;
            for (int p = 0; p < 3; p++) begin
                if (busy_before[p] && !dec_busy[p]) begin
                    cycles[p] <= dec_cycles[p];
                end
            end
        end
    end

endmodule
