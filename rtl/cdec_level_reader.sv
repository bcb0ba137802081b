// ============================================================================
// cdec_level_reader.sv : coded-order soft bits of one level
// ============================================================================

module cdec_level_reader #(
    // inverse addresses taken a cycle; 2 for level 0 (16-QAM at rate 1/3
    // needs 1.5), 1 for levels 1 and 2 at rates of 1/2 and above
    parameter int LANES        = 2,
    // cycles from a bank grant to its data on rsp_data
    parameter int READ_LATENCY = 3
) (
    input  logic             core_clk,
    input  logic             rst_n,

    // from the frame sequencer, held from rd_start to rd_stop
    input  logic             rd_start,
    input  logic             rd_stop,
    input  logic [9:0]       rd_base,
    input  logic             rd_interleaved,
    input  logic             rd_sdc,
    input  logic [12:0]      rd_bits_a,
    input  logic [12:0]      rd_bits_b,
    input  logic [1:0]       rd_modulation,
    input  logic [1:0]       rd_level,

    // address stream of the inverse address block routed to this reader
    output logic             addr_start,
    output logic [1:0]       addr_part,
    output logic [12:0]      addr_xin,
    output logic [1:0]       addr_advance,
    input  logic [1:0]       addr_count,
    input  logic [1:0][12:0] addr_value,

    // two read ports to the bank arbiter, data READ_LATENCY cycles after the
    // grant
    output logic [1:0]       req_valid,
    output logic [1:0][2:0]  req_bank,
    output logic [1:0][9:0]  req_addr,
    input  logic [1:0]       req_grant,
    input  logic [1:0]       rsp_valid,
    input  logic [1:0][63:0] rsp_data,

    // to the decoder
    output logic [7:0]       soft_data,
    output logic [1:0]       soft_count,
    input  logic             soft_ready
);

    // Reads are issued out of order from a pool, and their data is put back
    // in coded order in a ring of slots, one channel bit a slot, or one cell
    // a slot for a level read by words.
    //
    // Only reader 0 reads by words (level 0 of 64-QAM), and only reader 0
    // takes two addresses a cycle (level 0 of 16-QAM and of the SDC), so a
    // reader of one lane is built without the word path.
    localparam bit WORDS      = LANES == 2;
    localparam int SLOTS      = 16;
    localparam int SLOT_BITS  = $clog2(SLOTS);
    localparam int SEQ_BITS   = 6;

    // Six pool entries let two ports a cycle pick around each other's banks;
    // one address a cycle needs three.
    localparam int POOL       = (LANES == 1) ? 3 : 6;

    // Start and stop are taken into flops here with the settings of the
    // decode, and the reader acts on them a cycle later, because they reach
    // most of its flops. Only the offered count is cleared at once, so that
    // nothing is offered in the cycle after rd_start or rd_stop.
    logic        clear;
    logic        restart;
    logic        start;
    logic        running;
    logic        live;
    logic        live_next;
    logic        interleaved;
    logic        interleaved_q;
    logic        sdc;
    logic        ring_interleaved;
    logic        ring_interleaved_q;
    logic [1:0]  modulation;
    logic [1:0]  level;
    logic [9:0]  base;
    logic [12:0] bits_a;
    logic [12:0] bits_b;

    assign clear       = rd_start | rd_stop;
    assign live_next   = !clear && (start || (running && !restart));
    assign interleaved      = !WORDS || interleaved_q;
    assign ring_interleaved = !WORDS || ring_interleaved_q;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            restart       <= 1'b0;
            start         <= 1'b0;
            interleaved_q <= 1'b0;
            sdc           <= 1'b0;
            modulation    <= '0;
            level         <= '0;
            base          <= '0;
            bits_a        <= '0;
            bits_b        <= '0;
        end else begin
            restart <= clear;
            start   <= rd_start;
            if (rd_start) begin
                interleaved_q <= rd_interleaved;
                sdc           <= rd_sdc;
                modulation    <= rd_modulation;
                level         <= rd_level;
                base          <= rd_base;
                bits_a        <= rd_bits_a;
                bits_b        <= rd_bits_b;
            end
        end
    end

    // live is running outside the cycle of a restart, in a flop of its own
    // beside the widely loaded restart
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            live    <= 1'b0;
        end else begin
            if (start) begin
                running <= 1'b1;
            end else if (restart) begin
                running <= 1'b0;
            end
            live <= live_next;
        end
    end

    // The slot ring and the head have their own copy of the level's flag,
    // taken a cycle later, because one flop could not reach both them and
    // the read pool in time. The copies differ only in the restart cycle,
    // in which the ring and the head are cleared.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_interleaved_q <= 1'b0;
        end else if (start) begin
            ring_interleaved_q <= interleaved_q;
        end
    end

    // A reader of one lane serves levels 1 and 2 only. They are bit
    // interleaved in every mode, and at their lowest code rates (1/2 and 3/4)
    // their decoders take at most one channel bit a cycle.
    assert property (@(posedge core_clk) disable iff (!rst_n)
        !(rd_start && !WORDS) || rd_interleaved || (rd_bits_a == 13'd0 && rd_bits_b == 13'd0));

    // ========================================================================
    // Coded bit order
    // ========================================================================

    // ------------------------------------------------------------------------
    // Inverse addresses, restarted for part B
    // ------------------------------------------------------------------------

    // The block takes the part and its length only with addr_start, and
    // part_left holds the length of the part in exactly that cycle. The SDC
    // is part B of its decode and has tables of its own.
    logic        address_start;
    logic        part_b;
    logic        interleaved_active;
    logic [12:0] part_left;
    logic        part_one;
    logic        part_two;
    logic        part_end;
    logic [1:0]  take_count;

    assign addr_start   = address_start;
    assign addr_part    = sdc ? 2'd2 : {1'b0, part_b};
    assign addr_xin     = part_left;
    assign addr_advance = take_count;

    // ------------------------------------------------------------------------
    // Stage 1: cell and slot sequence of each read
    // ------------------------------------------------------------------------

    // A read of an interleaved level serves one channel bit (info = the
    // component, 1 for Q). A read by words serves info + 1 cells from its lane.
    logic [1:0]                 stage_valid;
    logic [11:0]                stage_cell [2];
    logic [1:0]                 stage_info [2];
    logic [SEQ_BITS-1:0]        stage_seq;
    logic                       stage_free;
    logic                       stage_accept;

    logic [SEQ_BITS-1:0]        alloc_seq;
    logic [11:0]                word_cell;
    logic [11:0]                word_left;
    logic [2:0]                 word_count;
    logic [11:0]                part_base_cell;

    assign stage_free     = (stage_valid == 2'b00) || stage_accept;
    assign part_base_cell = part_b ? bits_a[12:1] : 12'd0;

    // The block's count in the cycle of a start still belongs to the part
    // before, so nothing is taken then.
    always_comb begin
        take_count = 2'd0;
        if (interleaved_active && !address_start && addr_count != 2'd0 && stage_free) begin
            take_count = (LANES == 1 || addr_count == 2'd1 || part_one) ? 2'd1 : 2'd2;
        end
    end

    // The flags stand for the length compares, to keep them out of the
    // block's advance and of the part's own update.
    assign part_end = part_one || (part_two && take_count == 2'd2);

    assert property (@(posedge core_clk) disable iff (!rst_n) part_one == (part_left == 13'd1));
    assert property (@(posedge core_clk) disable iff (!rst_n) part_two == (part_left == 13'd2));
    assert property (@(posedge core_clk) disable iff (!rst_n)
        take_count == 2'd0 || part_end == (part_left == 13'(take_count)));
    assert property (@(posedge core_clk) disable iff (!rst_n) addr_advance <= addr_count);

    always_comb begin
        logic [2:0] room;
        room = 3'd4 - {1'b0, word_cell[1:0]};
        if (word_left < 12'(room)) begin
            word_count = word_left[2:0];
        end else begin
            word_count = room;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid        <= '0;
            for (int lane = 0; lane < 2; lane++) begin
                stage_cell[lane] <= '0;
                stage_info[lane] <= '0;
            end
            stage_seq          <= '0;
            alloc_seq          <= '0;
            address_start      <= 1'b0;
            part_b             <= 1'b0;
            interleaved_active <= 1'b0;
            part_left          <= '0;
            part_one           <= 1'b0;
            part_two           <= 1'b0;
            word_cell          <= '0;
            word_left          <= '0;
        end else if (restart) begin
            stage_valid        <= '0;
            alloc_seq          <= '0;
            address_start      <= start && interleaved_q;
            part_b             <= (bits_a == 13'd0);
            interleaved_active <= start && interleaved_q
                                  && (bits_a != 13'd0 || bits_b != 13'd0);
            part_left          <= (bits_a != 13'd0) ? bits_a : bits_b;
            part_one           <= ((bits_a != 13'd0) ? bits_a : bits_b) == 13'd1;
            part_two           <= ((bits_a != 13'd0) ? bits_a : bits_b) == 13'd2;
            word_cell          <= '0;
            word_left          <= '0;
            if (WORDS && start && !interleaved_q) begin
                word_left <= 12'((14'(bits_a) + 14'(bits_b)) >> 1);
            end
        end else begin
            address_start <= 1'b0;

            if (stage_free) begin
                stage_valid <= '0;
            end

            // interleaved level: one or two channel bit addresses
            if (take_count != 2'd0) begin
                stage_valid <= (take_count == 2'd2) ? 2'b11 : 2'b01;
                for (int lane = 0; lane < 2; lane++) begin
                    logic [12:0] value;
                    value = addr_value[(LANES == 1) ? 0 : lane];
                    stage_cell[lane] <= part_base_cell + value[12:1];
                    stage_info[lane] <= {1'b0, value[0]};
                end
                stage_seq <= alloc_seq;
                alloc_seq <= alloc_seq + SEQ_BITS'(take_count);
                part_left <= part_left - 13'(take_count);
                if (take_count == 2'd2) begin
                    part_one <= part_left == 13'd3;
                    part_two <= part_left == 13'd4;
                end else begin
                    part_one <= part_two;
                    part_two <= part_left == 13'd3;
                end
                if (part_end) begin
                    if (!part_b && bits_b != 13'd0) begin
                        part_b        <= 1'b1;
                        part_left     <= bits_b;
                        part_one      <= bits_b == 13'd1;
                        part_two      <= bits_b == 13'd2;
                        address_start <= 1'b1;
                    end else begin
                        interleaved_active <= 1'b0;
                    end
                end
            end

            // level read by words: the cells up to the end of the word
            if (WORDS && word_left != 12'd0 && stage_free) begin
                stage_valid   <= 2'b01;
                stage_cell[0] <= word_cell;
                stage_info[0] <= 2'(word_count - 3'd1);
                stage_seq     <= alloc_seq;
                alloc_seq     <= alloc_seq + SEQ_BITS'(word_count);
                word_cell     <= word_cell + 12'(word_count);
                word_left     <= word_left - 12'(word_count);
            end
        end
    end

    // ========================================================================
    // Read pool
    // ========================================================================

    // ------------------------------------------------------------------------
    // Bank and address of each stage-1 read
    // ------------------------------------------------------------------------

    // Region word w lies in bank w mod 6 at base + w / 6. For w up to 959,
    // w / 6 = ((w >> 1) * 171) >> 9 exactly.
    logic [2:0] stage_bank [2];
    logic [9:0] stage_addr [2];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic [11:0] stage_word;
            logic [9:0]  word;
            logic [16:0] scaled;
            logic [7:0]  quotient;
            logic [9:0]  remainder;
            stage_word = stage_cell[lane];
            word       = stage_word[11:2];
            scaled    = 17'(word[9:1]) * 17'd171;
            quotient  = scaled[16:9];
            remainder = word - 10'(quotient) * 10'd6;
            stage_bank[lane] = remainder[2:0];
            stage_addr[lane] = base + 10'(quotient);
        end
    end

    // ------------------------------------------------------------------------
    // Pool entries
    // ------------------------------------------------------------------------

    logic [POOL-1:0]       pool_valid;
    logic [POOL-1:0]       pool_ready;
    logic [2:0]            pool_bank [POOL];
    logic [9:0]            pool_addr [POOL];
    logic [SEQ_BITS-1:0]   pool_seq [POOL];
    logic [1:0]            pool_lane [POOL];
    logic [1:0]            pool_info [POOL];
    logic [POOL-1:0]       pool_pair;

    // bit POOL i + j, for i < j: entry i was inserted before entry j
    logic [POOL*POOL-1:0]  older_than;

    function automatic logic is_older(logic [POOL*POOL-1:0] table_bits, int i, int j);
        if (i < j) begin
            return table_bits[POOL*i + j];
        end
        return !table_bits[POOL*j + i];
    endfunction

    function automatic logic [POOL-1:0] oldest(logic [POOL-1:0] candidates,
                                               logic [POOL*POOL-1:0] table_bits);
        logic [POOL-1:0] result;
        for (int i = 0; i < POOL; i++) begin
            result[i] = candidates[i];
            for (int j = 0; j < POOL; j++) begin
                if (j != i && candidates[j] && !is_older(table_bits, i, j)) begin
                    result[i] = 1'b0;
                end
            end
        end
        return result;
    endfunction

    // free entries for the stage-1 reads
    logic [POOL-1:0] insert_first;
    logic [POOL-1:0] insert_second;

    always_comb begin
        logic found_first;
        logic found_second;
        insert_first  = '0;
        insert_second = '0;
        found_first   = 1'b0;
        found_second  = 1'b0;
        for (int i = 0; i < POOL; i++) begin
            if (!pool_valid[i]) begin
                if (!found_first) begin
                    insert_first[i] = 1'b1;
                    found_first     = 1'b1;
                end else if (!found_second) begin
                    insert_second[i] = 1'b1;
                    found_second     = 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Free entry count
    // ------------------------------------------------------------------------

    // Acceptance is decided on registered counts, to keep the priority
    // search off the take count. The free entries left after this cycle's
    // inserts are counted a cycle ahead, and the entries picked in that cycle
    // are added from the picked flags of the ports.
    logic [2:0] free_count;
    logic       rest_one;
    logic       rest_two;
    logic [1:0] picked;
    logic       free_one;
    logic       free_two;

    assign free_one     = rest_one || picked != 2'b00;
    assign free_two     = rest_two || (rest_one && picked != 2'b00) || picked == 2'b11;
    assign stage_accept = stage_valid[0] && free_one && (!stage_valid[1] || free_two);

    always_comb begin
        free_count = '0;
        for (int i = 0; i < POOL; i++) begin
            free_count = free_count + 3'(!pool_valid[i]);
        end
        if (stage_accept) begin
            free_count = free_count - (stage_valid[1] ? 3'd2 : 3'd1);
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            rest_one <= 1'b1;
            rest_two <= 1'b1;
        end else if (restart) begin
            rest_one <= 1'b1;
            rest_two <= 1'b1;
        end else begin
            rest_one <= free_count >= 3'd1;
            rest_two <= free_count >= 3'd2;
        end
    end

    assert property (@(posedge core_clk) disable iff (!rst_n)
        free_one == (insert_first != '0) && free_two == (insert_second != '0));

    // ------------------------------------------------------------------------
    // Ring room of each entry, for the next cycle
    // ------------------------------------------------------------------------

    // An entry may go out once all its slots are within the ring. The test is
    // made a cycle ahead against both possible next heads, and the pop picks
    // one, so that no subtraction lies in front of the picks. The choice is
    // written as gates rather than a mux, to keep synthesis from sharing the
    // two subtractions behind a mux on the head.
    logic                 pop;
    logic [SEQ_BITS-1:0]  head_seq;
    logic [SEQ_BITS-1:0]  head_step;
    logic [SEQ_BITS-1:0]  head_after_pop;

    assign head_step      = interleaved ? SEQ_BITS'(2) : SEQ_BITS'(1);
    assign head_after_pop = head_seq + head_step;

    function automatic logic fits(logic [SEQ_BITS-1:0] seq, logic [1:0] info,
                                  logic [SEQ_BITS-1:0] head, logic by_bits);
        logic [SEQ_BITS-1:0] distance;
        logic [SEQ_BITS:0]   reach;
        distance = seq - head;
        reach    = {1'b0, distance} + (by_bits ? (SEQ_BITS + 1)'(1) : (SEQ_BITS + 1)'(info) + (SEQ_BITS + 1)'(1));
        return reach <= (SEQ_BITS + 1)'(SLOTS);
    endfunction

    logic [POOL-1:0] ready_next;
    logic [1:0]      stage_ready;

    always_comb begin
        for (int i = 0; i < POOL; i++) begin
            ready_next[i] = (pop && fits(pool_seq[i], pool_info[i], head_after_pop, interleaved))
                            || (!pop && fits(pool_seq[i], pool_info[i], head_seq, interleaved));
        end
        for (int lane = 0; lane < 2; lane++) begin
            logic [SEQ_BITS-1:0] seq;
            seq               = stage_seq + SEQ_BITS'(lane);
            stage_ready[lane] = (pop && fits(seq, stage_info[lane], head_after_pop, interleaved))
                                || (!pop && fits(seq, stage_info[lane], head_seq, interleaved));
        end
    end

    // ------------------------------------------------------------------------
    // Picks for the two ports
    // ------------------------------------------------------------------------

    // A port whose request was not granted replays it from its retry register
    // two cycles later, and in the cycle between it presents a new pick. The
    // grant therefore reaches only the retry and in-flight flags, so that it
    // stays out of the picks. Reads by words use port 0 alone.
    logic [1:0]            port_valid;
    logic [2:0]            port_bank [2];
    logic [9:0]            port_addr [2];
    logic [SLOT_BITS-1:0]  port_slot [2];
    logic [1:0]            port_lane [2];
    logic [1:0]            port_info [2];

    logic [1:0]            retry_valid;
    logic [2:0]            retry_bank [2];
    logic [9:0]            retry_addr [2];
    logic [SLOT_BITS-1:0]  retry_slot [2];
    logic [1:0]            retry_lane [2];
    logic [1:0]            retry_info [2];

    // A free port takes the oldest ready entry whose bank differs from the
    // other port's, so that the two ports rarely wait on each other.
    logic [POOL-1:0] candidates;
    logic [POOL-1:0] pair_candidates;
    logic [POOL-1:0] pick_first;
    logic [POOL-1:0] pick_second;
    logic [POOL-1:0] pick_beside_0;
    logic [POOL-1:0] pick_beside_1;
    logic [POOL-1:0] pick [2];
    logic [POOL-1:0] second_after [POOL];

    // Only entries of an interleaved level may go to port 1. The entry's own
    // pair flag carries that, because the level's flag reaches most of the
    // reader and would start the pick late.
    assign candidates      = pool_valid & pool_ready;
    assign pair_candidates = candidates & pool_pair;

    // The second pick is found for every possible first pick at once, and
    // the first pick only selects one, so that the two searches run side by
    // side rather than one after the other.
    always_comb begin
        logic [POOL-1:0] differs_retry_0;
        logic [POOL-1:0] differs_retry_1;
        for (int i = 0; i < POOL; i++) begin
            differs_retry_0[i] = pool_bank[i] != retry_bank[0];
            differs_retry_1[i] = pool_bank[i] != retry_bank[1];
        end

        for (int j = 0; j < POOL; j++) begin
            logic [POOL-1:0] differs;
            for (int i = 0; i < POOL; i++) begin
                differs[i] = pool_bank[i] != pool_bank[j];
            end
            second_after[j] = oldest(pair_candidates & differs, older_than);
        end

        pick_first    = oldest(candidates, older_than);
        pick_beside_0 = oldest(pair_candidates & differs_retry_0, older_than);
        pick_beside_1 = oldest(candidates & differs_retry_1, older_than);
        pick_second   = '0;
        for (int j = 0; j < POOL; j++) begin
            if (pick_first[j]) begin
                pick_second = pick_second | second_after[j];
            end
        end

        pick[0] = '0;
        pick[1] = '0;
        if (!retry_valid[0] && !retry_valid[1]) begin
            pick[0] = pick_first;
            pick[1] = pick_second;
        end else if (!retry_valid[0]) begin
            pick[0] = pick_beside_1;
        end else if (!retry_valid[1]) begin
            pick[1] = pick_beside_0;
        end
    end

    // pair flags follow the level, and the two ports never share a bank
    assert property (@(posedge core_clk) disable iff (!rst_n)
        restart || (pool_valid & (pool_pair ^ {POOL{interleaved}})) == '0);

    for (genvar i = 0; i < POOL; i++) begin : pick_checks
        for (genvar j = 0; j < POOL; j++) begin : against
            assert property (@(posedge core_clk) disable iff (!rst_n)
                !(pick[0][i] && pick[1][j]) || (i != j && pool_bank[i] != pool_bank[j]));
        end
    end

    // ------------------------------------------------------------------------
    // Pool, port and retry registers
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            pool_valid <= '0;
            pool_ready <= '0;
            for (int i = 0; i < POOL; i++) begin
                pool_bank[i] <= '0;
                pool_addr[i] <= '0;
                pool_seq[i]  <= '0;
                pool_lane[i] <= '0;
                pool_info[i] <= '0;
            end
            pool_pair  <= '0;
            older_than <= '0;
        end else if (restart) begin
            pool_valid <= '0;
        end else begin
            pool_valid <= pool_valid & ~pick[0] & ~pick[1];
            pool_ready <= ready_next;
            if (stage_accept) begin
                for (int i = 0; i < POOL; i++) begin
                    for (int lane = 0; lane < 2; lane++) begin
                        logic inserted;
                        inserted = (lane == 0) ? insert_first[i] : (insert_second[i] && stage_valid[1]);
                        if (inserted) begin
                            pool_valid[i] <= 1'b1;
                            pool_ready[i] <= stage_ready[lane];
                            pool_bank[i]  <= stage_bank[lane];
                            pool_addr[i]  <= stage_addr[lane];
                            pool_seq[i]   <= stage_seq + SEQ_BITS'(lane);
                            pool_lane[i]  <= stage_cell[lane][1:0];
                            pool_info[i]  <= stage_info[lane];
                            pool_pair[i]  <= interleaved;

                            // the new entry is younger than every other
                            for (int j = 0; j < POOL; j++) begin
                                if (j < i) begin
                                    older_than[POOL*j + i] <= 1'b1;
                                end else if (j > i) begin
                                    older_than[POOL*i + j] <= (lane == 0) && insert_second[j] && stage_valid[1];
                                end
                            end
                        end
                    end
                end
            end
        end
    end

    // The port fields load every cycle, and are zero without a pick, so that
    // whether any entry was picked stays out of their enables. They are read
    // only with port_valid.
    logic [2:0]           picked_bank [2];
    logic [9:0]           picked_addr [2];
    logic [SLOT_BITS-1:0] picked_slot [2];
    logic [1:0]           picked_lane [2];
    logic [1:0]           picked_info [2];

    always_comb begin
        for (int q = 0; q < 2; q++) begin
            picked_bank[q] = '0;
            picked_addr[q] = '0;
            picked_slot[q] = '0;
            picked_lane[q] = '0;
            picked_info[q] = '0;
            for (int i = 0; i < POOL; i++) begin
                if (pick[q][i]) begin
                    picked_bank[q] = picked_bank[q] | pool_bank[i];
                    picked_addr[q] = picked_addr[q] | pool_addr[i];
                    picked_slot[q] = picked_slot[q] | SLOT_BITS'(pool_seq[i]);
                    picked_lane[q] = picked_lane[q] | pool_lane[i];
                    picked_info[q] = picked_info[q] | pool_info[i];
                end
            end
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid  <= '0;
            retry_valid <= '0;
            picked      <= '0;
            for (int q = 0; q < 2; q++) begin
                port_bank[q]  <= '0;
                port_addr[q]  <= '0;
                port_slot[q]  <= '0;
                port_lane[q]  <= '0;
                port_info[q]  <= '0;
                retry_bank[q] <= '0;
                retry_addr[q] <= '0;
                retry_slot[q] <= '0;
                retry_lane[q] <= '0;
                retry_info[q] <= '0;
            end
        end else if (restart) begin
            port_valid  <= '0;
            retry_valid <= '0;
            picked      <= '0;
        end else begin
            retry_valid <= port_valid & ~req_grant;
            for (int q = 0; q < 2; q++) begin
                retry_bank[q] <= port_bank[q];
                retry_addr[q] <= port_addr[q];
                retry_slot[q] <= port_slot[q];
                retry_lane[q] <= port_lane[q];
                retry_info[q] <= port_info[q];
                picked[q]     <= pick[q] != '0;
                if (retry_valid[q]) begin
                    port_valid[q] <= 1'b1;
                    port_bank[q]  <= retry_bank[q];
                    port_addr[q]  <= retry_addr[q];
                    port_slot[q]  <= retry_slot[q];
                    port_lane[q]  <= retry_lane[q];
                    port_info[q]  <= retry_info[q];
                end else begin
                    port_valid[q] <= pick[q] != '0;
                    port_bank[q]  <= picked_bank[q];
                    port_addr[q]  <= picked_addr[q];
                    port_slot[q]  <= picked_slot[q];
                    port_lane[q]  <= picked_lane[q];
                    port_info[q]  <= picked_info[q];
                end
            end
        end
    end

    assign req_valid   = port_valid;
    assign req_bank[0] = port_bank[0];
    assign req_bank[1] = port_bank[1];
    assign req_addr[0] = port_addr[0];
    assign req_addr[1] = port_addr[1];
    // ========================================================================
    // Return to coded order
    // ========================================================================

    // ------------------------------------------------------------------------
    // Reads in flight from grant to data
    // ------------------------------------------------------------------------

    // Each stage holds the slot, lane and info of a read, {slot, lane, info}.
    localparam int TAG_BITS = SLOT_BITS + 4;

    logic [READ_LATENCY-1:0]          flight_valid [2];
    logic [READ_LATENCY*TAG_BITS-1:0] flight_tag [2];
    logic [1:0]                       returned;
    logic [SLOT_BITS-1:0]             return_slot [2];
    logic [1:0]                       return_lane [2];
    logic [1:0]                       return_info [2];

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int q = 0; q < 2; q++) begin
                flight_valid[q] <= '0;
                flight_tag[q]   <= '0;
            end
        end else begin
            for (int q = 0; q < 2; q++) begin
                flight_valid[q] <= {flight_valid[q][READ_LATENCY-2:0], port_valid[q] & req_grant[q]};
                flight_tag[q]   <= {flight_tag[q][(READ_LATENCY-1)*TAG_BITS-1:0], port_slot[q], port_lane[q], port_info[q]};
                if (restart) begin
                    flight_valid[q] <= '0;
                end
            end
        end
    end

    always_comb begin
        for (int q = 0; q < 2; q++) begin
            logic [TAG_BITS-1:0] tag;
            tag            = flight_tag[q][READ_LATENCY*TAG_BITS-1 -: TAG_BITS];
            returned[q]    = flight_valid[q][READ_LATENCY-1];
            return_slot[q] = tag[TAG_BITS-1:4];
            return_lane[q] = tag[3:2];
            return_info[q] = tag[1:0];
        end
    end

    // A read returns exactly when its flight ends, so the arbiter's valid is
    // only checked here and stays out of the slot writes.
    for (genvar q = 0; q < 2; q++) begin : returns
        assert property (@(posedge core_clk) disable iff (!rst_n) !flight_valid[q][READ_LATENCY-1] || rsp_valid[q]);
    end

    // ------------------------------------------------------------------------
    // Return registers
    // ------------------------------------------------------------------------

    // An interleaved read keeps one component and the weight. The reader
    // with the word path writes its reads to the slots in the cycle that
    // they return, to keep its ring short at two reads a cycle. The others
    // register them here and demap them on the way to the slots.
    logic [9:0]            return_bit [2];
    logic [1:0]            back_valid;
    logic [SLOT_BITS-1:0]  back_slot [2];
    logic [1:0]            back_info [2];
    logic [9:0]            back_bit [2];

    always_comb begin
        for (int q = 0; q < 2; q++) begin
            logic [63:0] word;
            logic [15:0] lane_cell;
            word          = rsp_data[q];
            lane_cell     = word[16*return_lane[q] +: 16];
            return_bit[q] = {return_info[q][0] ? lane_cell[9:4] : lane_cell[15:10], lane_cell[3:0]};
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            back_valid <= '0;
            for (int q = 0; q < 2; q++) begin
                back_slot[q] <= '0;
                back_info[q] <= '0;
                back_bit[q]  <= '0;
            end
        end else begin
            // the rest is used only with back_valid
            back_valid <= restart ? 2'b00 : returned;
            for (int q = 0; q < 2; q++) begin
                back_slot[q] <= return_slot[q];
                back_info[q] <= return_info[q];
                back_bit[q]  <= return_bit[q];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot writes
    // ------------------------------------------------------------------------

    // With the word path a slot holds the component and weight of one
    // channel bit in bits 9:0, or a whole cell of a level read by words: I
    // and the weight in bits 9:0 and Q in bits 15:10. Without it, the bits
    // are demapped on return and a slot holds one soft bit in bits 3:0.
    logic [15:0]           fill_0 [4];
    logic [15:0]           fill_1;
    logic [7:0]            return_soft;
    logic [1:0]            fill_valid;
    logic [SLOT_BITS-1:0]  fill_slot [2];
    logic [SLOTS-1:0]      write_0;
    logic [SLOTS-1:0]      write_1;

    // The demapper's stage-1 register adds a cycle between the return
    // registers and the slots, to keep the demapping out of one cycle.
    if (!WORDS) begin : return_demapper
        cdec_demapper #(
            .STAGES (1)
        ) u_demapper (
            .core_clk     (core_clk),
            .rst_n        (rst_n),
            .modulation   (modulation),
            .level        (level),
            .advance      (1'b0),
            .clear        (1'b0),
            .in_count     (2'd0),
            .in_component ({back_bit[1][9:4], back_bit[0][9:4]}),
            .in_weight    ({back_bit[1][3:0], back_bit[0][3:0]}),
            .out_count    (),
            .out_soft     (return_soft)
        );

        always_ff @(posedge core_clk or negedge rst_n) begin
            if (!rst_n) begin
                fill_valid <= '0;
                for (int q = 0; q < 2; q++) begin
                    fill_slot[q] <= '0;
                end
            end else begin
                fill_valid <= restart ? 2'b00 : back_valid;
                for (int q = 0; q < 2; q++) begin
                    fill_slot[q] <= back_slot[q];
                end
            end
        end
    end else begin : no_return_demapper
        assign return_soft = '0;
        assign fill_valid  = returned;
        assign fill_slot   = return_slot;
    end

    always_comb begin
        // Port 0 may bring up to four cells of one word. A level read by
        // words takes one slot a cell in cell order from slot 0, so cell c
        // lands in a slot whose index is c mod 4, its lane.
        for (int position = 0; position < 4; position++) begin
            logic [63:0] word;
            logic [15:0] lane_cell;
            word      = rsp_data[0];
            lane_cell = word[16*position +: 16];
            if (!WORDS) begin
                fill_0[position] = {12'd0, return_soft[3:0]};
            end else if (ring_interleaved) begin
                fill_0[position] = {6'd0, return_bit[0]};
            end else begin
                fill_0[position] = {lane_cell[9:4], lane_cell[15:10], lane_cell[3:0]};
            end
        end
        fill_1 = WORDS ? {6'd0, return_bit[1]} : {12'd0, return_soft[7:4]};

        for (int i = 0; i < SLOTS; i++) begin
            logic [SLOT_BITS-1:0] offset;
            if (ring_interleaved) begin
                write_0[i] = fill_valid[0] && (fill_slot[0] == SLOT_BITS'(i));
            end else begin
                offset     = SLOT_BITS'(i) - return_slot[0];
                write_0[i] = returned[0] && (offset <= SLOT_BITS'(return_info[0]));
            end
            write_1[i] = fill_valid[1] && (fill_slot[1] == SLOT_BITS'(i));
        end
    end

    // ------------------------------------------------------------------------
    // Slot ring
    // ------------------------------------------------------------------------

    logic [SLOTS-1:0]  slot_valid;
    logic [15:0]       slot_cell [SLOTS];
    logic [SLOTS-1:0]  slot_taken;
    logic [SLOTS-1:0]  head_slots;
    logic              popped;
    logic [SLOTS-1:0]  head_hot;
    logic [SLOTS-1:0]  pair_hot;

    assign slot_taken = popped ? head_slots : '0;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid   <= '0;
            head_slots   <= '0;
            popped       <= 1'b0;
            for (int i = 0; i < SLOTS; i++) begin
                slot_cell[i] <= '0;
            end
        end else begin
            for (int i = 0; i < SLOTS; i++) begin
                if (write_0[i]) begin
                    slot_cell[i][9:0] <= fill_0[i % 4][9:0];
                    if (!ring_interleaved) begin
                        slot_cell[i][15:10] <= fill_0[i % 4][15:10];
                    end
                end else if (write_1[i]) begin
                    slot_cell[i][9:0] <= fill_1[9:0];
                end
            end
            // Taken slots are freed a cycle late, from the registered pop and
            // head, to keep the pop off the ring. The next write to a slot
            // comes many cycles after its pop, and the head has moved past it.
            head_slots   <= ring_interleaved ? (head_hot | pair_hot) : head_hot;
            popped       <= pop;
            if (restart) begin
                slot_valid <= '0;
            end else begin
                slot_valid <= (slot_valid & ~slot_taken) | write_0 | write_1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Head of the ring to the decoder
    // ------------------------------------------------------------------------

    // Interleaved levels take two slots a cycle, one bit each, from an even
    // head. Levels read by words take one slot, both components. The head is
    // kept one-hot beside its sequence number, so that the slot select needs
    // no decoder.
    logic [12:0]           bits_left;
    logic                  bits_remain;
    logic                  advance;
    logic                  advance_next;
    logic                  pop_enable;
    logic                  ready;
    logic                  erase;
    logic [15:0]           head_cell;
    logic [15:0]           next_cell;
    logic [1:0]            in_count;
    logic [11:0]           in_component;
    logic [7:0]            in_weight;

    logic [1:0]            piped_count;
    logic [7:0]            piped_soft;
    logic [SLOTS-1:0]      hot_after_pop;
    logic [SLOTS-1:0]      pair_after_pop;
    logic [SLOTS-1:0]      filled;
    logic                  ready_hold;
    logic                  ready_moved;

    assign pair_hot       = {head_hot[SLOTS-2:0], head_hot[SLOTS-1]};
    assign hot_after_pop  = ring_interleaved ? {pair_hot[SLOTS-2:0], pair_hot[SLOTS-1]} : pair_hot;
    assign pair_after_pop = {hot_after_pop[SLOTS-2:0], hot_after_pop[SLOTS-1]};
    assign pop            = pop_enable && bits_remain && ready;
    assign erase          = live && !bits_remain;

    // Whether the head's slots are filled is found a cycle ahead, for the
    // head that follows a pop and for the one that follows none, so that the
    // pop itself only chooses between them. The slots that a pop takes are
    // never those of the next head.
    assign filled      = slot_valid | write_0 | write_1;
    assign ready_hold  = ring_interleaved ? ((filled & head_hot) != '0 && (filled & pair_hot) != '0)
                                     : (filled & head_hot) != '0;
    assign ready_moved = ring_interleaved ? ((filled & hot_after_pop) != '0 && (filled & pair_after_pop) != '0)
                                     : (filled & hot_after_pop) != '0;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else if (restart) begin
            ready <= 1'b0;
        end else begin
            ready <= pop ? ready_moved : ready_hold;
        end
    end

    always_comb begin
        head_cell = '0;
        next_cell = '0;
        for (int i = 0; i < SLOTS; i++) begin
            if (head_hot[i]) begin
                head_cell = head_cell | slot_cell[i];
            end
            if (pair_hot[i]) begin
                next_cell = next_cell | slot_cell[i];
            end
        end


        // The components pass whatever the count, and an erasure has weight 0.
        in_count = (pop || erase) ? 2'd2 : 2'd0;
        if (ring_interleaved) begin
            in_component = {next_cell[9:4], head_cell[9:4]};
            in_weight    = {next_cell[3:0], head_cell[3:0]};
        end else begin
            in_component = {head_cell[15:10], head_cell[9:4]};
            in_weight    = {head_cell[3:0], head_cell[3:0]};
        end
        if (erase) begin
            in_weight = '0;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_seq    <= '0;
            head_hot    <= SLOTS'(1);
            bits_left   <= '0;
            bits_remain <= 1'b0;
        end else if (restart) begin
            head_seq    <= '0;
            head_hot    <= SLOTS'(1);
            bits_left   <= start ? bits_a + bits_b : 13'd0;
            bits_remain <= start && (bits_a != 13'd0 || bits_b != 13'd0);
        end else if (pop) begin
            head_seq    <= head_after_pop;
            head_hot    <= hot_after_pop;
            bits_left   <= bits_left - 13'd2;
            bits_remain <= bits_left > 13'd2;
        end
    end

    // The popped components are registered before the demapper, so that the
    // slot select and the demapping fall in separate cycles. The three
    // registers move together with advance.
    if (WORDS) begin : head_demapper
        logic [1:0]  staged_count;
        logic [11:0] staged_component;
        logic [7:0]  staged_weight;

        always_ff @(posedge core_clk or negedge rst_n) begin
            if (!rst_n) begin
                staged_count     <= '0;
                staged_component <= '0;
                staged_weight    <= '0;
            end else begin
                if (clear) begin
                    staged_count <= '0;
                end else if (advance) begin
                    staged_count <= in_count;
                end
                if (advance) begin
                    staged_component <= in_component;
                    staged_weight    <= in_weight;
                end
            end
        end

        cdec_demapper u_demapper (
            .core_clk     (core_clk),
            .rst_n        (rst_n),
            .modulation   (modulation),
            .level        (level),
            .advance      (advance),
            .clear        (clear),
            .in_count     (staged_count),
            .in_component (staged_component),
            .in_weight    (staged_weight),
            .out_count    (piped_count),
            .out_soft     (piped_soft)
        );
    end else begin : head_register
        always_ff @(posedge core_clk or negedge rst_n) begin
            if (!rst_n) begin
                piped_soft  <= '0;
                piped_count <= '0;
            end else begin
                if (clear) begin
                    piped_count <= '0;
                end else if (advance) begin
                    piped_count <= in_count;
                end
                if (advance) begin
                    piped_soft <= erase ? 8'd0 : {next_cell[3:0], head_cell[3:0]};
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------

    // Two entries between the pipeline and the decoder let the pipeline move
    // on a registered advance, so that soft_ready reaches only the buffer.
    // Entry 0 is offered, and entry 1 holds what the pipeline delivered while
    // entry 0 waited. The pipeline stops while both are filled.
    logic [1:0]  spare_count;
    logic [7:0]  spare_soft;
    logic        take;
    logic        push;
    logic        full;

    assign take = soft_ready && soft_count != 2'd0;
    assign push = advance && piped_count != 2'd0;
    assign full = soft_count != 2'd0 && spare_count != 2'd0;

    // The pop has its own copy of advance, combined with live, to keep it
    // clear of the pipeline's enables.
    always_comb begin
        advance_next = advance;
        if (clear) begin
            advance_next = 1'b1;
        end else if (take || soft_count == 2'd0) begin
            advance_next = spare_count == 2'd0 || !push;
        end else if (push) begin
            advance_next = 1'b0;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            advance    <= 1'b1;
            pop_enable <= 1'b0;
        end else begin
            advance    <= advance_next;
            pop_enable <= live_next && advance_next;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_count  <= '0;
            soft_data   <= '0;
            spare_count <= '0;
            spare_soft  <= '0;
        end else if (clear) begin
            soft_count  <= '0;
            spare_count <= '0;
        end else begin
            if (take || soft_count == 2'd0) begin
                if (spare_count != 2'd0) begin
                    soft_count  <= spare_count;
                    soft_data   <= spare_soft;
                    spare_count <= push ? piped_count : 2'd0;
                    spare_soft  <= piped_soft;
                end else begin
                    soft_count  <= push ? piped_count : 2'd0;
                    soft_data   <= piped_soft;
                end
            end else if (push) begin
                spare_count <= piped_count;
                spare_soft  <= piped_soft;
            end
        end
    end

    assert property (@(posedge core_clk) disable iff (!rst_n) advance == !full);
    assert property (@(posedge core_clk) disable iff (!rst_n) pop_enable == (live && advance));

endmodule
