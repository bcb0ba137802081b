// ============================================================================
// cdec_core.sv : core logic below the pads
// ============================================================================

module cdec_core (
    input  logic [7:0] if_data,
    input  logic       if_valid,
    input  logic [1:0] if_marker,
    output logic [7:0] out_data,
    output logic       out_valid,
    output logic [1:0] out_tag,
    input  logic       core_clk,
    input  logic       if_clk,
    input  logic       rst_n,
    input  logic       ring_clk,
    input  logic       ring_sel,
    input  logic       ring_in,
    output logic       ring_out,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic       mbist_en,
    output logic       mbist_done,
    output logic       mbist_fail
);

    // grant to data at a reader port: request register, macro access and
    // read-data register at the macro
    localparam int BANK_READ_LATENCY = 3;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic ring_rst_n;
    logic core_chip_rst_n;
    logic core_rst_n;
    logic core_mbist_en;
    logic if_rst_n;
    logic in_fifo_wr_rst_n;
    logic in_fifo_rd_rst_n;
    logic out_fifo_wr_rst_n;
    logic out_fifo_rd_rst_n;
    logic core_in_reset;
    logic if_in_reset;
    logic core_soft_reset;
    logic if_soft_reset;
    logic memory_rst_n;

    cdec_reset_control u_reset_control (
        .core_clk          (core_clk),
        .if_clk            (if_clk),
        .ring_clk          (ring_clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .mbist_en          (mbist_en),
        .core_soft_reset   (core_soft_reset),
        .if_soft_reset     (if_soft_reset),
        .ring_rst_n        (ring_rst_n),
        .core_chip_rst_n   (core_chip_rst_n),
        .core_rst_n        (core_rst_n),
        .core_mbist_en     (core_mbist_en),
        .if_rst_n          (if_rst_n),
        .in_fifo_wr_rst_n  (in_fifo_wr_rst_n),
        .in_fifo_rd_rst_n  (in_fifo_rd_rst_n),
        .out_fifo_wr_rst_n (out_fifo_wr_rst_n),
        .out_fifo_rd_rst_n (out_fifo_rd_rst_n),
        .core_in_reset     (core_in_reset),
        .if_in_reset       (if_in_reset)
    );

    // The decoders and the banks hold BIST engines and bank registers that
    // must run while BIST holds the rest of the core in reset. Both inputs
    // are core_clk flops that never change in the same cycle in opposite
    // directions, so the OR does not glitch.
    assign memory_rst_n = test_mode ? core_rst_n : (core_rst_n || core_mbist_en);

    // Each decoder takes its reset from a synchroniser of its own, released
    // two cycles after the memory reset, so that its reset pin hangs on one
    // flop and not on the end of the bank arbiter's reset tree.
    logic [2:0] decoder_rst_n;

    for (genvar p = 0; p < 3; p++) begin : decoder_reset
        cdec_reset_sync u_reset_sync (
            .clk       (core_clk),
            .rst_n     (memory_rst_n),
            .test_mode (test_mode),
            .rst_n_out (decoder_rst_n[p])
        );
    end

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    logic        reg_wr;
    logic        reg_rd;
    logic [7:0]  reg_addr;
    logic [15:0] reg_wdata;
    logic [15:0] reg_rdata;

    cdec_ring u_ring (
        .ring_clk  (ring_clk),
        .rst_n     (ring_rst_n),
        .ring_sel  (ring_sel),
        .ring_in   (ring_in),
        .ring_out  (ring_out),
        .reg_wr    (reg_wr),
        .reg_rd    (reg_rd),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_rdata (reg_rdata)
    );

    logic                 apply_pending;
    logic                 apply_take;
    logic                 cfg_msc_qam64;
    logic                 cfg_sdc_qam16;
    logic                 cfg_long_interleave;
    logic [11:0]          cfg_n_mux;
    logic [11:0]          cfg_n1;
    logic [9:0]           cfg_n_sdc;
    logic [4:0][12:0]     cfg_steps_a;
    logic [4:0][12:0]     cfg_steps_b;
    logic [4:0][2:0]      cfg_period_a;
    logic [4:0][2:0]      cfg_period_b;
    logic [4:0][31:0]     cfg_mask_a;
    logic [4:0][31:0]     cfg_mask_b;
    logic [4:0][23:0]     cfg_tail;
    logic [15:0]          stat_frames_decoded;
    logic [15:0]          stat_frames_skipped;
    logic [15:0]          stat_cells_dropped;
    logic [15:0]          stat_sdc_decoded;
    logic [15:0]          stat_sdc_skipped;
    logic [2:0][15:0]     stat_cycles;
    logic                 stat_decode_running;

    cdec_registers u_registers (
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_rst_n),
        .reg_wr              (reg_wr),
        .reg_rd              (reg_rd),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_rdata           (reg_rdata),
        .core_soft_reset     (core_soft_reset),
        .if_soft_reset       (if_soft_reset),
        .core_in_reset       (core_in_reset),
        .if_in_reset         (if_in_reset),
        .core_clk            (core_clk),
        .core_chip_rst_n     (core_chip_rst_n),
        .core_rst_n          (core_rst_n),
        .apply_pending       (apply_pending),
        .apply_take          (apply_take),
        .cfg_msc_qam64       (cfg_msc_qam64),
        .cfg_sdc_qam16       (cfg_sdc_qam16),
        .cfg_long_interleave (cfg_long_interleave),
        .cfg_n_mux           (cfg_n_mux),
        .cfg_n1              (cfg_n1),
        .cfg_n_sdc           (cfg_n_sdc),
        .cfg_steps_a         (cfg_steps_a),
        .cfg_steps_b         (cfg_steps_b),
        .cfg_period_a        (cfg_period_a),
        .cfg_period_b        (cfg_period_b),
        .cfg_mask_a          (cfg_mask_a),
        .cfg_mask_b          (cfg_mask_b),
        .cfg_tail            (cfg_tail),
        .stat_frames_decoded (stat_frames_decoded),
        .stat_frames_skipped (stat_frames_skipped),
        .stat_cells_dropped  (stat_cells_dropped),
        .stat_sdc_decoded    (stat_sdc_decoded),
        .stat_sdc_skipped    (stat_sdc_skipped),
        .stat_cycles         (stat_cycles),
        .stat_decode_running (stat_decode_running)
    );

    // ------------------------------------------------------------------------
    // Input port and FIFO
    // ------------------------------------------------------------------------

    logic        in_wr_en;
    logic [17:0] in_wr_data;
    logic        in_wr_full;
    logic        in_rd_en;
    logic [17:0] in_rd_data;
    logic        in_rd_empty;

    cdec_input_port u_input_port (
        .if_clk       (if_clk),
        .rst_n        (in_fifo_wr_rst_n),
        .if_data      (if_data),
        .if_valid     (if_valid),
        .if_marker    (if_marker),
        .fifo_wr_en   (in_wr_en),
        .fifo_wr_data (in_wr_data),
        .fifo_full    (in_wr_full)
    );

    cdec_async_fifo #(
        .WIDTH     (18),
        .ADDR_BITS (3)
    ) u_input_fifo (
        .wr_clk   (if_clk),
        .wr_rst_n (in_fifo_wr_rst_n),
        .wr_en    (in_wr_en),
        .wr_data  (in_wr_data),
        .wr_full  (in_wr_full),
        .rd_clk   (core_clk),
        .rd_rst_n (in_fifo_rd_rst_n),
        .rd_en    (in_rd_en),
        .rd_data  (in_rd_data),
        .rd_empty (in_rd_empty)
    );

    // ------------------------------------------------------------------------
    // Bank requesters
    // ------------------------------------------------------------------------

    logic [7:0]            req_valid;
    logic [7:0]            req_write;
    logic [7:0][2:0]       req_bank;
    logic [7:0][9:0]       req_addr;
    logic [7:0][63:0]      req_wdata;
    logic [7:0][63:0]      req_wmask;
    logic [7:0]            req_grant;
    logic [7:0]            rsp_valid;
    logic [7:0][63:0]      rsp_data;

    // ------------------------------------------------------------------------
    // Cell writer and frame sequencer
    // ------------------------------------------------------------------------

    logic        writer_restart;
    logic        hold_frame_start;
    logic [5:0]  region_busy;
    logic        sdc_busy;
    logic        frame_start_waiting;
    logic        frame_seen;
    logic        frame_end;
    logic        frame_end_complete;
    logic [2:0]  frame_end_region;
    logic        sdc_complete;
    logic        sdc_discard;
    logic        spoil;
    logic [2:0]  spoil_region;

    cdec_cell_writer u_cell_writer (
        .core_clk            (core_clk),
        .rst_n               (core_rst_n),
        .input_running       (in_fifo_rd_rst_n),
        .fifo_rd_data        (in_rd_data),
        .fifo_empty          (in_rd_empty),
        .fifo_rd_en          (in_rd_en),
        .cfg_long_interleave (cfg_long_interleave),
        .cfg_n_mux           (cfg_n_mux),
        .cfg_n_sdc           (cfg_n_sdc),
        .restart             (writer_restart),
        .hold_frame_start    (hold_frame_start),
        .region_busy         (region_busy),
        .sdc_busy            (sdc_busy),
        .frame_start_waiting (frame_start_waiting),
        .frame_seen          (frame_seen),
        .frame_end           (frame_end),
        .frame_end_complete  (frame_end_complete),
        .frame_end_region    (frame_end_region),
        .sdc_complete        (sdc_complete),
        .sdc_discard         (sdc_discard),
        .spoil               (spoil),
        .spoil_region        (spoil_region),
        .req_valid           (req_valid[0]),
        .req_write           (req_write[0]),
        .req_bank            (req_bank[0]),
        .req_addr            (req_addr[0]),
        .req_wdata           (req_wdata[0]),
        .req_wmask           (req_wmask[0]),
        .req_grant           (req_grant[0]),
        .cells_dropped       (stat_cells_dropped)
    );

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

    cdec_frame_sequencer u_frame_sequencer (
        .core_clk            (core_clk),
        .rst_n               (core_rst_n),
        .input_running       (in_fifo_rd_rst_n),
        .apply_pending       (apply_pending),
        .apply_take          (apply_take),
        .cfg_msc_qam64       (cfg_msc_qam64),
        .cfg_sdc_qam16       (cfg_sdc_qam16),
        .cfg_long_interleave (cfg_long_interleave),
        .cfg_n_mux           (cfg_n_mux),
        .cfg_n1              (cfg_n1),
        .cfg_n_sdc           (cfg_n_sdc),
        .cfg_steps_a         (cfg_steps_a),
        .cfg_steps_b         (cfg_steps_b),
        .cfg_period_a        (cfg_period_a),
        .cfg_period_b        (cfg_period_b),
        .cfg_mask_a          (cfg_mask_a),
        .cfg_mask_b          (cfg_mask_b),
        .cfg_tail            (cfg_tail),
        .writer_restart      (writer_restart),
        .hold_frame_start    (hold_frame_start),
        .region_busy         (region_busy),
        .sdc_busy            (sdc_busy),
        .frame_start_waiting (frame_start_waiting),
        .frame_seen          (frame_seen),
        .frame_end           (frame_end),
        .frame_end_complete  (frame_end_complete),
        .frame_end_region    (frame_end_region),
        .sdc_complete        (sdc_complete),
        .sdc_discard         (sdc_discard),
        .spoil               (spoil),
        .spoil_region        (spoil_region),
        .rd_start            (rd_start),
        .rd_stop             (rd_stop),
        .rd_base             (rd_base),
        .rd_interleaved      (rd_interleaved),
        .rd_sdc              (rd_sdc),
        .rd_bits_a           (rd_bits_a),
        .rd_bits_b           (rd_bits_b),
        .rd_modulation       (rd_modulation),
        .rd_level            (rd_level),
        .build_start         (build_start),
        .build_xin_a         (build_xin_a),
        .build_xin_b         (build_xin_b),
        .build_xin_sdc       (build_xin_sdc),
        .tables_ready        (tables_ready),
        .inverse_13_reader   (inverse_13_reader),
        .inverse_21_reader   (inverse_21_reader),
        .dec_start           (dec_start),
        .dec_steps_a         (dec_steps_a),
        .dec_steps_b         (dec_steps_b),
        .dec_period_a        (dec_period_a),
        .dec_period_b        (dec_period_b),
        .dec_mask_a          (dec_mask_a),
        .dec_mask_b          (dec_mask_b),
        .dec_tail            (dec_tail),
        .dec_busy            (dec_busy),
        .dec_cycles          (dec_cycles),
        .pack_start          (pack_start),
        .pack_sdc            (pack_sdc),
        .pack_levels         (pack_levels),
        .pack_steps_a        (pack_steps_a),
        .pack_steps_b        (pack_steps_b),
        .pack_done           (pack_done),
        .frames_decoded      (stat_frames_decoded),
        .frames_skipped      (stat_frames_skipped),
        .sdc_decoded         (stat_sdc_decoded),
        .sdc_skipped         (stat_sdc_skipped),
        .cycles              (stat_cycles),
        .decode_running      (stat_decode_running)
    );

    // ------------------------------------------------------------------------
    // Inverse address blocks
    // ------------------------------------------------------------------------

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
        .rst_n         (core_rst_n),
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
        .rst_n         (core_rst_n),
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

    assign tables_ready = inverse_13_ready && inverse_21_ready;

    // Each block serves at most one reader, chosen by the sequencer's flops
    // at the start of a decode. A reader that no block serves sees a count
    // of 0.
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

    assert property (@(posedge core_clk) disable iff (!core_rst_n)
        $countones(inverse_13_reader) <= 1 && $countones(inverse_21_reader) <= 1
        && (inverse_13_reader & inverse_21_reader) == '0);

    // ------------------------------------------------------------------------
    // Level readers and decoders
    // ------------------------------------------------------------------------

    logic [2:0][7:0]      soft_data;
    logic [2:0][1:0]      soft_count;
    logic [2:0]           soft_ready;
    logic [2:0][63:0]     dec_data;
    logic [2:0]           dec_last;
    logic [2:0]           dec_valid;
    logic [2:0]           dec_ready;
    logic [2:0]           scan_out;
    logic [2:0]           decoder_scan_in;
    logic [2:0]           decoder_mbist_done;
    logic [2:0]           decoder_mbist_fail;

    for (genvar p = 0; p < 3; p++) begin : level
        // Levels 1 and 2 are bit interleaved at code rates of 1/2 and more,
        // so one address a cycle keeps their decoders fed.
        cdec_level_reader #(
            .LANES        ((p == 0) ? 2 : 1),
            .READ_LATENCY (BANK_READ_LATENCY)
        ) u_level_reader (
            .core_clk       (core_clk),
            .rst_n          (core_rst_n),
            .rd_start       (rd_start[p]),
            .rd_stop        (rd_stop[p]),
            .rd_base        (rd_base[p]),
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

        assign req_write[2 + 2 * p +: 2] = 2'b00;
        assign req_wdata[2 + 2 * p +: 2] = '0;
        assign req_wmask[2 + 2 * p +: 2] = '0;
    end

    // Each decoder's chain enters on its if_data pad, which also feeds the
    // input port. The gate on scan_en lets case analysis hold scan_in low in
    // the functional and BIST modes, so that no pad path into the partition
    // is timed there.
    assign decoder_scan_in = if_data[2:0] & {3{scan_en}};

    // Instance names stay flat because the decoder is a hardened block
    // placed three times by name.
    cdec_viterbi u_viterbi_0 (
        .core_clk     (core_clk),
        .rst_n        (decoder_rst_n[0]),
        .scan_en      (scan_en),
        .scan_in      (decoder_scan_in[0]),
        .scan_out     (scan_out[0]),
        .mbist_en     (core_mbist_en),
        .mbist_done   (decoder_mbist_done[0]),
        .mbist_fail   (decoder_mbist_fail[0]),
        .cfg_start    (dec_start[0]),
        .cfg_steps_a  (dec_steps_a[0]),
        .cfg_steps_b  (dec_steps_b[0]),
        .cfg_period_a (dec_period_a[0]),
        .cfg_period_b (dec_period_b[0]),
        .cfg_mask_a   (dec_mask_a[0]),
        .cfg_mask_b   (dec_mask_b[0]),
        .cfg_tail     (dec_tail[0]),
        .soft_data    (soft_data[0]),
        .soft_count   (soft_count[0]),
        .soft_ready   (soft_ready[0]),
        .dec_data     (dec_data[0]),
        .dec_bits     (),
        .dec_last     (dec_last[0]),
        .dec_valid    (dec_valid[0]),
        .dec_ready    (dec_ready[0]),
        .dec_busy     (dec_busy[0]),
        .dec_cycles   (dec_cycles[0])
    );

    cdec_viterbi u_viterbi_1 (
        .core_clk     (core_clk),
        .rst_n        (decoder_rst_n[1]),
        .scan_en      (scan_en),
        .scan_in      (decoder_scan_in[1]),
        .scan_out     (scan_out[1]),
        .mbist_en     (core_mbist_en),
        .mbist_done   (decoder_mbist_done[1]),
        .mbist_fail   (decoder_mbist_fail[1]),
        .cfg_start    (dec_start[1]),
        .cfg_steps_a  (dec_steps_a[1]),
        .cfg_steps_b  (dec_steps_b[1]),
        .cfg_period_a (dec_period_a[1]),
        .cfg_period_b (dec_period_b[1]),
        .cfg_mask_a   (dec_mask_a[1]),
        .cfg_mask_b   (dec_mask_b[1]),
        .cfg_tail     (dec_tail[1]),
        .soft_data    (soft_data[1]),
        .soft_count   (soft_count[1]),
        .soft_ready   (soft_ready[1]),
        .dec_data     (dec_data[1]),
        .dec_bits     (),
        .dec_last     (dec_last[1]),
        .dec_valid    (dec_valid[1]),
        .dec_ready    (dec_ready[1]),
        .dec_busy     (dec_busy[1]),
        .dec_cycles   (dec_cycles[1])
    );

    cdec_viterbi u_viterbi_2 (
        .core_clk     (core_clk),
        .rst_n        (decoder_rst_n[2]),
        .scan_en      (scan_en),
        .scan_in      (decoder_scan_in[2]),
        .scan_out     (scan_out[2]),
        .mbist_en     (core_mbist_en),
        .mbist_done   (decoder_mbist_done[2]),
        .mbist_fail   (decoder_mbist_fail[2]),
        .cfg_start    (dec_start[2]),
        .cfg_steps_a  (dec_steps_a[2]),
        .cfg_steps_b  (dec_steps_b[2]),
        .cfg_period_a (dec_period_a[2]),
        .cfg_period_b (dec_period_b[2]),
        .cfg_mask_a   (dec_mask_a[2]),
        .cfg_mask_b   (dec_mask_b[2]),
        .cfg_tail     (dec_tail[2]),
        .soft_data    (soft_data[2]),
        .soft_count   (soft_count[2]),
        .soft_ready   (soft_ready[2]),
        .dec_data     (dec_data[2]),
        .dec_bits     (),
        .dec_last     (dec_last[2]),
        .dec_valid    (dec_valid[2]),
        .dec_ready    (dec_ready[2]),
        .dec_busy     (dec_busy[2]),
        .dec_cycles   (dec_cycles[2])
    );

    // ------------------------------------------------------------------------
    // Output packer and FIFO
    // ------------------------------------------------------------------------

    logic        out_wr_en;
    logic [9:0]  out_wr_data;
    logic        out_wr_full;
    logic        out_rd_en;
    logic [9:0]  out_rd_data;
    logic        out_rd_empty;
    logic [7:0]  port_data;

    cdec_output_packer u_output_packer (
        .core_clk     (core_clk),
        .rst_n        (core_rst_n),
        .start        (pack_start),
        .sdc          (pack_sdc),
        .levels       (pack_levels),
        .steps_a      (pack_steps_a),
        .steps_b      (pack_steps_b),
        .done         (pack_done),
        .dec_data     (dec_data),
        .dec_last     (dec_last),
        .dec_valid    (dec_valid),
        .dec_ready    (dec_ready),
        .req_valid    (req_valid[1]),
        .req_write    (req_write[1]),
        .req_bank     (req_bank[1]),
        .req_addr     (req_addr[1]),
        .req_wdata    (req_wdata[1]),
        .req_wmask    (req_wmask[1]),
        .req_grant    (req_grant[1]),
        .rsp_valid    (rsp_valid[1]),
        .rsp_data     (rsp_data[1]),
        .fifo_wr_en   (out_wr_en),
        .fifo_wr_data (out_wr_data),
        .fifo_full    (out_wr_full)
    );

    cdec_async_fifo #(
        .WIDTH     (10),
        .ADDR_BITS (3)
    ) u_output_fifo (
        .wr_clk   (core_clk),
        .wr_rst_n (out_fifo_wr_rst_n),
        .wr_en    (out_wr_en),
        .wr_data  (out_wr_data),
        .wr_full  (out_wr_full),
        .rd_clk   (if_clk),
        .rd_rst_n (out_fifo_rd_rst_n),
        .rd_en    (out_rd_en),
        .rd_data  (out_rd_data),
        .rd_empty (out_rd_empty)
    );

    cdec_output_port u_output_port (
        .if_clk       (if_clk),
        .rst_n        (out_fifo_rd_rst_n),
        .fifo_rd_en   (out_rd_en),
        .fifo_rd_data (out_rd_data),
        .fifo_empty   (out_rd_empty),
        .out_data     (port_data),
        .out_valid    (out_valid),
        .out_tag      (out_tag)
    );

    // Chains 0 to 2 are the decoders' own. Chains 3 to 7 end on taps that
    // the flow replaces by the last flop of each chain of this level.
    logic [7:3] chain_out;

    for (genvar k = 3; k < 8; k++) begin : chain
        cdec_scan_tap u_scan_tap (
            .chain_out (chain_out[k])
        );
    end

    assign out_data[2:0] = scan_en ? scan_out : port_data[2:0];
    assign out_data[7:3] = scan_en ? chain_out : port_data[7:3];

    // ------------------------------------------------------------------------
    // Banks and memory BIST
    // ------------------------------------------------------------------------

    logic                 bist_en;
    logic                 bist_wr_en;
    logic [9:0]           bist_wr_addr;
    logic [63:0]          bist_wr_data;
    logic                 bist_rd_en;
    logic [9:0]           bist_rd_addr;
    logic [6*64-1:0]      bist_rd_data;
    logic                 bank_mbist_done;
    logic                 bank_mbist_fail;

    cdec_bank_arbiter u_bank_arbiter (
        .core_clk     (core_clk),
        .rst_n        (memory_rst_n),
        .req_valid    (req_valid),
        .req_write    (req_write),
        .req_bank     (req_bank),
        .req_addr     (req_addr),
        .req_wdata    (req_wdata),
        .req_wmask    (req_wmask),
        .req_grant    (req_grant),
        .rsp_valid    (rsp_valid),
        .rsp_data     (rsp_data),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_wr_en),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_data (bist_wr_data),
        .bist_rd_en   (bist_rd_en),
        .bist_rd_addr (bist_rd_addr),
        .bist_rd_data (bist_rd_data)
    );

    cdec_mbist #(
        .ADDR_BITS    (10),
        .DATA_BITS    (64),
        .MEMORIES     (6),
        .WORDS        (1024),
        .READ_LATENCY (BANK_READ_LATENCY),
        .TWO_PORT     (0)
    ) u_bank_mbist (
        .core_clk     (core_clk),
        .rst_n        (core_chip_rst_n),
        .run          (core_mbist_en),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_wr_en),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_data (bist_wr_data),
        .bist_rd_en   (bist_rd_en),
        .bist_rd_addr (bist_rd_addr),
        .rd_data      (bist_rd_data),
        .done         (bank_mbist_done),
        .fail         (bank_mbist_fail)
    );

    always_ff @(posedge core_clk or negedge core_chip_rst_n) begin
        if (!core_chip_rst_n) begin
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
        end else begin
            mbist_done <= core_mbist_en && bank_mbist_done && decoder_mbist_done == 3'b111;
            mbist_fail <= core_mbist_en && (bank_mbist_fail || decoder_mbist_fail != 3'b000);
        end
    end

endmodule
