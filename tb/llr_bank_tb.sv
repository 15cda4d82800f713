// =============================================================================
// llr_bank_tb.sv - self-checking testbench of the bank partition
// =============================================================================

`timescale 1ns/1ps

module llr_bank_tb;

  // ---------------------------------------------------------------------------
  // Sizes and limits
  // ---------------------------------------------------------------------------

`ifdef BANK_LANES
  localparam int LANES = `BANK_LANES;
`else
  localparam int LANES = 16;
`endif

  localparam int SLOTS       = 3;
  localparam int PLANES      = 5;
  localparam int LOCAL_WORDS = 72;
  localparam int SEGMENTS    = 64 / LANES;
  localparam int WORDS       = LOCAL_WORDS * SEGMENTS;
  localparam int BEATS       = LOCAL_WORDS * PLANES;
  localparam int BINS        = 32;
  localparam int PAGES       = 3;
  localparam int DIES        = 64;

  localparam int FIRST_WORD  = 5;
  localparam int FULL_LIMIT  = 64;
  localparam int FEED_LIMIT  = 8 * BEATS;
  localparam int SETTLE      = 16;
  localparam int PRINT_LIMIT = 8;
  localparam int CYCLE_LIMIT = 400000;

  localparam logic [63:0] RANDOM_SEED = 64'h2545_F491_4F6C_DD1D;
  localparam logic [31:0] HOLD_SEED   = 32'h1D2C_3B4A;

  // Hold patterns, counted in cycles from the start command
  typedef enum int {HOLD_NONE, HOLD_CYCLE, HOLD_RANDOM} hold_kind_t;

  // ---------------------------------------------------------------------------
  // Ports of the partition
  // ---------------------------------------------------------------------------

  logic               clk;
  logic               rst_n;
  logic               in_valid;
  logic [63:0]        in_data;
  logic [1:0]         in_slot;
  logic [2:0]         in_plane;
  logic [6:0]         in_word;
  wire                in_ready;
  logic               cmd_valid;
  logic               cmd_op;
  logic [1:0]         cmd_slot;
  logic [1:0]         cmd_page;
  logic [5:0]         cmd_die;
  logic               cfg_valid;
  logic [8:0]         cfg_addr;
  logic [31:0]        cfg_data;
  logic               emit_hold;
  wire                llr_valid;
  wire [4*LANES-1:0]  llr_data;
  wire                hist_valid;
  wire [12:0]         hist_count;
  wire [2:0]          slot_full;
  logic               scan_en;
  logic [1:0]         scan_in;
  wire  [1:0]         scan_out;

  // A netlist of the bank keeps no parameter, so one is passed only for a
  // lane count other than the default
`ifdef BANK_LANES
  llr_bank #(
    .LANES (LANES)
  ) dut (
`else
  llr_bank dut (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_slot    (in_slot),
    .in_plane   (in_plane),
    .in_word    (in_word),
    .in_ready   (in_ready),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_slot   (cmd_slot),
    .cmd_page   (cmd_page),
    .cmd_die    (cmd_die),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .emit_hold  (emit_hold),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .hist_valid (hist_valid),
    .hist_count (hist_count),
    .slot_full  (slot_full),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  int          cycle;
  int          errors;
  real         period_ns;
  logic [63:0] random_state;
  logic [31:0] hold_lfsr;

  // contents written to the partition
  logic [63:0] plane_mem  [SLOTS][PLANES][LOCAL_WORDS];
  logic [4:0]  region_map [PAGES][BINS];
  logic [3:0]  llr_table  [DIES][BINS];
  int          die_list   [4];

  // expected emission
  logic [4*LANES-1:0] expect_words [WORDS];
  int                 expect_bins  [BINS];

  // output checker
  logic               checking;
  logic               emission_on;
  logic               hold_low_run;
  int                 start_cycle;
  int                 word_index;
  int                 first_word_cycle;
  int                 last_word_cycle;
  int                 low_cycles;
  int                 hist_index;
  logic               hist_broken;
  int                 word_prints;
  int                 hold_prints;
  int                 spurious_prints;
  logic               hold_register;
  logic               valid_last;
  logic [4*LANES-1:0] data_last;
  int                 emissions_run;
  int                 emissions_failed;

  // ingress of another slot during an emission
  logic               feed_on;
  int                 feed_slot;
  int                 feed_index;
  int                 feed_during;
  int                 feed_prints;

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  // Phases are rounded to the picosecond so that they add up to the period
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Error report and random numbers
  // ---------------------------------------------------------------------------

  task automatic fail(input string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  // Errors of one kind are printed up to a limit and counted after it
  task automatic fail_counted(inout int prints, input string text);
    prints++;
    if (prints <= PRINT_LIMIT) begin
      fail(text);
    end else begin
      errors++;
    end
  endtask

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic logic hold_at(input hold_kind_t kind, input int period, input int phase, input int offset);
    logic bit_out;
    case (kind)
      HOLD_CYCLE: begin
        return (offset + phase) % period != 0;
      end
      HOLD_RANDOM: begin
        bit_out   = hold_lfsr[0];
        hold_lfsr = {hold_lfsr[30:0], hold_lfsr[31] ^ hold_lfsr[21] ^ hold_lfsr[1] ^ hold_lfsr[0]};
        return bit_out;
      end
      default: begin
        return 1'b0;
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Expected emission
  // ---------------------------------------------------------------------------

  // Word w carries cells LANES*(w mod SEGMENTS) onwards of local word
  // w div SEGMENTS. At 16 lanes this is segment w mod 4 of 16 cells. At 8
  // lanes a segment goes out in two halves, the lower lanes first.
  task automatic expect_emission(input int slot, input int page, input int die);
    for (int bin = 0; bin < BINS; bin++) begin
      expect_bins[bin] = 0;
    end
    for (int word = 0; word < WORDS; word++) begin
      int local_word;
      int first_cell;
      local_word = word / SEGMENTS;
      first_cell = (word % SEGMENTS) * LANES;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [4:0] read_index;
        logic [4:0] region;
        for (int plane = 0; plane < PLANES; plane++) begin
          read_index[plane] = plane_mem[slot][plane][local_word][first_cell + lane];
        end
        region = region_map[page][read_index];
        expect_words[word][4*lane +: 4] = llr_table[die][region];
        expect_bins[region]++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output checks, once per cycle before the inputs of the cycle are driven
  // ---------------------------------------------------------------------------

  // emit_hold still has the value of the cycle before, which is the hold
  // register's value in this cycle. A word is sent in a cycle in which
  // llr_valid is high and the register is low.
  task automatic monitor();
    logic hold_now;
    hold_now = emit_hold;

    if (checking) begin
      if (llr_valid !== 1'b0 && llr_valid !== 1'b1) begin
        fail($sformatf("llr_valid is %b", llr_valid));
      end
      if (hist_valid !== 1'b0 && hist_valid !== 1'b1) begin
        fail($sformatf("hist_valid is %b", hist_valid));
      end

      // Held outputs
      if (hold_register && (llr_valid !== valid_last || (valid_last && llr_data !== data_last))) begin
        fail_counted(hold_prints, $sformatf("output changed after a cycle with the hold register high: llr_valid %b to %b, llr_data %h to %h",
                                            valid_last, llr_valid, data_last, llr_data));
      end

      // Sent words
      if (emission_on && word_index < WORDS && !hold_now) begin
        low_cycles++;
      end
      if (llr_valid === 1'b1 && !hold_now) begin
        if (!emission_on || word_index >= WORDS) begin
          fail_counted(spurious_prints, $sformatf("word sent with none expected (llr_data %h)", llr_data));
        end else begin
          if (llr_data !== expect_words[word_index]) begin
            fail_counted(word_prints, $sformatf("word %0d: llr_data %h, want %h", word_index, llr_data,
                                                expect_words[word_index]));
          end
          if (word_index == 0) begin
            first_word_cycle = cycle;
            if (hold_low_run && cycle - start_cycle != FIRST_WORD) begin
              fail($sformatf("first word %0d cycles after the start, want %0d", cycle - start_cycle, FIRST_WORD));
            end
          end else if (hold_low_run && cycle != last_word_cycle + 1) begin
            fail($sformatf("word %0d sent %0d cycles after word %0d with the hold low", word_index,
                           cycle - last_word_cycle, word_index - 1));
          end
          last_word_cycle = cycle;
          word_index++;
        end
      end
      if (emission_on && hold_low_run && word_index == 0 && cycle - start_cycle == FIRST_WORD + 1) begin
        fail($sformatf("no word %0d cycles after the start", FIRST_WORD));
      end

      // Histogram readout, 32 consecutive cycles whatever the hold
      if (hist_valid === 1'b1) begin
        if (!emission_on || hist_index >= BINS || hist_broken) begin
          fail_counted(spurious_prints, $sformatf("hist_valid with no bin expected (hist_count %0d)", hist_count));
        end else begin
          if (hist_count !== 13'(expect_bins[hist_index])) begin
            fail($sformatf("bin %0d: hist_count %0d, want %0d", hist_index, hist_count, expect_bins[hist_index]));
          end
          hist_index++;
        end
      end else if (hist_index > 0 && hist_index < BINS && !hist_broken) begin
        hist_broken = 1'b1;
        fail($sformatf("histogram readout stopped after %0d bins", hist_index));
      end
    end

    hold_register = hold_now;
    valid_last    = llr_valid;
    data_last     = llr_data;
  endtask

  // Beats of the slot being refilled, word by word as in the first fill, one
  // in each cycle in which in_ready is seen high. Until the last beat the
  // other slots stay full and this one stays clear.
  task automatic feed();
    logic [2:0] others;
    int         word;
    int         plane;
    if (!feed_on) begin
      return;
    end
    in_valid = 1'b0;
    if (feed_index >= BEATS) begin
      return;
    end
    others = 3'b111 & ~(3'b001 << feed_slot);
    if (slot_full !== others) begin
      fail_counted(feed_prints, $sformatf("slot_full %b with %0d of %0d beats of slot %0d presented, want %b",
                                          slot_full, feed_index, BEATS, feed_slot, others));
    end
    if (in_ready === 1'b1) begin
      word     = feed_index / PLANES;
      plane    = feed_index % PLANES;
      in_valid = 1'b1;
      in_data  = plane_mem[feed_slot][plane][word];
      in_slot  = 2'(feed_slot);
      in_plane = 3'(plane);
      in_word  = 7'(word);
      if (emission_on && word_index < WORDS) begin
        feed_during++;
      end
      feed_index++;
    end
  endtask

  task automatic tick();
    @(negedge clk);
    cycle++;
    monitor();
    feed();
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Port sequences
  // ---------------------------------------------------------------------------

  // Pulses of cfg_valid are 4 cycles apart
  task automatic cfg_write(input logic [8:0] addr, input logic [31:0] data);
    tick();
    cfg_valid = 1'b1;
    cfg_addr  = addr;
    cfg_data  = data;
    tick();
    cfg_valid = 1'b0;
    tick();
    tick();
  endtask

  task automatic command(input logic op, input int slot, input int page, input int die);
    tick();
    cmd_valid = 1'b1;
    cmd_op    = op;
    cmd_slot  = 2'(slot);
    cmd_page  = 2'(page);
    cmd_die   = 6'(die);
  endtask

  // Map words carry noise in the unused bits of every entry
  task automatic configure();
    for (int page = 0; page < PAGES; page++) begin
      for (int word = 0; word < 8; word++) begin
        logic [63:0] noise;
        logic [31:0] data;
        noise = random64();
        data  = noise[31:0] & 32'hE0E0_E0E0;
        for (int j = 0; j < 4; j++) begin
          data[8*j +: 5] = region_map[page][4*word + j];
        end
        cfg_write({1'b1, 3'd0, 2'(page), 3'(word)}, data);
      end
    end
    for (int d = 0; d < 4; d++) begin
      for (int word = 0; word < 2; word++) begin
        logic [31:0] low;
        logic [31:0] high;
        for (int j = 0; j < 8; j++) begin
          low[4*j +: 4]  = llr_table[die_list[d]][16*word + j];
          high[4*j +: 4] = llr_table[die_list[d]][16*word + 8 + j];
        end
        cfg_write({1'b0, 6'(die_list[d]), 1'(word), 1'b0}, low);
        cfg_write({1'b0, 6'(die_list[d]), 1'(word), 1'b1}, high);
      end
    end
  endtask

  // A beat is presented only in a cycle in which in_ready is seen high
  task automatic fill();
    logic [SLOTS-1:0] complete;
    int               waited;
    complete = '0;
    for (int word = 0; word < LOCAL_WORDS; word++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          tick();
          in_valid = 1'b0;
          while (in_ready !== 1'b1) begin
            tick();
          end
          if ((slot_full & ~complete) !== 3'd0) begin
            fail($sformatf("slot_full %b before the last beat of its slot", slot_full));
          end
          in_valid  = 1'b1;
          in_data   = plane_mem[slot][plane][word];
          in_slot   = 2'(slot);
          in_plane  = 3'(plane);
          in_word   = 7'(word);
          if (word == LOCAL_WORDS - 1 && plane == PLANES - 1) begin
            complete[slot] = 1'b1;
          end
        end
      end
    end
    tick();
    in_valid = 1'b0;
    waited = 0;
    while (slot_full !== 3'b111 && waited < FULL_LIMIT) begin
      tick();
      waited++;
    end
    if (slot_full !== 3'b111) begin
      fail($sformatf("slot_full %b %0d cycles after the last beat", slot_full, FULL_LIMIT));
    end
  endtask

  // Reset, clears of every slot, configuration and 360 beats of each slot
  task automatic bring_up();
    checking    = 1'b0;
    emission_on = 1'b0;
    rst_n       = 1'b0;
    in_valid    = 1'b0;
    cmd_valid   = 1'b0;
    cfg_valid   = 1'b0;
    emit_hold   = 1'b0;
    repeat (6) tick();
    rst_n = 1'b1;
    repeat (6) tick();
    checking = 1'b1;

    // The buffer is empty, so in_ready must be high before any clear
    if (in_ready !== 1'b1) begin
      fail($sformatf("in_ready %b after the reset with no beat presented", in_ready));
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      command(1'b1, slot, 0, 0);
      tick();
      cmd_valid = 1'b0;
      repeat (4) tick();
    end
    if (slot_full !== 3'b000) begin
      fail($sformatf("slot_full %b after the clears", slot_full));
    end
    configure();
    fill();
  endtask

  // ---------------------------------------------------------------------------
  // Refill of a slot during an emission
  // ---------------------------------------------------------------------------

  // The slot is cleared before the start and gets new contents, whose beats
  // then follow from the next cycle on
  task automatic refill_start(input int slot);
    command(1'b1, slot, 0, 0);
    tick();
    cmd_valid = 1'b0;
    repeat (4) tick();
    if (slot_full !== (3'b111 & ~(3'b001 << slot))) begin
      fail($sformatf("slot_full %b 4 cycles after the clear of slot %0d", slot_full, slot));
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int word = 0; word < LOCAL_WORDS; word++) begin
        plane_mem[slot][plane][word] = random64();
      end
    end
    feed_slot   = slot;
    feed_index  = 0;
    feed_during = 0;
    feed_prints = 0;
    feed_on     = 1'b1;
  endtask

  // Every beat must be presented, and the slot full within FULL_LIMIT
  // cycles of its last beat
  task automatic refill_end();
    int waited;
    waited = 0;
    while (feed_index < BEATS && waited < FEED_LIMIT) begin
      tick();
      waited++;
    end
    waited = 0;
    while (feed_index == BEATS && slot_full !== 3'b111 && waited < FULL_LIMIT) begin
      tick();
      waited++;
    end
    if (feed_index < BEATS) begin
      fail($sformatf("%0d of %0d beats of slot %0d presented, in_ready %b", feed_index, BEATS, feed_slot, in_ready));
    end else if (slot_full !== 3'b111) begin
      fail($sformatf("slot_full %b %0d cycles after the last beat of slot %0d", slot_full, FULL_LIMIT, feed_slot));
    end
    feed_on  = 1'b0;
    in_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // One emission under one hold pattern
  // ---------------------------------------------------------------------------

  // With refill set to a slot, that slot is written while this one is sent
  task automatic emission(input string name, input hold_kind_t kind, input int period, input int phase,
                          input int slot, input int page, input int die, input int refill);
    int    limit;
    int    errors_before;
    string text;
    string refill_text;

    errors_before = errors;
    if (refill >= 0) begin
      refill_start(refill);
    end
    expect_emission(slot, page, die);
    word_index       = 0;
    hist_index       = 0;
    hist_broken      = 1'b0;
    first_word_cycle = -1;
    last_word_cycle  = -1;
    word_prints      = 0;
    hold_prints      = 0;
    spurious_prints  = 0;
    hold_low_run     = kind == HOLD_NONE;
    hold_lfsr        = HOLD_SEED;
    low_cycles       = 0;

    // A hold costs the bank more than its own cycles, since a plane read
    // lost to it is made again, so the limit is four times the cycles that
    // would send one word in each cycle with the register low
    limit = 4 * WORDS * (kind == HOLD_CYCLE ? period : kind == HOLD_RANDOM ? 2 : 1) + 200;

    // The start in cycle 0 of the pattern
    command(1'b0, slot, page, die);
    start_cycle = cycle;
    emission_on = 1'b1;
    emit_hold   = hold_at(kind, period, phase, 0);
    while ((word_index < WORDS || hist_index < BINS) && cycle - start_cycle < limit) begin
      tick();
      cmd_valid = 1'b0;
      emit_hold = hold_at(kind, period, phase, cycle - start_cycle);
    end

    text = $sformatf("lanes %0d, %s, slot %0d page %0d die %2d", LANES, name, slot, page, die);
    if (word_index < WORDS || hist_index < BINS) begin
      fail($sformatf("%s: %0d of %0d words and %0d of %0d bins in %0d cycles", text, word_index, WORDS,
                     hist_index, BINS, limit));
      $display("FAIL  %s: %0d of %0d words sent, %0d of %0d bins, in %0d cycles", text, word_index, WORDS,
               hist_index, BINS, limit);
      emissions_run++;
      emissions_failed++;
      feed_on = 1'b0;
      bring_up();
      return;
    end

    emit_hold = 1'b0;
    repeat (SETTLE) tick();
    emission_on = 1'b0;
    refill_text = "";
    if (refill >= 0) begin
      refill_text = $sformatf(", slot %0d refilled with %0d of %0d beats while words were due", refill, feed_during,
                              BEATS);
      refill_end();
    end
    emissions_run++;
    if (errors == errors_before) begin
      $display("PASS  %s: %0d words in %0d cycles (%0d with the hold register low), first word %0d cycles after the start, 32 bins%s",
               text, WORDS, last_word_cycle - start_cycle + 1, low_cycles, first_word_cycle - start_cycle,
               refill_text);
    end else begin
      emissions_failed++;
      $display("FAIL  %s: %0d errors", text, errors - errors_before);
    end
  endtask

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    $display("llr_bank at %0d lanes: %0d cycles, %0d emissions, %0d failed", LANES, cycle, emissions_run,
             emissions_failed);
    if (errors == 0 && emissions_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    int          number;
    logic [63:0] random_word;

    cycle            = 0;
    errors           = 0;
    random_state     = RANDOM_SEED;
    hold_lfsr        = HOLD_SEED;
    emissions_run    = 0;
    emissions_failed = 0;
    feed_on          = 1'b0;
    feed_slot        = 0;
    feed_index       = 0;
    feed_during      = 0;
    feed_prints      = 0;
    checking         = 1'b0;
    emission_on      = 1'b0;
    hold_low_run     = 1'b0;
    hold_register    = 1'b0;
    valid_last       = 1'b0;
    data_last        = '0;
    word_index       = 0;
    hist_index       = 0;
    hist_broken      = 1'b0;
    start_cycle      = 0;
    rst_n            = 1'b0;
    in_valid         = 1'b0;
    in_data          = 64'd0;
    in_slot          = 2'd0;
    in_plane         = 3'd0;
    in_word          = 7'd0;
    cmd_valid        = 1'b0;
    cmd_op           = 1'b0;
    cmd_slot         = 2'd0;
    cmd_page         = 2'd0;
    cmd_die          = 6'd0;
    cfg_valid        = 1'b0;
    cfg_addr         = 9'd0;
    cfg_data         = 32'd0;
    emit_hold        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = 2'd0;

    // Page 0 maps every read index to itself, the others at random
    die_list = '{0, 21, 42, 63};
    for (int entry = 0; entry < BINS; entry++) begin
      region_map[0][entry] = 5'(entry);
      for (int page = 1; page < PAGES; page++) begin
        random_word = random64();
        region_map[page][entry] = random_word[4:0];
      end
    end
    for (int die = 0; die < DIES; die++) begin
      for (int entry = 0; entry < BINS; entry++) begin
        random_word = random64();
        llr_table[die][entry] = random_word[3:0];
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        for (int word = 0; word < LOCAL_WORDS; word++) begin
          plane_mem[slot][plane][word] = random64();
        end
      end
    end

    bring_up();

    // Every phase of each repeating pattern, slots, page types and dies in
    // turn. Each emission but the last refills the slot that the next one
    // sends, so the beats written under a hold are checked as words.
    number = 0;
    emission("hold low", HOLD_NONE, 1, 0, number % SLOTS, number % PAGES, die_list[number % 4], (number + 1) % SLOTS);
    number++;
    for (int phase = 0; phase < 2; phase++) begin
      emission($sformatf("hold in every other cycle, phase %0d", phase), HOLD_CYCLE, 2, phase,
               number % SLOTS, (number + number / SLOTS) % PAGES, die_list[number % 4], (number + 1) % SLOTS);
      number++;
    end
    for (int phase = 0; phase < 3; phase++) begin
      emission($sformatf("hold in two cycles of three, phase %0d", phase), HOLD_CYCLE, 3, phase,
               number % SLOTS, (number + number / SLOTS) % PAGES, die_list[number % 4], (number + 1) % SLOTS);
      number++;
    end
    for (int phase = 0; phase < 5; phase++) begin
      emission($sformatf("hold in four cycles of five, phase %0d", phase), HOLD_CYCLE, 5, phase,
               number % SLOTS, (number + number / SLOTS) % PAGES, die_list[number % 4], (number + 1) % SLOTS);
      number++;
    end
    emission($sformatf("random hold, seed %h", HOLD_SEED), HOLD_RANDOM, 1, 0,
             number % SLOTS, (number + number / SLOTS) % PAGES, die_list[number % 4], (number + 1) % SLOTS);
    number++;
    emission("hold low again", HOLD_NONE, 1, 0, number % SLOTS, (number + number / SLOTS) % PAGES,
             die_list[number % 4], -1);
    finish_run();
  end

endmodule
