// ============================================================================
// cdec_level_reader_tb.sv : three level readers on the banks
// ============================================================================

module cdec_level_reader_tb #(
    // address lanes of readers 1 and 2; reader 0 has two
    parameter int OTHER_LANES = 1
);

    localparam int BUILD_TIMEOUT = 20000;
    localparam int ROUNDS        = 16;

    logic                  core_clk = 1'b0;
    logic                  rst_n    = 1'b0;

    // arbiter side
    logic [7:0]            req_valid;
    logic [7:0]            req_write;
    logic [7:0][2:0]       req_bank;
    logic [7:0][9:0]       req_addr;
    logic [7:0][63:0]      req_wdata;
    logic [7:0][63:0]      req_wmask;
    logic [7:0]            req_grant;
    logic [7:0]            rsp_valid;
    logic [7:0][63:0]      rsp_data;
    logic [6*64-1:0]       bist_rd_data;

    // reader side
    logic [2:0]            rd_start;
    logic [2:0]            rd_stop;
    logic [9:0]            rd_base;
    logic [2:0]            rd_interleaved;
    logic [2:0]            rd_sdc;
    logic [2:0][12:0]      rd_bits_a;
    logic [2:0][12:0]      rd_bits_b;
    logic [2:0][1:0]       rd_modulation;
    logic [2:0][1:0]       rd_level;
    logic [2:0][7:0]       soft_data;
    logic [2:0][1:0]       soft_count;
    logic [2:0]            soft_ready;

    // writer (requester 0) and output region port (requester 1) of the bench
    logic                  writer_valid;
    logic [2:0]            writer_bank;
    logic [9:0]            writer_addr;
    logic [63:0]           writer_data;
    logic [63:0]           writer_mask;
    logic                  filler_valid;
    logic [2:0]            filler_bank;
    logic [9:0]            filler_addr;
    logic [63:0]           filler_data;

    always #5 core_clk = ~core_clk;

    cdec_bank_arbiter u_arbiter (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .req_valid    (req_valid),
        .req_write    (req_write),
        .req_bank     (req_bank),
        .req_addr     (req_addr),
        .req_wdata    (req_wdata),
        .req_wmask    (req_wmask),
        .req_grant    (req_grant),
        .rsp_valid    (rsp_valid),
        .rsp_data     (rsp_data),
        .bist_en      (1'b0),
        .bist_wr_en   (1'b0),
        .bist_wr_addr ('0),
        .bist_wr_data ('0),
        .bist_rd_en   (1'b0),
        .bist_rd_addr ('0),
        .bist_rd_data (bist_rd_data)
    );

    assign req_valid[0] = writer_valid;
    assign req_write[0] = 1'b1;
    assign req_bank[0]  = writer_bank;
    assign req_addr[0]  = writer_addr;
    assign req_wdata[0] = writer_data;
    assign req_wmask[0] = writer_mask;
    assign req_valid[1] = filler_valid;
    assign req_write[1] = 1'b1;
    assign req_bank[1]  = filler_bank;
    assign req_addr[1]  = filler_addr;
    assign req_wdata[1] = filler_data;
    assign req_wmask[1] = '1;

    // ========================================================================
    // Inverse address blocks, routed to the readers as in the core
    // ========================================================================

    logic                  build_start;
    logic [12:0]           build_xin_a;
    logic [12:0]           build_xin_b;
    logic [12:0]           build_xin_sdc;
    logic [2:0]            inverse_13_reader;
    logic [2:0]            inverse_21_reader;

    logic [2:0]            addr_start;
    logic [2:0][1:0]       addr_part;
    logic [2:0][12:0]      addr_xin;
    logic [2:0][1:0]       addr_advance;
    logic [2:0][1:0]       addr_count;
    logic [2:0][1:0][12:0] addr_value;

    logic                  inverse_13_start;
    logic [1:0]            inverse_13_part;
    logic [12:0]           inverse_13_xin;
    logic [1:0]            inverse_13_advance;
    logic [1:0]            inverse_13_count;
    logic [1:0][12:0]      inverse_13_value;
    logic                  inverse_13_ready;

    logic                  inverse_21_start;
    logic [1:0]            inverse_21_part;
    logic [12:0]           inverse_21_xin;
    logic [1:0]            inverse_21_advance;
    logic [1:0]            inverse_21_count;
    logic [0:0][12:0]      inverse_21_value;
    logic                  inverse_21_ready;

    cdec_inverse_block #(
        .T0    (13),
        .LANES (2)
    ) u_inverse_13 (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .build_start   (build_start),
        .build_xin_a   (build_xin_a),
        .build_xin_b   (build_xin_b),
        .build_xin_sdc (build_xin_sdc),
        .tables_ready  (inverse_13_ready),
        .start         (inverse_13_start),
        .part          (inverse_13_part),
        .xin           (inverse_13_xin),
        .advance       (inverse_13_advance),
        .count         (inverse_13_count),
        .value         (inverse_13_value)
    );

    cdec_inverse_block #(
        .T0    (21),
        .LANES (1)
    ) u_inverse_21 (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .build_start   (build_start),
        .build_xin_a   (build_xin_a),
        .build_xin_b   (build_xin_b),
        .build_xin_sdc (build_xin_sdc),
        .tables_ready  (inverse_21_ready),
        .start         (inverse_21_start),
        .part          (inverse_21_part),
        .xin           (inverse_21_xin),
        .advance       (inverse_21_advance),
        .count         (inverse_21_count),
        .value         (inverse_21_value)
    );

    always_comb begin
        inverse_13_start   = 1'b0;
        inverse_13_part    = '0;
        inverse_13_xin     = '0;
        inverse_13_advance = '0;
        inverse_21_start   = 1'b0;
        inverse_21_part    = '0;
        inverse_21_xin     = '0;
        inverse_21_advance = '0;
        for (int p = 0; p < 3; p++) begin
            if (inverse_13_reader[p]) begin
                inverse_13_start   = inverse_13_start | addr_start[p];
                inverse_13_part    = inverse_13_part | addr_part[p];
                inverse_13_xin     = inverse_13_xin | addr_xin[p];
                inverse_13_advance = inverse_13_advance | addr_advance[p];
            end
            if (inverse_21_reader[p]) begin
                inverse_21_start   = inverse_21_start | addr_start[p];
                inverse_21_part    = inverse_21_part | addr_part[p];
                inverse_21_xin     = inverse_21_xin | addr_xin[p];
                inverse_21_advance = inverse_21_advance | addr_advance[p];
            end
        end
    end

    always_comb begin
        for (int p = 0; p < 3; p++) begin
            addr_count[p] = '0;
            addr_value[p] = '0;
            if (inverse_13_reader[p]) begin
                addr_count[p] = addr_count[p] | inverse_13_count;
                addr_value[p] = addr_value[p] | inverse_13_value;
            end
            if (inverse_21_reader[p]) begin
                addr_count[p]    = addr_count[p] | inverse_21_count;
                addr_value[p][0] = addr_value[p][0] | inverse_21_value[0];
            end
        end
    end

    // ========================================================================
    // Readers
    // ========================================================================

    for (genvar p = 0; p < 3; p++) begin : readers
        cdec_level_reader #(
            .LANES ((p == 0) ? 2 : OTHER_LANES)
        ) u_reader (
            .core_clk       (core_clk),
            .rst_n          (rst_n),
            .rd_start       (rd_start[p]),
            .rd_stop        (rd_stop[p]),
            .rd_base        (rd_base),
            .rd_interleaved (rd_interleaved[p]),
            .rd_sdc         (rd_sdc[p]),
            .rd_bits_a      (rd_bits_a[p]),
            .rd_bits_b      (rd_bits_b[p]),
            .rd_modulation  (rd_modulation[p]),
            .rd_level       (rd_level[p]),
            .addr_start     (addr_start[p]),
            .addr_part      (addr_part[p]),
            .addr_xin       (addr_xin[p]),
            .addr_advance   (addr_advance[p]),
            .addr_count     (addr_count[p]),
            .addr_value     (addr_value[p]),
            .req_valid      (req_valid[2 + 2 * p +: 2]),
            .req_bank       (req_bank[2 + 2 * p +: 2]),
            .req_addr       (req_addr[2 + 2 * p +: 2]),
            .req_grant      (req_grant[2 + 2 * p +: 2]),
            .rsp_valid      (rsp_valid[2 + 2 * p +: 2]),
            .rsp_data       (rsp_data[2 + 2 * p +: 2]),
            .soft_data      (soft_data[p]),
            .soft_count     (soft_count[p]),
            .soft_ready     (soft_ready[p])
        );

        assign req_write[2 + 2 * p +: 2] = '0;
        assign req_wdata[2 + 2 * p +: 2] = '0;
        assign req_wmask[2 + 2 * p +: 2] = '0;
    end

    int errors = 0;
    int cycle  = 0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail_check(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // ========================================================================
    // Case file
    // ========================================================================

    typedef struct {
        int active;
        int t0;
        int bits_a;
        int bits_b;
        int level;
        int demand;
        int random_ready;
        int stop_after;
        int first_soft;
        int soft_total;
    } decode_t;

    typedef struct {
        int xin_a;
        int xin_b;
        int xin_sdc;
        int sdc;
        int modulation;
    } round_t;

    int      writer_permille;
    int      writer_base;
    int      region_base;
    int      cells [$];
    int      softs [$];
    int      round_total;
    round_t  rounds [ROUNDS];
    decode_t decodes [ROUNDS][3];

    function automatic int read_number(int file);
        int value;
        if ($fscanf(file, "%d", value) != 1) begin
            $display("BENCH FAIL case file ends early");
            $finish;
        end
        return value;
    endfunction

    task automatic load_case(string path);
        int file;
        int count;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("BENCH FAIL cannot open case file '%s'", path);
            $finish;
        end
        writer_permille = read_number(file);
        writer_base     = read_number(file);
        region_base     = read_number(file);
        count           = read_number(file);
        for (int i = 0; i < count; i++) begin
            cells.push_back(read_number(file));
        end
        round_total = read_number(file);
        if (round_total < 1 || round_total > ROUNDS) begin
            $display("BENCH FAIL %0d rounds in the case file", round_total);
            $finish;
        end
        for (int r = 0; r < round_total; r++) begin
            rounds[r].xin_a      = read_number(file);
            rounds[r].xin_b      = read_number(file);
            rounds[r].xin_sdc    = read_number(file);
            rounds[r].sdc        = read_number(file);
            rounds[r].modulation = read_number(file);
            for (int p = 0; p < 3; p++) begin
                decode_t item;
                item        = '{default: 0};
                item.active = read_number(file);
                if (item.active != 0) begin
                    item.t0           = read_number(file);
                    item.bits_a       = read_number(file);
                    item.bits_b       = read_number(file);
                    item.level        = read_number(file);
                    item.demand       = read_number(file);
                    item.random_ready = read_number(file);
                    item.stop_after   = read_number(file);
                    item.soft_total   = read_number(file);
                    item.first_soft   = softs.size();
                    for (int i = 0; i < item.soft_total; i++) begin
                        softs.push_back(read_number(file));
                    end
                end
                decodes[r][p] = item;
            end
        end
        $fclose(file);
    endtask

    // ========================================================================
    // Region fill by words, then background cell writes
    // ========================================================================

    task automatic fill_region();
        for (int word = 0; word < (cells.size() + 3) / 4; word++) begin
            logic [63:0] data;
            for (int lane = 0; lane < 4; lane++) begin
                int index;
                index = 4 * word + lane;
                data[16*lane +: 16] = (index < cells.size()) ? 16'(cells[index]) : 16'd0;
            end
            filler_valid = 1'b1;
            filler_bank  = 3'(word % 6);
            filler_addr  = 10'(region_base + word / 6);
            filler_data  = data;
            @(posedge core_clk);
            #1;
        end
        filler_valid = 1'b0;
    endtask

    logic background;

    always @(posedge core_clk) begin
        if (background) begin
            #1;
            writer_valid = $urandom_range(999) < writer_permille;
            writer_bank  = 3'($urandom_range(5));
            writer_addr  = 10'(writer_base + $urandom_range(159));
            writer_data  = {$urandom, $urandom};
            writer_mask  = 64'hFFFF << (16 * $urandom_range(3));
        end
    end

    // ========================================================================
    // Table build
    // ========================================================================

    int built_a   = -1;
    int built_b   = -1;
    int built_sdc = -1;
    int builds    = 0;
    int worst_build = 0;

    // The core builds at every take, and the decodes that follow wait for
    // both blocks.
    task automatic build_tables(int xin_a, int xin_b, int xin_sdc);
        int began;
        build_xin_a   = 13'(xin_a);
        build_xin_b   = 13'(xin_b);
        build_xin_sdc = 13'(xin_sdc);
        build_start   = 1'b1;
        began         = cycle;
        @(posedge core_clk);
        #1;
        build_start = 1'b0;
        @(posedge core_clk);
        #1;
        while (!(inverse_13_ready && inverse_21_ready) && cycle - began < BUILD_TIMEOUT) begin
            @(posedge core_clk);
            #1;
        end
        if (!(inverse_13_ready && inverse_21_ready)) begin
            fail_check($sformatf("tables of %0d %0d %0d not ready after %0d cycles",
                                 xin_a, xin_b, xin_sdc, BUILD_TIMEOUT));
        end
        if (cycle - began > worst_build) worst_build = cycle - began;
        builds++;
        built_a   = xin_a;
        built_b   = xin_b;
        built_sdc = xin_sdc;
    endtask

    // ========================================================================
    // Grant statistics of the reader ports
    // ========================================================================

    int port_requests [3];
    int port_waits [3];

    always @(posedge core_clk) begin
        for (int p = 0; p < 3; p++) begin
            for (int q = 0; q < 2; q++) begin
                if (req_valid[2 + 2 * p + q]) begin
                    port_requests[p]++;
                    if (!req_grant[2 + 2 * p + q]) begin
                        port_waits[p]++;
                    end
                end
            end
        end
    end

    // ========================================================================
    // Decoder model of each level
    // ========================================================================

    // The decoder's intake is a credit of demand / 1,000 bits a cycle, held
    // to two cycles' worth; soft_ready is high while two bits fit.
    int worst_loss = 0;
    int checked    = 0;

    task automatic run_reader(int p, int d, int start_cycle);
        decode_t item;
        int      received;
        int      target;
        int      credit;
        int      first_cycle;
        int      last_cycle;
        int      erasures;
        int      idle;
        int      starved;

        item = decodes[d][p];
        if (item.active == 0) return;

        // stop_after: bits before rd_stop, -1 for the whole decode, or
        // minus the cycles from rd_start to rd_stop
        target      = (item.stop_after >= 0) ? item.stop_after : item.soft_total;
        received    = 0;
        erasures    = 0;
        idle        = 0;
        starved     = 0;
        credit      = 2000;
        first_cycle = -1;
        last_cycle  = cycle;
        while (item.stop_after < -1 ? (cycle - start_cycle < -item.stop_after)
                                    : (received < target || (item.stop_after < 0 && erasures < 16))) begin
            if (item.random_ready != 0) begin
                soft_ready[p] = $urandom_range(2) != 0;
            end else begin
                soft_ready[p] = credit >= 2000;
            end
            if (soft_ready[p] && soft_count[p] != 2'd0) begin
                // A pair can carry the bit after a stop count, and it
                // is checked like the others.
                for (int k = 0; k < int'(soft_count[p]); k++) begin
                    int value;
                    value = int'(signed'(soft_data[p][4*k +: 4]));
                    if (received < item.soft_total) begin
                        checked++;
                        if (value != softs[item.first_soft + received]) begin
                            fail_check($sformatf("reader %0d round %0d bit %0d: %0d, expected %0d",
                                                 p, d, received, value, softs[item.first_soft + received]));
                        end
                    end else begin
                        if (value != 0) begin
                            fail_check($sformatf("reader %0d round %0d: erasure %0d", p, d, value));
                        end
                        erasures++;
                    end
                    received++;
                    if (received <= target) begin
                        if (first_cycle < 0) begin
                            first_cycle = cycle;
                        end
                        last_cycle = cycle;
                    end
                end
                credit -= 1000 * int'(soft_count[p]);
                idle = 0;
            end else begin
                idle++;
                if (soft_ready[p] && first_cycle >= 0 && received < target) begin
                    starved++;
                end
                if (idle > 200) begin
                    fail_check($sformatf("reader %0d round %0d stalled at bit %0d", p, d, received));
                    break;
                end
            end
            credit = credit + item.demand;
            if (credit > 4000) begin
                credit = 4000;
            end
            @(posedge core_clk);
            #1;
        end
        soft_ready[p] = 1'b0;

        if (item.stop_after == -1 && target > 0 && item.random_ready == 0) begin
            int   busy;
            int   ideal;
            int   loss;
            busy  = last_cycle - first_cycle + 1;
            ideal = (1000 * target + item.demand - 1) / item.demand;
            loss  = (busy > ideal) ? (1000 * (busy - ideal)) / ideal : 0;
            $write("reader %0d round %0d (t0 %0d): %0d bits at %0d.%03d a cycle in %0d cycles (ideal %0d), ",
                   p, d, item.t0, target, item.demand / 1000, item.demand % 1000, busy, ideal);
            $display("first bit after %0d, starved %0d, loss %0d.%01d%%",
                     first_cycle - start_cycle, starved, loss / 10, loss % 10);
            // The t0 21 block gives one address a cycle. A demand above that
            // is the QPSK SDC at 1/4, which is not a DRM30 rate, so its loss
            // is reported and not held to the 10% bound.
            if (item.t0 == 21 && item.demand > 1000) begin
                $display("reader %0d round %0d: loss outside the requirement, not checked", p, d);
            end else begin
                if (loss > worst_loss) worst_loss = loss;
                if (loss > 100) begin
                    fail_check($sformatf("reader %0d lost %0d.%01d%% of the rate", p, loss / 10, loss % 10));
                end
            end
        end

        rd_stop[p] = 1'b1;
        @(posedge core_clk);
        #1;
        rd_stop[p] = 1'b0;
        if (soft_count[p] != 2'd0) begin
            fail_check($sformatf("reader %0d offers bits after stop", p));
        end
    endtask

    // ========================================================================
    // Rounds
    // ========================================================================

    // Each round is one decode of one stream: the readers of its levels
    // start together, each block serves the reader of its t0, and a reader
    // that finishes early stops alone. The tables are built again when the
    // round's lengths differ from the last build.
    task automatic run_round(int r);
        round_t item;
        int     start_cycle;
        item = rounds[r];
        if (item.xin_a != built_a || item.xin_b != built_b || item.xin_sdc != built_sdc) begin
            build_tables(item.xin_a, item.xin_b, item.xin_sdc);
        end

        inverse_13_reader = '0;
        inverse_21_reader = '0;
        for (int p = 0; p < 3; p++) begin
            decode_t decode;
            decode = decodes[r][p];
            if (decode.active == 0) continue;
            inverse_13_reader[p] = decode.t0 == 13;
            inverse_21_reader[p] = decode.t0 == 21;
            rd_interleaved[p]    = decode.t0 != 0;
            rd_sdc[p]            = item.sdc[0];
            rd_bits_a[p]         = 13'(decode.bits_a);
            rd_bits_b[p]         = 13'(decode.bits_b);
            rd_modulation[p]     = 2'(item.modulation);
            rd_level[p]          = 2'(decode.level);
            rd_start[p]          = 1'b1;
        end
        start_cycle = cycle;
        @(posedge core_clk);
        #1;
        rd_start = '0;

        fork
            run_reader(0, r, start_cycle);
            run_reader(1, r, start_cycle);
            run_reader(2, r, start_cycle);
        join
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        string path;
        if (!$value$plusargs("case=%s", path)) begin
            $display("BENCH FAIL no +case");
            $finish;
        end
        load_case(path);

        writer_valid      = 1'b0;
        writer_bank       = '0;
        writer_addr       = '0;
        writer_data       = '0;
        writer_mask       = '0;
        filler_valid      = 1'b0;
        filler_bank       = '0;
        filler_addr       = '0;
        filler_data       = '0;
        background        = 1'b0;
        rd_start          = '0;
        rd_stop           = '0;
        rd_base           = 10'(region_base);
        rd_interleaved    = '0;
        rd_sdc            = '0;
        rd_bits_a         = '0;
        rd_bits_b         = '0;
        rd_modulation     = '0;
        rd_level          = '0;
        soft_ready        = '0;
        build_start       = 1'b0;
        build_xin_a       = '0;
        build_xin_b       = '0;
        build_xin_sdc     = '0;
        inverse_13_reader = '0;
        inverse_21_reader = '0;
        repeat (3) @(posedge core_clk);
        #1;
        rst_n = 1'b1;
        @(posedge core_clk);
        #1;

        fill_region();
        repeat (6) @(posedge core_clk);
        #1;
        background = 1'b1;
        for (int p = 0; p < 3; p++) begin
            port_requests[p] = 0;
            port_waits[p]    = 0;
        end

        for (int r = 0; r < round_total; r++) begin
            run_round(r);
        end
        background = 1'b0;

        for (int p = 0; p < 3; p++) begin
            if (port_requests[p] > 0) begin
                $display("reader %0d ports: %0d request cycles, %0d without grant (%0d.%01d%%)", p,
                         port_requests[p], port_waits[p], 100 * port_waits[p] / port_requests[p],
                         (1000 * port_waits[p] / port_requests[p]) % 10);
            end
        end
        $display("table builds %0d, longest %0d cycles", builds, worst_build);
        $display("worst loss %0d.%01d%% of the decoder rate", worst_loss / 10, worst_loss % 10);
        $display("soft bits checked %0d", checked);
        $display("errors %0d", errors);
        if (errors == 0 && checked > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
