// ============================================================================
// cdec_output_packer.sv : multiplex order, energy dispersal and bytes
// ============================================================================

module cdec_output_packer (
    input  logic                 core_clk,
    input  logic                 rst_n,

    // frame sequencer
    input  logic                 start,
    input  logic                 sdc,
    input  logic [2:0]           levels,
    input  logic [2:0][12:0]     steps_a,
    input  logic [2:0][12:0]     steps_b,
    output logic                 done,

    // decoded words
    input  logic [2:0][63:0]     dec_data,
    input  logic [2:0]           dec_last,
    input  logic [2:0]           dec_valid,
    output logic [2:0]           dec_ready,

    // bank arbiter, requester 1
    output logic                 req_valid,
    output logic                 req_write,
    output logic [2:0]           req_bank,
    output logic [9:0]           req_addr,
    output logic [63:0]          req_wdata,
    output logic [63:0]          req_wmask,
    input  logic                 req_grant,
    input  logic                 rsp_valid,
    input  logic [63:0]          rsp_data,

    // output FIFO write side
    output logic                 fifo_wr_en,
    output logic [9:0]           fifo_wr_data,
    input  logic                 fifo_full
);

    localparam logic [1:0] TAG_SDC = 2'b01;
    localparam logic [1:0] TAG_A   = 2'b10;
    localparam logic [1:0] TAG_B   = 2'b11;

    localparam logic [9:0] BASE_L1     = 10'd990;
    localparam logic [9:0] BASE_L2     = 10'd1006;
    localparam logic [7:0] CAPACITY_L1 = 8'd96;
    localparam logic [7:0] CAPACITY_L2 = 8'd108;

    localparam logic [2:0] SEGMENT_NONE  = 3'd6;
    localparam logic [2:0] SEGMENT_START = 3'd7;

    logic running;

    // ------------------------------------------------------------------------
    // Segments: levels 0 to 2 of part A, then of part B
    // ------------------------------------------------------------------------

    // The SDC has one part, so its levels are placed in the part B segments
    // with the whole level stream. Segment bits run from first to end - 1 of
    // the level's decoded stream.
    logic [5:0]        segment_valid;
    logic [5:0]        segment_present;
    logic [6:0][13:0]  segment_first;
    logic [6:0][13:0]  segment_end;
    logic [6:0][13:0]  segment_length;

    always_comb begin
        segment_first[SEGMENT_NONE]  = '0;
        segment_end[SEGMENT_NONE]    = '0;
        segment_length[SEGMENT_NONE] = '0;
        for (int k = 0; k < 3; k++) begin
            segment_first[k]      = '0;
            segment_end[k]        = 14'(steps_a[k]);
            segment_length[k]     = 14'(steps_a[k]);
            segment_present[k]    = !sdc && levels[k] && steps_a[k] != 13'd0;
            segment_first[3 + k]  = sdc ? 14'd0 : 14'(steps_a[k]);
            segment_end[3 + k]    = 14'(steps_a[k]) + 14'(steps_b[k]);
            segment_length[3 + k] = sdc ? segment_end[3 + k] : 14'(steps_b[k]);
            segment_present[3 + k] = levels[k] && segment_length[3 + k] != 14'd0;
        end
    end

    // The settings are in place in the cycle of start and constant during
    // the decode, so the segments present are taken once.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_valid <= '0;
        end else if (start) begin
            segment_valid <= segment_present;
        end
    end

    // The segment after a given one, or the first after a start
    function automatic logic [2:0] next_segment(input logic [5:0] valid, input logic [2:0] after);
        logic [2:0] found;
        found = SEGMENT_NONE;
        for (int s = 5; s >= 0; s--) begin
            if (valid[s] && (after == SEGMENT_START || 3'(s) > after)) begin
                found = 3'(s);
            end
        end
        return found;
    endfunction

    function automatic logic [1:0] level_of(input logic [2:0] segment);
        return segment >= 3'd3 ? 2'(segment - 3'd3) : segment[1:0];
    endfunction

    // ------------------------------------------------------------------------
    // Output region writes of decoders 1 and 2
    // ------------------------------------------------------------------------

    // One word register serves both decoders, decoder 1 first. Each finishes
    // a word in at least 128 cycles, so the other waits a few cycles at most.
    // Only one decoder is offered ready in a cycle, chosen from a flop, so
    // the word register loads without waiting for the decoders' valid flags,
    // which arrive late over the long wires from the partitions.
    logic              hold_turn;
    logic              hold_select;
    logic              hold_empty_next;
    logic              hold_valid;
    logic              hold_second;
    logic [63:0]       hold_data;
    logic              hold_last;
    logic [7:0]        hold_index;
    logic [2:0]        hold_bank;
    logic [9:0]        hold_addr;
    logic              hold_inside;
    logic [2:1][7:0]   next_index;
    logic [2:1][2:0]   next_bank;
    logic [2:1][9:0]   next_addr;
    logic [2:1][7:0]   written;
    logic [2:1]        written_last;
    logic              take_first;
    logic              take_second;
    logic              write_pending;
    logic              write_grant;
    logic              retire;

    assign dec_ready[1]  = !hold_valid && !hold_turn;
    assign dec_ready[2]  = !hold_valid && hold_turn;
    assign take_first    = dec_valid[1] && dec_ready[1];
    assign take_second   = dec_valid[2] && dec_ready[2];

    // Words beyond a region's size are taken and not written, so that a
    // configuration above the limits never reaches another region.
    assign hold_inside   = hold_index < (hold_second ? CAPACITY_L2 : CAPACITY_L1);
    assign write_pending = hold_valid && hold_inside;
    assign retire        = hold_valid && (!hold_inside || write_grant);

    // Decoder 2 is offered when decoder 1 had no word in the cycle before.
    // The word select is a flop of its own, equal to hold_turn whenever the
    // register is empty, so that the wide select does not load the
    // handshake.
    assign hold_empty_next = start || (hold_valid ? retire : !(take_first || take_second));

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_turn   <= 1'b0;
            hold_select <= 1'b0;
        end else begin
            hold_turn <= !dec_valid[1];
            if (hold_empty_next) begin
                hold_select <= !dec_valid[1];
            end
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid  <= 1'b0;
            hold_second <= 1'b0;
            hold_data   <= '0;
            hold_last   <= 1'b0;
            hold_index  <= '0;
            hold_bank   <= '0;
            hold_addr   <= '0;
        end else if (start) begin
            hold_valid  <= 1'b0;
        end else if (!hold_valid) begin
            hold_valid  <= take_first || take_second;
            hold_second <= hold_select;
            hold_data   <= hold_select ? dec_data[2] : dec_data[1];
            hold_last   <= hold_select ? dec_last[2] : dec_last[1];
            hold_index  <= hold_select ? next_index[2] : next_index[1];
            hold_bank   <= hold_select ? next_bank[2] : next_bank[1];
            hold_addr   <= hold_select ? next_addr[2] : next_addr[1];
        end else if (retire) begin
            hold_valid  <= 1'b0;
        end
    end

    for (genvar k = 1; k <= 2; k++) begin : region_store
        logic take;
        logic done_here;

        assign take      = k == 1 ? take_first : take_second;
        assign done_here = retire && hold_second == (k == 2);

        always_ff @(posedge core_clk or negedge rst_n) begin
            if (!rst_n) begin
                next_index[k]   <= '0;
                next_bank[k]    <= '0;
                next_addr[k]    <= '0;
                written[k]      <= '0;
                written_last[k] <= 1'b0;
            end else if (start) begin
                next_index[k]   <= '0;
                next_bank[k]    <= '0;
                next_addr[k]    <= k == 1 ? BASE_L1 : BASE_L2;
                written[k]      <= '0;
                written_last[k] <= 1'b0;
            end else begin
                if (take) begin
                    next_index[k] <= next_index[k] + 8'd1;
                    if (next_bank[k] == 3'd5) begin
                        next_bank[k] <= 3'd0;
                        next_addr[k] <= next_addr[k] + 10'd1;
                    end else begin
                        next_bank[k] <= next_bank[k] + 3'd1;
                    end
                end
                if (done_here) begin
                    written[k] <= hold_index + 8'd1;
                    if (hold_last) begin
                        written_last[k] <= 1'b1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output region reads, in segment order
    // ------------------------------------------------------------------------

    // The issue side walks the segments a step ahead of the extraction and
    // passes over those of level 0, whose words come from decoder 0.
    logic [2:0]        issue_segment;
    logic [2:0]        issue_after;
    logic [7:0]        issue_word;
    logic [7:0]        issue_last_word;
    logic [1:0]        issue_level;
    logic              issue_region;
    logic              issue_ready;
    logic [13:0]       issue_end;
    logic              issue_advance;
    logic              issue_next_ready;
    logic [2:0]        issue_next_segment;
    logic [7:0]        issue_next_word;
    logic [7:0]        issue_next_last_word;
    logic              read_pending;
    logic              read_grant;
    logic [7:0]        read_word;
    logic [19:0]       read_scaled;
    logic [7:0]        read_row;
    logic [2:0]        read_bank;
    logic [9:0]        read_addr;
    logic              region_full;
    logic [63:0]       region_word;
    logic              region_pop;

    assign issue_level  = level_of(issue_segment);
    assign issue_region = running && issue_segment < SEGMENT_NONE && issue_level != 2'd0;
    assign issue_after  = next_segment(segment_valid, issue_segment);
    assign issue_end    = segment_end[issue_after] - 14'd1;

    always_comb begin
        issue_ready = 1'b0;
        if (issue_level == 2'd1) begin
            issue_ready = issue_word < written[1] || written_last[1];
        end else if (issue_level == 2'd2) begin
            issue_ready = issue_word < written[2] || written_last[2];
        end

        // Reads beyond a region's size return its last word.
        read_word = issue_word;
        if (issue_level == 2'd1 && issue_word >= CAPACITY_L1) begin
            read_word = CAPACITY_L1 - 8'd1;
        end else if (issue_level == 2'd2 && issue_word >= CAPACITY_L2) begin
            read_word = CAPACITY_L2 - 8'd1;
        end
        read_scaled = 20'(read_word) * 20'd683;
        read_row    = 8'(read_scaled >> 12);
        read_bank   = 3'(read_word - 8'(read_row * 8'd6));
        read_addr   = (issue_level == 2'd1 ? BASE_L1 : BASE_L2) + 10'(read_row);
    end

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------

    // The request leaves from flops, so that the region and issue logic stays
    // out of the arbiter's grant paths. The register is loaded only while it
    // is empty, so a request is never changed before its grant. A write
    // waits at most for a read that was already requested. One word is read
    // at a time. A word lasts at least 16 cycles at the output rate of a
    // byte every two cycles, and the output FIFO covers the seven cycles
    // until the next word returns.
    logic        read_wanted;

    assign read_wanted = issue_region && issue_ready && issue_next_ready && !region_full && !read_pending;
    assign write_grant = req_valid && req_write && req_grant;
    assign read_grant  = req_valid && !req_write && req_grant;
    assign req_wdata   = hold_data;
    assign req_wmask   = '1;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
            req_write <= 1'b0;
            req_bank  <= '0;
            req_addr  <= '0;
        end else if (start) begin
            req_valid <= 1'b0;
        end else if (req_valid) begin
            if (req_grant) begin
                req_valid <= 1'b0;
            end
        end else if (write_pending) begin
            req_valid <= 1'b1;
            req_write <= 1'b1;
            req_bank  <= hold_bank;
            req_addr  <= hold_addr;
        end else if (read_wanted) begin
            req_valid <= 1'b1;
            req_write <= 1'b0;
            req_bank  <= read_bank;
            req_addr  <= read_addr;
        end
    end

    // The segment after the current one and its word range are prepared a
    // cycle ahead, and a segment is left only when they are ready. Reads
    // wait for them too, so the grant of a segment's last word always finds
    // them ready. They are loaded in every cycle, to keep the grant out of
    // their enables, and are ready a cycle after each change of segment.
    assign issue_advance = running && issue_segment != SEGMENT_NONE && issue_next_ready
                        && (!issue_region || (read_grant && issue_word == issue_last_word));

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_next_ready     <= 1'b0;
            issue_next_segment   <= SEGMENT_NONE;
            issue_next_word      <= '0;
            issue_next_last_word <= '0;
        end else begin
            issue_next_ready     <= !start && !issue_advance;
            issue_next_segment   <= issue_after;
            issue_next_word      <= 8'(segment_first[issue_after] >> 6);
            issue_next_last_word <= 8'(issue_end >> 6);
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_segment   <= SEGMENT_NONE;
            issue_word      <= '0;
            issue_last_word <= '0;
        end else if (start) begin
            issue_segment   <= SEGMENT_START;
        end else if (issue_advance) begin
            issue_segment   <= issue_next_segment;
            issue_word      <= issue_next_word;
            issue_last_word <= issue_next_last_word;
        end else if (read_grant) begin
            issue_word      <= issue_word + 8'd1;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            region_full  <= 1'b0;
            region_word  <= '0;
        end else begin
            if (read_grant) begin
                read_pending <= 1'b1;
            end else if (rsp_valid) begin
                read_pending <= 1'b0;
            end
            if (rsp_valid) begin
                region_full <= 1'b1;
                region_word <= rsp_data;
            end else if (region_pop) begin
                region_full <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bit extraction
    // ------------------------------------------------------------------------

    // Up to eight bits a cycle are cut from the current word, never across a
    // word or a segment. Segment lengths follow from the level settings, which
    // stay constant during a decode.
    //
    // Decoder 0's word is read where the decoder holds it, and dec_ready[0]
    // pops it in the cycle after its last bits are taken, from a flop. The
    // word is not used in that cycle.
    logic [2:0]   segment;
    logic [1:0]   level;
    logic [5:0]   offset;
    logic [13:0]  segment_left;
    logic         zero_taken;
    logic         zero_present;
    logic         zero_pop;
    logic         zero_done;
    logic         zero_empty;
    logic [1:0]       chunk_fill;
    logic [1:0][7:0]  chunk_queue_bits;
    logic [1:0][3:0]  chunk_queue_count;
    logic [1:0]       chunk_queue_part_end;
    logic [1:0][1:0]  chunk_queue_tag;
    logic             chunk_valid;
    logic [7:0]       chunk_bits;
    logic [3:0]       chunk_count;
    logic             chunk_part_end;
    logic [1:0]       chunk_tag;
    logic             chunk_accept;
    logic             chunk_slot;

    logic         word_present;
    logic [63:0]  word;
    logic [3:0]   take_count;
    logic [5:0]   offset_step;
    logic [13:0]  left_step;
    logic [5:0]   take_step;
    logic [5:0]   take_change;
    logic [7:0]   window;
    logic         segment_over;
    logic         word_over;
    logic [2:0]   segment_after;
    logic         part_over;
    logic         segment_change;
    logic         next_ready;
    logic [2:0]   next_segment_q;
    logic [5:0]   next_offset;
    logic [13:0]  next_length;
    logic         next_part_over;
    logic         extract;

    // A level 0 without steps gives no word, not even a last one.
    assign zero_empty    = steps_a[0] == 13'd0 && steps_b[0] == 13'd0;

    assign level         = level_of(segment);
    assign segment_after = next_segment(segment_valid, segment);
    assign part_over     = segment_after == SEGMENT_NONE || (segment_after >= 3'd3) != (segment >= 3'd3);
    assign zero_present  = dec_valid[0] && !zero_taken;
    assign dec_ready[0]  = zero_taken;

    always_comb begin
        if (level == 2'd0) begin
            word_present = zero_present;
            word         = dec_data[0];
        end else begin
            word_present = region_full;
            word         = region_word;
        end
        window = 8'((word << offset) >> 56) & ~(8'hFF >> take_count);
    end

    // The take count and both end flags are held in flops beside offset and
    // segment_left, and are loaded with the values for whichever pair those
    // registers load next. The candidates come from flops only, so the
    // segment change drives a 3-to-1 select and no longer the count logic.
    function automatic logic [5:0] take_of(input logic [5:0] from, input logic [13:0] left);
        logic [6:0] room;
        logic [3:0] count;
        room  = 7'd64 - 7'(from);
        count = 4'd8;
        if (left < 14'd8) begin
            count = 4'(left);
        end
        if (room < 7'(count)) begin
            count = 4'(room);
        end
        return {count, left == 14'(count), 7'(from) + 7'(count) == 7'd64};
    endfunction

    assign offset_step = offset + 6'(take_count);
    assign left_step   = segment_left - 14'(take_count);
    assign take_step   = take_of(offset_step, left_step);
    assign take_change = take_of(next_offset, next_length);

    // Chunks wait in a queue of two, whose room is judged before this
    // cycle's accept, to keep the byte assembly out of the extraction logic.
    assign extract = running && segment < SEGMENT_NONE && word_present && chunk_fill != 2'd2 && next_ready;

    assign chunk_valid    = chunk_fill != 2'd0;
    assign chunk_bits     = chunk_queue_bits[0];
    assign chunk_count    = chunk_queue_count[0];
    assign chunk_part_end = chunk_queue_part_end[0];
    assign chunk_tag      = chunk_queue_tag[0];
    assign chunk_slot     = chunk_fill == 2'd0 || (chunk_fill == 2'd1 && chunk_accept);

    // The segment that follows is prepared a cycle ahead, as on the issue
    // side, so that a segment change loads it from flops.
    assign segment_change = next_ready && ((running && segment == SEGMENT_START) || (extract && segment_over));

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_ready     <= 1'b0;
            next_segment_q <= SEGMENT_NONE;
            next_offset    <= '0;
            next_length    <= '0;
            next_part_over <= 1'b0;
        end else if (start || segment_change) begin
            next_ready     <= 1'b0;
        end else begin
            next_ready     <= 1'b1;
            next_segment_q <= segment_after;
            next_offset    <= segment_first[segment_after][5:0];
            next_length    <= segment_length[segment_after];
            next_part_over <= part_over;
        end
    end

    // Decoder 0's word stays in the decoder across the end of part A,
    // because the rest of it belongs to part B. After the last segment any
    // words left over from decoder 0 are discarded up to its last one.
    always_comb begin
        zero_pop   = 1'b0;
        region_pop = 1'b0;
        if (extract && (word_over || segment_over)) begin
            if (level == 2'd0) begin
                zero_pop = word_over || segment >= 3'd3;
            end else begin
                region_pop = 1'b1;
            end
        end
        if (running && segment == SEGMENT_NONE && !zero_done && zero_present) begin
            zero_pop = 1'b1;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            running        <= 1'b0;
            segment        <= SEGMENT_NONE;
            offset         <= '0;
            segment_left   <= '0;
            take_count     <= '0;
            segment_over   <= 1'b1;
            word_over      <= 1'b0;
            zero_taken     <= 1'b0;
            zero_done      <= 1'b0;
        end else if (start) begin
            running        <= 1'b1;
            segment        <= SEGMENT_START;
            zero_taken     <= 1'b0;
            zero_done      <= zero_empty;
        end else begin
            zero_taken <= zero_pop;
            if (zero_taken && dec_last[0]) begin
                zero_done <= 1'b1;
            end
            if (segment_change) begin
                segment      <= next_segment_q;
                offset       <= next_offset;
                segment_left <= next_length;
                {take_count, segment_over, word_over} <= take_change;
            end
            if (extract && !segment_over) begin
                offset       <= offset_step;
                segment_left <= left_step;
                {take_count, segment_over, word_over} <= take_step;
            end
            if (done) begin
                running <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            chunk_fill           <= '0;
            chunk_queue_bits     <= '0;
            chunk_queue_count    <= '0;
            chunk_queue_part_end <= '0;
            chunk_queue_tag      <= '0;
        end else if (start) begin
            chunk_fill           <= '0;
        end else begin
            if (chunk_accept) begin
                chunk_queue_bits[0]     <= chunk_queue_bits[1];
                chunk_queue_count[0]    <= chunk_queue_count[1];
                chunk_queue_part_end[0] <= chunk_queue_part_end[1];
                chunk_queue_tag[0]      <= chunk_queue_tag[1];
            end
            if (extract) begin
                chunk_queue_bits[!chunk_slot]     <= window;
                chunk_queue_count[!chunk_slot]    <= take_count;
                chunk_queue_part_end[!chunk_slot] <= segment_over && next_part_over;
                chunk_queue_tag[!chunk_slot]      <= sdc ? TAG_SDC : (segment >= 3'd3 ? TAG_B : TAG_A);
            end
            chunk_fill <= chunk_fill + 2'(extract) - 2'(chunk_accept);
        end
    end

    // ------------------------------------------------------------------------
    // Energy dispersal and byte assembly
    // ------------------------------------------------------------------------

    logic [15:0]     buffer;
    logic [4:0]      buffer_count;
    logic            buffer_flush;
    logic [1:0]      buffer_tag;
    logic [8:0]      prbs;
    logic [7:0]      prbs_bits;
    logic [8:0][8:0] prbs_state;
    logic [1:0]      queue_count;
    logic [1:0][7:0] queue_byte;
    logic [1:0][1:0] queue_tag;
    logic            queue_pop;
    logic            emit_free;
    logic            emit;
    logic [15:0]     rest;
    logic [4:0]      rest_count;
    logic            rest_flush;
    logic [7:0]      scrambled;

    // energy dispersal, x^9 + x^5 + 1, eight bits ahead
    always_comb begin
        logic [8:0] register;
        logic       bit_out;
        register      = prbs;
        prbs_state[0] = register;
        for (int i = 0; i < 8; i++) begin
            bit_out           = register[8] ^ register[4];
            register          = {register[7:0], bit_out};
            prbs_bits[7 - i]  = bit_out;
            prbs_state[i + 1] = register;
        end
    end

    // A byte leaves when eight bits are held, or with zero fill when its part
    // has ended. Bits of a new part wait until the old part has left. Bytes
    // wait in a queue of two, whose room is judged before this cycle's write
    // into the output FIFO, to keep the FIFO's full flag out of the
    // extraction logic.
    assign queue_pop = queue_count != 2'd0 && !fifo_full;

    always_comb begin
        emit_free    = queue_count != 2'd2;
        emit         = emit_free && (buffer_count >= 5'd8 || (buffer_flush && buffer_count != 5'd0));
        rest         = emit ? buffer << 8 : buffer;
        rest_count   = buffer_count;
        if (emit) begin
            rest_count = buffer_count >= 5'd8 ? buffer_count - 5'd8 : 5'd0;
        end
        rest_flush   = buffer_flush && rest_count != 5'd0;
        chunk_accept = chunk_valid && !rest_flush && rest_count <= 5'd7;
        scrambled    = (chunk_bits ^ prbs_bits) & ~(8'hFF >> chunk_count);
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer       <= '0;
            buffer_count <= '0;
            buffer_flush <= 1'b0;
            buffer_tag   <= '0;
            prbs         <= 9'h1FF;
        end else if (start) begin
            buffer       <= '0;
            buffer_count <= '0;
            buffer_flush <= 1'b0;
            prbs         <= 9'h1FF;
        end else begin
            if (chunk_accept) begin
                buffer       <= rest | (16'({scrambled, 8'h00}) >> rest_count);
                buffer_count <= rest_count + 5'(chunk_count);
                buffer_flush <= chunk_part_end;
                buffer_tag   <= chunk_tag;
                prbs         <= prbs_state[chunk_count];
            end else begin
                buffer       <= rest;
                buffer_count <= rest_count;
                buffer_flush <= rest_flush;
            end
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= '0;
            queue_byte  <= '0;
            queue_tag   <= '0;
        end else begin
            if (queue_pop) begin
                queue_byte[0] <= queue_byte[1];
                queue_tag[0]  <= queue_tag[1];
            end
            if (emit) begin
                if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
                    queue_byte[0] <= buffer[15:8];
                    queue_tag[0]  <= buffer_tag;
                end else begin
                    queue_byte[1] <= buffer[15:8];
                    queue_tag[1]  <= buffer_tag;
                end
            end
            queue_count <= queue_count + 2'(emit) - 2'(queue_pop);
        end
    end

    assign done = running && segment == SEGMENT_NONE && zero_done && !chunk_valid
               && buffer_count == 5'd0 && queue_count == 2'd0 && !region_full && !read_pending;

    assign fifo_wr_en   = queue_pop;
    assign fifo_wr_data = {queue_tag[0], queue_byte[0]};

endmodule
