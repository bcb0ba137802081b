// ============================================================================
// cdec_viterbi_tb.sv : testbench of the Viterbi decoder partition
// ============================================================================

`timescale 1ns / 1ps

module cdec_viterbi_tb;

  // --------------------------------------------------------------------------
  // Clock, reset and device
  // --------------------------------------------------------------------------

  real  period_ns = 10.0;
  logic core_clk  = 1'b0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  logic        rst_n        = 1'b1;
  logic        mbist_en     = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;
  logic        cfg_start    = 1'b0;
  logic [12:0] cfg_steps_a  = '0;
  logic [12:0] cfg_steps_b  = '0;
  logic [2:0]  cfg_period_a = '0;
  logic [2:0]  cfg_period_b = '0;
  logic [31:0] cfg_mask_a   = '0;
  logic [31:0] cfg_mask_b   = '0;
  logic [23:0] cfg_tail     = '0;
  logic [7:0]  soft_data    = '0;
  logic [1:0]  soft_count   = '0;
  logic        soft_ready;
  logic [63:0] dec_data;
  logic [6:0]  dec_bits;
  logic        dec_last;
  logic        dec_valid;
  logic        dec_ready    = 1'b1;
  logic        dec_busy;
  logic [15:0] dec_cycles;
  logic        scan_out;

  cdec_viterbi dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (1'b0),
    .scan_out     (scan_out),
    .mbist_en     (mbist_en),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .cfg_start    (cfg_start),
    .cfg_steps_a  (cfg_steps_a),
    .cfg_steps_b  (cfg_steps_b),
    .cfg_period_a (cfg_period_a),
    .cfg_period_b (cfg_period_b),
    .cfg_mask_a   (cfg_mask_a),
    .cfg_mask_b   (cfg_mask_b),
    .cfg_tail     (cfg_tail),
    .soft_data    (soft_data),
    .soft_count   (soft_count),
    .soft_ready   (soft_ready),
    .dec_data     (dec_data),
    .dec_bits     (dec_bits),
    .dec_last     (dec_last),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_busy     (dec_busy),
    .dec_cycles   (dec_cycles)
  );

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [6:0] GENERATOR[4] = '{7'o133, 7'o171, 7'o145, 7'o133};

  localparam logic [31:0] RATE_1_2 = 32'h0000_0003;
  localparam logic [31:0] RATE_2_3 = 32'h0000_0013;
  localparam logic [31:0] RATE_8_9 = 32'h1111_1113;
  localparam logic [23:0] TAIL_1_2 = 24'h33_3333;

  // From mbist_en to mbist_done: the input flop and the engine's start, two
  // settle cycles, w0 and r0 over 512 words, four read-write elements of 513
  // cycles (each write beside the next read, then one flush), and four cycles
  // in which the last read is compared. A shorter run could raise
  // mbist_done before a fault in the last words shows in mbist_fail.
  localparam int BIST_CYCLES = 2 + 2 + 512 + 4 * 513 + 512 + 4;

  // Final traceback of the last blocks and the last words (specification,
  // section 8)
  localparam int DRAIN_CYCLES = 400;

  localparam string CASE_FILE = "tests/cases/viterbi_cases.txt";

  // --------------------------------------------------------------------------
  // Frame description
  // --------------------------------------------------------------------------

  typedef struct {
    int          steps_a;
    int          steps_b;
    int          period_a;
    int          period_b;
    logic [31:0] mask_a;
    logic [31:0] mask_b;
    logic [23:0] tail;
  } level_t;

  int   errors = 0;
  bit   info[$];
  int   softs[$];
  bit   expected[$];
  bit   received[$];
  int   last_words;
  int   bad_fill;

  function automatic void fail(string text);
    $display("BENCH FAIL %s", text);
    errors++;
  endfunction

  // Encoder, puncturing and a noiseless channel (+7 for a coded 0)
  function automatic void encode(level_t level, int flip_every, int flip_value);
    logic [5:0]  state;
    logic [6:0]  register;
    int          total;
    int          position;
    logic [31:0] mask;
    int          kept;
    state = '0;
    kept  = 0;
    total = level.steps_a + level.steps_b + 6;
    softs.delete();
    for (int t = 0; t < total; t++) begin
      register = {(t < level.steps_a + level.steps_b) ? info[t] : 1'b0, state};
      if (t < level.steps_a) begin
        mask     = level.mask_a;
        position = t % level.period_a;
      end else if (t < level.steps_a + level.steps_b) begin
        mask     = level.mask_b;
        position = (t - level.steps_a) % level.period_b;
      end else begin
        mask     = {8'd0, level.tail};
        position = t - level.steps_a - level.steps_b;
      end
      for (int k = 0; k < 4; k++) begin
        if (mask[4 * position + k]) begin
          kept++;
          if (flip_every != 0 && kept % flip_every == 0) begin
            softs.push_back(^(register & GENERATOR[k]) ? flip_value : -flip_value);
          end else begin
            softs.push_back(^(register & GENERATOR[k]) ? -7 : 7);
          end
        end
      end
      state = register[6:1];
    end
  endfunction

  function automatic void random_info(int count, int seed);
    int unused;
    unused = $urandom(seed);
    info.delete();
    for (int i = 0; i < count; i++) begin
      info.push_back(1'($urandom));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Soft-bit source
  // --------------------------------------------------------------------------

  typedef enum int {
    FEED_RANDOM,
    FEED_FULL,
    FEED_SPARSE
  } feed_t;

  feed_t  feed_mode     = FEED_RANDOM;
  int     feed_position = 0;
  int     sparse_gap    = 1;
  bit     feeding       = 1'b0;
  longint cycle         = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) begin
    int offer;
    int first;
    int second;
    case (feed_mode)
      FEED_FULL:   offer = 2;
      FEED_SPARSE: offer = (cycle % sparse_gap == 0) ? 1 : 0;
      default:     offer = int'($urandom_range(0, 2));
    endcase
    first  = (feed_position < softs.size()) ? softs[feed_position] : 0;
    second = (feed_position + 1 < softs.size()) ? softs[feed_position + 1] : 0;
    soft_count = 2'(offer);
    soft_data  = {4'(second), 4'(first)};
    if (feeding && offer > 0 && soft_ready) begin
      feed_position += offer;
    end
  end

  // --------------------------------------------------------------------------
  // Word sink
  // --------------------------------------------------------------------------

  // READY_SET leaves dec_ready to the test
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_HOLDS,
    READY_SET
  } ready_t;

  ready_t ready_mode = READY_ALWAYS;
  bit     collect    = 1'b0;

  always @(negedge core_clk) begin
    case (ready_mode)
      READY_RANDOM: dec_ready = 1'($urandom);
      READY_HOLDS:  dec_ready = (cycle % 700) < 60;
      READY_SET:    dec_ready = dec_ready;
      default:      dec_ready = 1'b1;
    endcase
    if (collect && dec_valid && dec_ready) begin
      if (dec_bits == 0 || dec_bits > 64) begin
        bad_fill++;
      end
      for (int i = 0; i < int'(dec_bits); i++) begin
        received.push_back(dec_data[63 - i]);
      end
      if (dec_bits < 64 && (dec_data << dec_bits) != 64'd0) begin
        bad_fill++;
      end
      if (dec_last) begin
        last_words++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port checks in every cycle
  // --------------------------------------------------------------------------

  // The word registers load only with a word that is offered, so they hold
  // while dec_valid is low. mbist_en is counted from the samples taken here,
  // with a cycle of margin for the order of events on the driving edge.
  logic [71:0] word_before;
  logic [15:0] cycles_before;
  logic        busy_before;
  logic        reset_before = 1'b0;
  bit          sampled     = 1'b0;
  int          bist_high   = 0;
  int          bist_low    = 0;
  int          busy_cycles = 0;

  always @(negedge core_clk) begin
    if (!rst_n) begin
      sampled = 1'b0;
      if (reset_before
          && (dec_valid || dec_busy || soft_ready || mbist_done || mbist_fail || dec_cycles != 16'd0)) begin
        fail("an output is not at its reset value during rst_n");
      end
    end else begin
      if (sampled && !dec_valid && {dec_data, dec_bits, dec_last} != word_before) begin
        fail("dec_data, dec_bits or dec_last changed while dec_valid is low");
      end
      if (sampled && !busy_before && dec_cycles != cycles_before) begin
        fail("dec_cycles changed while dec_busy is low");
      end
      if (!dec_busy && (dec_valid || soft_ready)) begin
        fail($sformatf("dec_valid %0b, soft_ready %0b while dec_busy is low", dec_valid, soft_ready));
      end
      if (bist_high >= 3 && dec_busy) begin
        fail("dec_busy high while mbist_en is high");
      end
      if (bist_low >= 4 && (mbist_done || mbist_fail)) begin
        fail("mbist_done or mbist_fail high while mbist_en is low");
      end
      sampled = 1'b1;
    end
    reset_before  = !rst_n;
    word_before   = {dec_data, dec_bits, dec_last};
    cycles_before = dec_cycles;
    busy_before   = dec_busy;
    bist_high     = mbist_en ? bist_high + 1 : 0;
    bist_low      = mbist_en ? 0 : bist_low + 1;
    if (dec_busy) begin
      busy_cycles++;
    end
  end

  // --------------------------------------------------------------------------
  // Decode run
  // --------------------------------------------------------------------------

  task automatic load_config(level_t level);
    cfg_steps_a  = 13'(level.steps_a);
    cfg_steps_b  = 13'(level.steps_b);
    cfg_period_a = 3'(level.period_a - 1);
    cfg_period_b = 3'(level.period_b - 1);
    cfg_mask_a   = level.mask_a;
    cfg_mask_b   = level.mask_b;
    cfg_tail     = level.tail;
  endtask

  // START_NOW raises cfg_start at the current falling edge instead of the
  // next. START_AFTER_RESET ends rst_n at the edge that raises cfg_start, so
  // that the start falls in the first cycle after reset. START_TAKING_WORD
  // raises dec_ready in the cycle after cfg_start, the restart cycle.
  typedef enum int {
    START_NEXT,
    START_NOW,
    START_AFTER_RESET,
    START_TAKING_WORD
  } start_t;

  task automatic start_decode(level_t level, start_t start = START_NEXT);
    if (start != START_NOW) begin
      @(negedge core_clk);
    end
    load_config(level);
    collect     = 1'b0;
    feeding     = 1'b0;
    cfg_start   = 1'b1;
    busy_cycles = 0;
    if (start == START_AFTER_RESET) begin
      rst_n = 1'b1;
    end
    @(negedge core_clk);
    cfg_start = 1'b0;
    if (start == START_TAKING_WORD) begin
      dec_ready = 1'b1;
    end
    if (!dec_busy) begin
      fail("dec_busy low in the cycle after cfg_start");
    end

    // Bits of the new decode are offered from the cycle after cfg_start, in
    // which the decoder must not take any
    if (soft_ready) begin
      fail("soft_ready high in the cycle after cfg_start");
    end
    feed_position = 0;
    feeding       = 1'b1;

    // A word still offered in the cycle after cfg_start belongs to the
    // abandoned decode
    @(negedge core_clk);
    received.delete();
    last_words = 0;
    bad_fill   = 0;
    collect    = 1'b1;
  endtask

  task automatic finish_decode(string name, level_t level, output int cycles);
    int steps;
    int limit;
    int waited;
    int low;
    int high;
    steps  = level.steps_a + level.steps_b + 6;
    limit  = 40 * steps + 4000;
    waited = 0;
    if (feed_mode == FEED_SPARSE) begin
      limit += 2 * steps * sparse_gap;
    end
    while (dec_busy && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    feeding = 1'b0;
    collect = 1'b0;
    cycles  = int'(dec_cycles);
    if (dec_busy) begin
      fail($sformatf("%s: decode did not finish in %0d cycles", name, limit));
      return;
    end
    if (received.size() != expected.size()) begin
      fail($sformatf("%s: %0d bits received, %0d expected", name, received.size(), expected.size()));
      return;
    end
    begin
      int wrong;
      wrong = 0;
      for (int i = 0; i < expected.size(); i++) begin
        if (received[i] != expected[i]) begin
          wrong++;
        end
      end
      if (wrong != 0 || last_words != (expected.size() > 0 ? 1 : 0) || bad_fill != 0) begin
        fail($sformatf("%s: %0d wrong bits, %0d last words, %0d bad words", name, wrong, last_words, bad_fill));
        return;
      end
    end

    // Without output hold, dec_cycles counts every busy cycle up to the last
    // ACS step, and saturates
    if (ready_mode == READY_ALWAYS) begin
      low  = (busy_cycles - DRAIN_CYCLES < 65535) ? busy_cycles - DRAIN_CYCLES : 65534;
      high = (busy_cycles < 65535) ? busy_cycles : 65535;
      if (cycles <= low || cycles > high) begin
        fail($sformatf("%s: dec_cycles %0d after %0d busy cycles", name, cycles, busy_cycles));
        return;
      end
    end
    $display("ok   %-38s %5d bits %6d busy cycles %6d counted %5d millicycles a step", name, expected.size(),
             busy_cycles, cycles, (1000 * cycles) / steps);
  endtask

  task automatic decode(string name, level_t level, output int cycles);
    start_decode(level);
    finish_decode(name, level, cycles);
  endtask

  task automatic noiseless(string name, level_t level, int seed, output int cycles);
    random_info(level.steps_a + level.steps_b, seed);
    encode(level, 0, 0);
    expected = info;
    decode(name, level, cycles);
  endtask

  // --------------------------------------------------------------------------
  // Reference model cases
  // --------------------------------------------------------------------------

  // Decodes the cases of one group and returns the last one's busy cycles
  task automatic model_cases(string group, output int cycles, output int steps);
    int     file;
    int     cases;
    int     count;
    int     value;
    int     found;
    string  header;
    string  name;
    string  case_group;
    level_t level;
    found = 0;
    file  = $fopen(CASE_FILE, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", CASE_FILE));
      return;
    end
    void'($fgets(header, file));
    if ($fscanf(file, "%d", cases) != 1) begin
      fail($sformatf("no case count in %s", CASE_FILE));
      cases = 0;
    end
    for (int n = 0; n < cases; n++) begin
      if ($fscanf(file, "%s %s", case_group, name) != 2
          || $fscanf(file, "%d %d %d %d %h %h %h", level.steps_a, level.steps_b, level.period_a,
                     level.period_b, level.mask_a, level.mask_b, level.tail) != 7
          || $fscanf(file, "%d", count) != 1) begin
        fail($sformatf("case %0d of %s does not parse", n, CASE_FILE));
        break;
      end
      softs.delete();
      for (int i = 0; i < count; i++) begin
        void'($fscanf(file, "%d", value));
        softs.push_back(value);
      end
      void'($fscanf(file, "%d", count));
      expected.delete();
      for (int i = 0; i < count; i++) begin
        void'($fscanf(file, "%d", value));
        expected.push_back(1'(value));
      end
      if (case_group == group) begin
        found++;
        steps = level.steps_a + level.steps_b + 6;
        decode($sformatf("model %s", name), level, cycles);
      end
    end
    $fclose(file);
    if (found == 0) begin
      fail($sformatf("no cases of group %s in %s", group, CASE_FILE));
    end
  endtask

  // --------------------------------------------------------------------------
  // BIST run
  // --------------------------------------------------------------------------

  task automatic bist(string name, bit release_reset = 1'b0);
    int waited;
    @(negedge core_clk);
    mbist_en = 1'b1;
    if (release_reset) begin
      rst_n = 1'b1;
    end
    waited = 0;
    while (!mbist_done && waited < 2 * BIST_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (!mbist_done || mbist_fail || waited != BIST_CYCLES) begin
      fail($sformatf("%s: done %0b fail %0b after %0d cycles, %0d expected", name, mbist_done, mbist_fail,
                     waited, BIST_CYCLES));
    end else begin
      $display("ok   %-38s fail %0b after %0d cycles", name, mbist_fail, waited);
    end
    repeat (20) @(negedge core_clk);
    if (!mbist_done || mbist_fail) begin
      fail($sformatf("%s: done %0b fail %0b while mbist_en stays high", name, mbist_done, mbist_fail));
    end
    mbist_en = 1'b0;
    repeat (10) @(negedge core_clk);
  endtask

  task automatic assert_reset(int length);
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  level_t split;
  level_t noisy;
  level_t tiny;
  level_t exact;
  level_t partial;
  level_t longer;
  level_t fourth;
  int     cycles_free;
  int     cycles_held;
  int     cycles;
  int     steps;

  // Sustained workload: level 2 of 64-QAM with N_MUX = 3,840 at 8/9
  task automatic run_workload();
    feed_mode  = FEED_FULL;
    ready_mode = READY_ALWAYS;
    model_cases("workload", cycles, steps);
    if (cycles > 2 * steps + 8) begin
      fail($sformatf("%0d busy cycles for %0d steps at full supply", cycles, steps));
    end
    $display("FIGURE millicycles_per_step %0d", (1000 * cycles) / steps);
  endtask

  // Code rates, supply and output hold
  task automatic run_rates();
    feed_mode  = FEED_RANDOM;
    ready_mode = READY_RANDOM;
    noiseless("rates 1/2 and 8/9, random", split, 1, cycles);

    // Same frame at full supply, then with the output held
    feed_mode  = FEED_FULL;
    ready_mode = READY_ALWAYS;
    noiseless("rates 1/2 and 8/9, full", split, 1, cycles_free);
    ready_mode = READY_HOLDS;
    noiseless("rates 1/2 and 8/9, held", split, 1, cycles_held);
    if (cycles_held != cycles_free) begin
      fail($sformatf("busy cycles %0d with output hold, %0d without", cycles_held, cycles_free));
    end
    if (cycles_free > 2 * (split.steps_a + split.steps_b + 6) + 8) begin
      fail($sformatf("%0d busy cycles for %0d steps at full supply", cycles_free,
                     split.steps_a + split.steps_b + 6));
    end

    // Random supply with long holds
    feed_mode = FEED_RANDOM;
    noiseless("rates 1/2 and 8/9, random and held", split, 2, cycles);

    // Coded bit 3 kept beside one or none of bits 0 to 2, which no rate of
    // the specification's tables does
    ready_mode = READY_RANDOM;
    noiseless("coded bits 1 and 3, then 3 alone", fourth, 3, cycles);

    // Flipped soft bits
    ready_mode = READY_RANDOM;
    random_info(noisy.steps_a + noisy.steps_b, 7);
    encode(noisy, 23, 7);
    expected = info;
    decode("flipped soft bits", noisy, cycles);
  endtask

  // Frame lengths: every place of the last step in a block
  task automatic run_lengths();
    feed_mode  = FEED_RANDOM;
    ready_mode = READY_RANDOM;
    noiseless("one partial word", tiny, 3, cycles);
    noiseless("two whole words", exact, 4, cycles);
    noiseless("last word of 2 bits", partial, 5, cycles);
    feed_mode  = FEED_FULL;
    ready_mode = READY_ALWAYS;
    model_cases("lengths", cycles, steps);
  endtask

  // Noise, ties, start metrics and convergence against the model
  task automatic run_noise();
    feed_mode  = FEED_RANDOM;
    ready_mode = READY_RANDOM;
    model_cases("noise", cycles, steps);
  endtask

  // A new cfg_start abandons a running decode. The cfg_ values stay as they
  // are, because they must be stable until dec_busy falls.
  task automatic run_restart();
    feed_mode  = FEED_RANDOM;
    ready_mode = READY_RANDOM;
    random_info(split.steps_a + split.steps_b, 9);
    encode(split, 0, 0);
    start_decode(split);
    repeat (700) @(negedge core_clk);
    noiseless("restart while busy", split, 10, cycles);

    // A restart while block 0 is half traced
    feed_mode  = FEED_FULL;
    ready_mode = READY_ALWAYS;
    random_info(split.steps_a + split.steps_b, 12);
    encode(split, 0, 0);
    start_decode(split);
    repeat (450) @(negedge core_clk);
    noiseless("restart in a job", split, 13, cycles);

    // A restart while a word is held and both buffers are full, with the
    // word taken in the restart cycle. The next word must not reach the
    // output registers.
    feed_mode  = FEED_FULL;
    ready_mode = READY_SET;
    dec_ready  = 1'b0;
    random_info(split.steps_a + split.steps_b, 14);
    encode(split, 0, 0);
    start_decode(split);
    repeat (1500) @(negedge core_clk);
    if (!dec_valid) begin
      fail("no word offered after 1500 cycles at full supply");
    end
    begin
      logic [71:0] held;
      held = {dec_data, dec_bits, dec_last};
      random_info(split.steps_a + split.steps_b, 15);
      encode(split, 0, 0);
      expected = info;
      start_decode(split, START_TAKING_WORD);
      if (dec_valid || {dec_data, dec_bits, dec_last} != held) begin
        fail("the output registers changed at a restart");
      end
      finish_decode("restart with a word held", split, cycles);
    end

    // A new decode in the cycle after the last word is taken
    ready_mode = READY_ALWAYS;
    noiseless("one partial word", tiny, 16, cycles);
    random_info(exact.steps_a + exact.steps_b, 17);
    encode(exact, 0, 0);
    expected = info;
    start_decode(exact, START_NOW);
    finish_decode("start right after the last word", exact, cycles);
  endtask

  // BIST, alone, after an abandoned run and in the middle of a decode
  task automatic run_bist();
    bist("BIST from reset");
    bist("BIST again");

    @(negedge core_clk);
    mbist_en = 1'b1;
    repeat (1000) @(negedge core_clk);
    mbist_en = 1'b0;
    repeat (5) @(negedge core_clk);
    bist("BIST after an abandoned run");

    feed_mode  = FEED_RANDOM;
    ready_mode = READY_RANDOM;
    random_info(split.steps_a + split.steps_b, 20);
    encode(split, 0, 0);
    start_decode(split);
    repeat (600) @(negedge core_clk);
    bist("BIST during a decode");
    if (dec_busy) begin
      fail("dec_busy high after a BIST run that abandoned the decode");
    end
    noiseless("decode after BIST", split, 11, cycles);
  endtask

  // Configuration changed while idle, with bits offered and words accepted
  task automatic run_idle();
    logic [15:0] counted;
    feed_mode  = FEED_FULL;
    ready_mode = READY_RANDOM;
    noiseless("one partial word", tiny, 21, cycles);
    counted = dec_cycles;
    softs.delete();
    repeat (20) begin
      softs.push_back(-7);
    end
    @(negedge core_clk);
    load_config(split);
    feed_position = 0;
    feeding       = 1'b1;
    repeat (1000) @(negedge core_clk);
    feeding = 1'b0;
    if (feed_position != 0 || dec_cycles != counted) begin
      fail($sformatf("idle decoder took %0d bits, dec_cycles %0d to %0d", feed_position, counted, dec_cycles));
    end else begin
      $display("ok   %s", "idle with a new configuration");
    end
    noiseless("decode of the new configuration", split, 22, cycles);
  endtask

  // dec_cycles saturates on a starved decode, and counts again after it
  task automatic run_saturate();
    feed_mode  = FEED_SPARSE;
    ready_mode = READY_ALWAYS;
    sparse_gap = 32;
    noiseless("starved, counter saturated", longer, 23, cycles);
    if (cycles != 65535) begin
      fail($sformatf("dec_cycles %0d after a starved decode", cycles));
    end
    feed_mode = FEED_FULL;
    noiseless("full supply after saturation", tiny, 24, cycles);
  endtask

  // rst_n in mid-decode and mid-BIST, then a start in the first cycle after
  task automatic run_reset();
    feed_mode  = FEED_RANDOM;
    ready_mode = READY_HOLDS;
    random_info(split.steps_a + split.steps_b, 30);
    encode(split, 0, 0);
    start_decode(split);
    begin
      int waited;
      waited = 0;
      while (!dec_valid && waited < 5000) begin
        @(negedge core_clk);
        waited++;
      end
      if (!dec_valid) begin
        fail("no word offered before rst_n");
      end
    end
    assert_reset(3);
    random_info(noisy.steps_a + noisy.steps_b, 31);
    encode(noisy, 0, 0);
    expected = info;
    start_decode(noisy, START_AFTER_RESET);
    finish_decode("start in the first cycle after rst_n", noisy, cycles);

    @(negedge core_clk);
    mbist_en = 1'b1;
    repeat (1500) @(negedge core_clk);
    assert_reset(3);
    bist("BIST from the first cycle after rst_n", 1'b1);

    ready_mode = READY_ALWAYS;
    assert_reset(2);
    @(negedge core_clk);
    rst_n = 1'b1;
    noiseless("decode after an idle rst_n", split, 32, cycles);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  string test_name;

  initial begin
    split = '{steps_a: 300, steps_b: 1000, period_a: 1, period_b: 8,
              mask_a: RATE_1_2, mask_b: RATE_8_9, tail: TAIL_1_2};
    noisy = '{steps_a: 700, steps_b: 500, period_a: 1, period_b: 3,
              mask_a: RATE_1_2, mask_b: 32'h0000_0133, tail: TAIL_1_2};
    tiny = '{steps_a: 0, steps_b: 20, period_a: 1, period_b: 1,
             mask_a: RATE_1_2, mask_b: RATE_1_2, tail: TAIL_1_2};
    exact = '{steps_a: 64, steps_b: 64, period_a: 1, period_b: 2,
              mask_a: 32'h0000_000F, mask_b: RATE_2_3, tail: 24'hFF_FFFF};
    partial = '{steps_a: 450, steps_b: 0, period_a: 2, period_b: 1,
                mask_a: RATE_2_3, mask_b: RATE_1_2, tail: 24'h00_0000};
    longer = '{steps_a: 0, steps_b: 1100, period_a: 1, period_b: 1,
               mask_a: RATE_1_2, mask_b: RATE_1_2, tail: TAIL_1_2};
    fourth = '{steps_a: 200, steps_b: 400, period_a: 1, period_b: 2,
               mask_a: 32'h0000_000A, mask_b: 32'h0000_008A, tail: TAIL_1_2};

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    // A falling rst_n, so that every flop starts from its reset value
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (3) @(negedge core_clk);

    case (test_name)
      "workload": run_workload();
      "rates":    run_rates();
      "lengths":  run_lengths();
      "noise":    run_noise();
      "restart":  run_restart();
      "bist":     run_bist();
      "idle":     run_idle();
      "saturate": run_saturate();
      "reset":    run_reset();
      default:    fail($sformatf("no run %s", test_name));
    endcase

    repeat (5) @(negedge core_clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    wait (cycle == 400000);
    $display("BENCH FAIL watchdog in run %s", test_name);
    $finish;
  end

endmodule
