// ============================================================================
// cdec_cell_writer.sv : cell framing and deinterleaving bank writes
// ============================================================================

module cdec_cell_writer (
    input  logic        core_clk,
    input  logic        rst_n,

    // input FIFO read side
    input  logic        input_running,
    input  logic [17:0] fifo_rd_data,
    input  logic        fifo_empty,
    output logic        fifo_rd_en,

    // configuration copy
    input  logic        cfg_long_interleave,
    input  logic [11:0] cfg_n_mux,
    input  logic [9:0]  cfg_n_sdc,

    // frame sequencer
    input  logic        restart,
    input  logic        hold_frame_start,
    input  logic [5:0]  region_busy,
    input  logic        sdc_busy,
    output logic        frame_start_waiting,
    output logic        frame_seen,
    output logic        frame_end,
    output logic        frame_end_complete,
    output logic [2:0]  frame_end_region,
    output logic        sdc_complete,
    output logic        sdc_discard,
    output logic        spoil,
    output logic [2:0]  spoil_region,

    // bank arbiter, requester 0
    output logic        req_valid,
    output logic        req_write,
    output logic [2:0]  req_bank,
    output logic [9:0]  req_addr,
    output logic [63:0] req_wdata,
    output logic [63:0] req_wmask,
    input  logic        req_grant,

    // status
    output logic [15:0] cells_dropped
);

    localparam logic [1:0] MARKER_MSC   = 2'b01;
    localparam logic [1:0] MARKER_SDC   = 2'b10;
    localparam logic [1:0] MARKER_START = 2'b11;

    localparam logic [9:0] SDC_BASE = 10'd960;

    // ------------------------------------------------------------------------
    // Framing state
    // ------------------------------------------------------------------------

    logic        started;
    logic        in_frame;
    logic [11:0] msc_count;
    logic [2:0]  gamma;
    logic [2:0]  frames_since;
    logic [2:0]  region_now;
    logic [9:0]  sdc_count;
    logic        sdc_closed;
    logic        sdc_spoiled;
    logic        generator_fresh;

    logic        restarting;
    logic        input_stopped;

    // The read side's reset is taken into a flop of its own, because its net
    // reaches the whole read side of the FIFO. The FIFO shows empty while in
    // reset and for several cycles after, so the late cycle is never seen.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_stopped <= 1'b1;
        end else begin
            input_stopped <= !input_running;
        end
    end

    assign restarting = restart || input_stopped;

    // ------------------------------------------------------------------------
    // Cell permutation
    // ------------------------------------------------------------------------

    logic        generator_start;
    logic        generator_advance;
    logic        generator_valid;
    logic [12:0] generator_value;
    logic        position_ready;

    // Cells arrive one in four cycles at most, so the generator can take a
    // cycle for every skipped value.
    cdec_permutation #(
        .T0 (5)
    ) u_permutation (
        .core_clk (core_clk),
        .rst_n    (rst_n),
        .xin      ({1'b0, cfg_n_mux}),
        .start    (generator_start),
        .advance  (generator_advance),
        .valid    (generator_valid),
        .value    (generator_value)
    );

    // An N_MUX of 0 never gives a position, and its cells are not written.
    // The compare is registered to keep the subtractor's borrow chain, which
    // synthesis shares with it, out of the take logic. The copy changes only
    // at a take, which restarts the writer, and in the cycle after a restart
    // no cell can be written and the generator cannot move, so the one-cycle
    // lag is never seen.
    logic msc_cells_none;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            msc_cells_none <= 1'b1;
        end else begin
            msc_cells_none <= cfg_n_mux == 12'd0;
        end
    end

    assign position_ready = generator_valid || msc_cells_none;

    // ------------------------------------------------------------------------
    // Cell at the FIFO head
    // ------------------------------------------------------------------------

    logic [1:0]  head_marker;
    logic [15:0] head_cell;
    logic        head_start;
    logic        head_sdc;
    logic        queue_room;
    logic        take;

    assign head_marker = fifo_rd_data[17:16];
    assign head_cell   = fifo_rd_data[15:0];
    assign head_start  = !fifo_empty && head_marker == MARKER_START;
    assign head_sdc    = head_marker == MARKER_SDC;

    assign frame_start_waiting = head_start;
    assign frame_seen          = started;

    // A frame start waits for the sequencer's hold and for a fresh start of
    // the permutation, and an MSC cell of a frame waits for its position.
    logic head_ready;

    always_comb begin
        head_ready = 1'b1;
        if (head_marker == MARKER_START) begin
            head_ready = !hold_frame_start && generator_fresh && position_ready;
        end else if (head_marker == MARKER_MSC && started && in_frame) begin
            head_ready = position_ready;
        end
    end

    assign take       = !fifo_empty && queue_room && head_ready && !restarting;
    assign fifo_rd_en = take;

    assign generator_start = head_start && !generator_fresh && !hold_frame_start && !restarting;

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    logic        msc_cell;
    logic [2:0]  cell_gamma;
    logic [2:0]  cell_frames;
    logic [2:0]  cell_region;
    logic [11:0] cell_count;
    logic [3:0]  region_wrap;
    logic [2:0]  region_next;
    logic [2:0]  region_start;
    logic [2:0]  region_continue;
    logic [2:0]  region_sum;
    logic        cell_last;
    logic        cell_current;
    logic        decide_write;
    logic        decide_drop;
    logic        decide_spoil;
    logic        decide_frame_end;
    logic        decide_complete;
    logic [2:0]  decide_end_region;
    logic        decide_sdc_complete;
    logic        decide_sdc_discard;
    logic        decide_sdc;
    logic [11:0] decide_position;

    // The region of the cell is formed from the framing state alone, for a
    // frame start and for a following cell, and the head's marker only
    // selects between the two, to keep the FIFO head off the modulo-6 sum.
    always_comb begin
        region_next  = region_now == 3'd5 ? 3'd0 : region_now + 3'd1;
        region_start = !started ? 3'd0 : region_next;
        region_wrap  = cfg_long_interleave ? 4'(region_now) + 4'd6 - 4'(gamma) : 4'(region_now);
        if (region_wrap >= 4'd6) begin
            region_wrap = region_wrap - 4'd6;
        end
        region_continue = region_wrap[2:0];
    end

    // Frame and index of the cell, with a frame start beginning a new frame
    always_comb begin
        msc_cell    = 1'b0;
        cell_gamma  = gamma;
        cell_frames = frames_since;
        cell_region = region_now;
        cell_count  = msc_count;
        if (head_marker == MARKER_START) begin
            msc_cell    = 1'b1;
            cell_gamma  = 3'd0;
            cell_count  = 12'd0;
            cell_frames = !started ? 3'd0 : (frames_since == 3'd7 ? 3'd7 : frames_since + 3'd1);
            cell_region = region_start;
        end else if (head_marker == MARKER_MSC && started && in_frame) begin
            msc_cell = 1'b1;
        end
        region_sum   = head_marker == MARKER_START ? region_start : region_continue;
        cell_last    = cell_count + 12'd1 == cfg_n_mux;
        cell_current = !(cfg_long_interleave && cell_frames < cell_gamma);
    end

    always_comb begin
        decide_write        = 1'b0;
        decide_drop         = 1'b0;
        decide_spoil        = 1'b0;
        decide_frame_end    = 1'b0;
        decide_complete     = 1'b0;
        decide_end_region   = region_now;
        decide_sdc_complete = 1'b0;
        decide_sdc_discard  = 1'b0;
        decide_sdc          = 1'b0;
        decide_position     = generator_value[11:0];

        if (head_marker == MARKER_START) begin
            // an unfinished frame ends incomplete
            if (started && in_frame) begin
                decide_frame_end = 1'b1;
            end
            if (started && !sdc_closed && (sdc_count != 10'd0 || sdc_spoiled)) begin
                decide_sdc_discard = 1'b1;
            end
        end

        if (msc_cell) begin
            if (cell_last) begin
                decide_frame_end  = 1'b1;
                decide_complete   = 1'b1;
                decide_end_region = cell_region;
            end
            // cells of multiplex frames that began before the restart are
            // neither written nor counted
            if (cell_current && region_busy[region_sum]) begin
                decide_drop  = 1'b1;
                decide_spoil = 1'b1;
            end else if (cell_current && !msc_cells_none) begin
                decide_write = 1'b1;
            end
        end else if (head_marker == MARKER_SDC && started) begin
            if (sdc_closed || sdc_count >= cfg_n_sdc) begin
                decide_drop = 1'b1;
            end else if (sdc_busy) begin
                decide_drop = 1'b1;
            end else begin
                decide_write    = 1'b1;
                decide_sdc      = 1'b1;
                decide_position = {2'b00, sdc_count};
                if (sdc_count + 10'd1 == cfg_n_sdc) begin
                    decide_sdc_complete = 1'b1;
                end
            end
        end else begin
            // drop word from the port, cells before the first frame start,
            // and MSC cells beyond N_MUX
            decide_drop = 1'b1;
        end
    end

    assign generator_advance = take && msc_cell && position_ready && !msc_cells_none;

    // ------------------------------------------------------------------------
    // Framing state update
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            started         <= 1'b0;
            in_frame        <= 1'b0;
            msc_count       <= '0;
            gamma           <= '0;
            frames_since    <= '0;
            region_now      <= '0;
            sdc_count       <= '0;
            sdc_closed      <= 1'b0;
            sdc_spoiled     <= 1'b0;
            generator_fresh <= 1'b0;
        end else if (restarting) begin
            started         <= 1'b0;
            in_frame        <= 1'b0;
            msc_count       <= '0;
            gamma           <= '0;
            frames_since    <= '0;
            region_now      <= '0;
            sdc_count       <= '0;
            sdc_closed      <= 1'b0;
            sdc_spoiled     <= 1'b0;
            generator_fresh <= 1'b0;
        end else begin
            if (generator_start) begin
                generator_fresh <= 1'b1;
            end
            if (take) begin
                if (head_marker == MARKER_START) begin
                    started         <= 1'b1;
                    frames_since    <= cell_frames;
                    region_now      <= cell_region;
                    sdc_count       <= '0;
                    sdc_closed      <= 1'b0;
                    sdc_spoiled     <= 1'b0;
                    generator_fresh <= 1'b0;
                end
                if (msc_cell) begin
                    in_frame  <= !cell_last;
                    msc_count <= cell_count + 12'd1;
                    gamma     <= cell_gamma == 3'd4 ? 3'd0 : cell_gamma + 3'd1;
                end
                if (decide_sdc) begin
                    sdc_count <= sdc_count + 10'd1;
                    if (decide_sdc_complete) begin
                        sdc_closed <= 1'b1;
                    end
                end
                if (head_sdc && started && sdc_busy && !sdc_closed && sdc_count < cfg_n_sdc) begin
                    sdc_spoiled <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank address
    // ------------------------------------------------------------------------

    // Word w of a region lies in bank w mod 6 at base + w / 6. With
    // w = 2 h + b, that is bank 2 (h mod 3) + b at base + h / 3, and the
    // product h * 683 / 2048 equals h / 3 for every h below 512.
    logic [9:0]  word;
    logic [8:0]  word_half;
    logic [19:0] word_scaled;
    logic [9:0]  word_row;
    logic [2:0]  word_bank;
    logic [9:0]  region_base;

    always_comb begin
        word        = decide_position[11:2];
        word_half   = word[9:1];
        word_scaled = 20'(word_half) * 20'd683;
        word_row    = 10'(word_scaled >> 11);
        word_bank   = {2'(word_half - 9'(word_row * 10'd3)), word[0]};
        region_base = decide_sdc ? SDC_BASE : 10'(region_sum * 10'd160);
    end

    // ------------------------------------------------------------------------
    // Request queue
    // ------------------------------------------------------------------------

    // Two entries, head in entry 0. A cell is taken while the queue held
    // fewer than two entries at the clock edge, so that the grant reaches
    // only the queue's own enables and never take. The writer wins every
    // bank it asks for, so the second entry is used only if that changes.
    typedef struct packed {
        logic        write;
        logic        drop;
        logic        spoil;
        logic [2:0]  spoil_region;
        logic        frame_end;
        logic        complete;
        logic [2:0]  end_region;
        logic        sdc_complete;
        logic        sdc_discard;
        logic [2:0]  bank;
        logic [9:0]  addr;
        logic [15:0] soft_cell;
        logic [1:0]  lane;
    } request_t;

    request_t    arriving;
    request_t    entry [2];
    logic [1:0]  entry_valid;
    logic        retire;
    logic [1:0]  remaining;

    assign queue_room = !entry_valid[1];
    assign retire     = entry_valid[0] && (!entry[0].write || req_grant);
    assign remaining  = 2'(entry_valid[0]) + 2'(entry_valid[1]) - 2'(retire);

    always_comb begin
        arriving.write        = decide_write;
        arriving.drop         = decide_drop;
        arriving.spoil        = decide_spoil;
        arriving.spoil_region = region_sum;
        arriving.frame_end    = decide_frame_end;
        arriving.complete     = decide_complete;
        arriving.end_region   = decide_frame_end && !decide_complete ? region_now : decide_end_region;
        arriving.sdc_complete = decide_sdc_complete;
        arriving.sdc_discard  = decide_sdc_discard;
        arriving.bank         = word_bank;
        arriving.addr         = region_base + word_row;
        arriving.soft_cell    = head_cell;
        arriving.lane         = decide_position[1:0];
    end

    // The entries load the head's fields whenever they hold nothing that
    // stays, so that the head's decision reaches only the valid flags.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
            entry[0]    <= '0;
            entry[1]    <= '0;
        end else begin
            if (!entry_valid[0] || retire) begin
                entry[0] <= entry_valid[1] ? entry[1] : arriving;
            end
            if (!entry_valid[1] || retire) begin
                entry[1] <= arriving;
            end

            case (remaining + 2'(take))
                2'd0:    entry_valid <= 2'b00;
                2'd1:    entry_valid <= 2'b01;
                default: entry_valid <= 2'b11;
            endcase
        end
    end

    assert property (@(posedge core_clk) disable iff (!rst_n) entry_valid != 2'b10);

    assign req_valid = entry_valid[0] && entry[0].write;
    assign req_write = 1'b1;
    assign req_bank  = entry[0].bank;
    assign req_addr  = entry[0].addr;
    assign req_wdata = {4{entry[0].soft_cell}};
    assign req_wmask = 64'hFFFF << {entry[0].lane, 4'd0};

    // ------------------------------------------------------------------------
    // Events, when the cell's write has been granted
    // ------------------------------------------------------------------------

    assign frame_end          = retire && entry[0].frame_end;
    assign frame_end_complete = entry[0].complete;
    assign frame_end_region   = entry[0].end_region;
    assign sdc_complete       = retire && entry[0].sdc_complete;
    assign sdc_discard        = retire && entry[0].sdc_discard;
    assign spoil              = retire && entry[0].spoil;
    assign spoil_region       = entry[0].spoil_region;

    // ------------------------------------------------------------------------
    // Dropped cells
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            cells_dropped <= '0;
        end else if (retire && entry[0].drop) begin
            cells_dropped <= cells_dropped + 16'd1;
        end
    end

endmodule
