// =============================================================================
// charr_llr_tb.sv - self-checking top-level testbench of CHARR-LLR
// =============================================================================

`timescale 1ns/1ps

module charr_llr_tb;

  // ---------------------------------------------------------------------------
  // Sizes and limits
  // ---------------------------------------------------------------------------

  localparam int CHANNELS    = 8;
  localparam int BANKS       = 8;
  localparam int WORDS       = 288;
  localparam int IMAGE_BEATS = 2880;
  localparam int IMAGE_DEPTH = 32 * IMAGE_BEATS;
  localparam int SCHED_DEPTH = 8 * IMAGE_BEATS;
  localparam int OP_DEPTH    = 8192;
  localparam int WORD_DEPTH  = 64 * WORDS;
  localparam int RAW_DEPTH   = 8192;
  localparam int READY_DEPTH = 1024;
  localparam int QUEUE_DEPTH = 8192;

  localparam int EMIT_LIMIT    = 10;
  localparam int ACK_LIMIT     = 16;
  localparam int RESET_RELEASE = 8;
  localparam int RETRY_LIMIT   = 8000;
  localparam int ABORT_LIMIT   = 64 + 8;
  localparam int BUSY_AFTER    = 200;
  localparam int STARVE_LIMIT  = 4000;
  localparam int PRINT_LIMIT   = 8;

  // ---------------------------------------------------------------------------
  // Operation codes of the case files
  // ---------------------------------------------------------------------------

  // An operation word holds the code in bits 127:120, then fields a (24 bits), b, c and d
  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_READ       = 8'h02;
  localparam logic [7:0] OP_FILL       = 8'h03;
  localparam logic [7:0] OP_RAW        = 8'h04;
  localparam logic [7:0] OP_DRAIN      = 8'h05;
  localparam logic [7:0] OP_WAIT       = 8'h06;
  localparam logic [7:0] OP_READY      = 8'h07;
  localparam logic [7:0] OP_WAIT_WORDS = 8'h08;
  localparam logic [7:0] OP_RESET      = 8'h09;
  localparam logic [7:0] OP_FLUSH      = 8'h0A;
  localparam logic [7:0] OP_FAIR       = 8'h0B;
  localparam logic [7:0] OP_MARK       = 8'h0C;
  localparam logic [7:0] OP_ACCEPTS    = 8'h0D;
  localparam logic [7:0] OP_FIRST_LOW  = 8'h0E;
  localparam logic [7:0] OP_RATE       = 8'h0F;
  localparam logic [7:0] OP_EDGE       = 8'h10;
  localparam logic [7:0] OP_BRACKET    = 8'h11;

  localparam logic [15:0] ADDR_ERROR_COUNT = 16'h0001;
  localparam logic [15:0] ADDR_EMIT        = 16'h0012;
  localparam logic [15:0] ADDR_SLOT_STATUS = 16'h0020;
  localparam logic [15:0] ADDR_HISTOGRAM   = 16'h2200;

  localparam logic [2:0] STATE_FREE     = 3'd0;
  localparam logic [2:0] STATE_EMITTING = 3'd3;

  localparam logic [3:0] READY_WORDS = 4'd5;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic [7:0]   ch_valid;
  logic [63:0]  ch_data [CHANNELS];
  logic [15:0]  ch_tag  [CHANNELS];
  wire  [7:0]   ch_ready;
  wire          llr_valid;
  wire  [511:0] llr_data;
  wire  [15:0]  llr_tag;
  logic         llr_ready;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  charr_llr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ch0_valid (ch_valid[0]),
    .ch0_data  (ch_data[0]),
    .ch0_tag   (ch_tag[0]),
    .ch0_ready (ch_ready[0]),
    .ch1_valid (ch_valid[1]),
    .ch1_data  (ch_data[1]),
    .ch1_tag   (ch_tag[1]),
    .ch1_ready (ch_ready[1]),
    .ch2_valid (ch_valid[2]),
    .ch2_data  (ch_data[2]),
    .ch2_tag   (ch_tag[2]),
    .ch2_ready (ch_ready[2]),
    .ch3_valid (ch_valid[3]),
    .ch3_data  (ch_data[3]),
    .ch3_tag   (ch_tag[3]),
    .ch3_ready (ch_ready[3]),
    .ch4_valid (ch_valid[4]),
    .ch4_data  (ch_data[4]),
    .ch4_tag   (ch_tag[4]),
    .ch4_ready (ch_ready[4]),
    .ch5_valid (ch_valid[5]),
    .ch5_data  (ch_data[5]),
    .ch5_tag   (ch_tag[5]),
    .ch5_ready (ch_ready[5]),
    .ch6_valid (ch_valid[6]),
    .ch6_data  (ch_data[6]),
    .ch6_tag   (ch_tag[6]),
    .ch6_ready (ch_ready[6]),
    .ch7_valid (ch_valid[7]),
    .ch7_data  (ch_data[7]),
    .ch7_tag   (ch_tag[7]),
    .ch7_ready (ch_ready[7]),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .llr_tag   (llr_tag),
    .llr_ready (llr_ready),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [63:0]  image_mem [IMAGE_DEPTH];
  logic [19:0]  sched_mem [SCHED_DEPTH];
  logic [127:0] op_mem    [OP_DEPTH];
  logic [527:0] word_mem  [WORD_DEPTH];
  logic [87:0]  raw_mem   [RAW_DEPTH];
  logic [31:0]  ready_mem [READY_DEPTH];

  string test_name;
  real   period_ns;
  int    max_cycles;
  int    verbose;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  int cycle;
  int errors;

  // channel queues
  logic [79:0] queue_mem  [CHANNELS][QUEUE_DEPTH];
  int          queue_head [CHANNELS];
  int          queue_tail [CHANNELS];
  logic [7:0]  fire;
  int          wait_run   [CHANNELS];
  int          wait_max   [CHANNELS];
  int          accepted   [CHANNELS];
  int          late_accepts;
  int          beats_total;
  int          blocked_total;
  int          beats_emitting;

  // full-rate watch
  int          rate_from;
  int          rate_armed_at;
  int          rate_min;
  int          rate_beats [CHANNELS];
  int          rate_prints;

  // acknowledge-edge stream
  logic        edge_armed;
  int          edge_channel;
  logic        edge_count_early;
  logic        edge_step_index;
  logic [79:0] edge_early;
  logic [79:0] edge_final;
  logic        edge_final_shown;
  int          edge_ack;
  int          edge_early_shown;
  int          edge_early_taken;
  int          edge_early_last;
  int          edge_dropped;

  // register driver
  typedef enum int {REG_IDLE, REG_WAIT, REG_DROP} reg_state_t;
  reg_state_t  reg_state;
  int          reg_start;
  logic        reg_done;
  logic [31:0] reg_result;
  logic        reg_timeout_flagged;
  int          reg_idle_cycle;

  // operation engine
  int           op_index;
  logic [127:0] op_word;
  logic [7:0]   op_code;
  logic [23:0]  op_a;
  logic [31:0]  op_b;
  logic [31:0]  op_c;
  logic [31:0]  op_d;
  int           op_phase;
  int           op_start;
  int           op_count;
  logic         op_loaded;
  logic         op_advanced;
  logic         finished;
  int           busy_since;

  // LLR output checker
  int           emissions_accepted;
  int           words_taken;
  int           words_expected;
  int           slot_first;
  logic         slot_stalled;
  int           slot_cycles_max;
  int           slot_cycles_last;
  logic         hold_pending;
  logic [511:0] held_data;
  logic [15:0]  held_tag;
  logic         latency_pending;
  int           latency_ack;
  int           latency_max;
  int           latency_count;
  logic [7:0]   bank_pending;
  int           bank_word;
  int           bank_latency_max   [BANKS];
  int           bank_latency_count [BANKS];
  int           last_word_cycle;
  int           spurious_prints;
  int           mismatch_prints;
  logic         first_low_ready;
  int           stall_phase [4];
  logic         checks_on;
  logic         started;
  int           emission_first_word;

  // histogram reads around the end of an emission
  logic [2:0]   bracket_before;
  logic [31:0]  bracket_bin;
  logic         bracket_free;
  int           bracket_emitting;

  // llr_ready program
  logic         ready_armed;
  int           ready_armed_index;
  int           ready_pointer;
  int           ready_left;
  logic [3:0]   ready_mode;
  logic         ready_forever;
  logic [31:0]  lfsr;
  logic         valid_seen;

  // reset monitor
  int           reset_fall;
  int           reset_rise;
  logic         reset_low;
  logic [7:0]   ready_back;
  logic         release_checked;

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

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Error report
  // ---------------------------------------------------------------------------

  task automatic fail(input string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------

  task automatic push_beat(input int channel, input logic [15:0] tag, input logic [63:0] data);
    if (queue_tail[channel] - queue_head[channel] >= QUEUE_DEPTH) begin
      fail($sformatf("channel %0d queue overflow in the bench", channel));
      return;
    end
    queue_mem[channel][queue_tail[channel] % QUEUE_DEPTH] = {tag, data};
    queue_tail[channel]++;
  endtask

  task automatic push_fill(input logic [1:0] slot, input int image, input int sched, input int start, input int count);
    for (int i = start; i < start + count; i++) begin
      logic [19:0] entry;
      logic [15:0] tag;
      int          plane;
      int          index;
      entry = sched_mem[sched * IMAGE_BEATS + i];
      tag   = {slot, entry[13:0]};
      plane = int'(entry[13:11]);
      index = int'(entry[9:0]);
      push_beat(int'(entry[18:16]), tag, image_mem[image * IMAGE_BEATS + plane * 576 + index]);
    end
  endtask

  task automatic push_raw(input int start, input int count);
    for (int i = start; i < start + count; i++) begin
      push_beat(int'(raw_mem[i][82:80]), raw_mem[i][79:64], raw_mem[i][63:0]);
    end
  endtask

  function automatic logic queues_empty();
    for (int c = 0; c < CHANNELS; c++) begin
      if (queue_head[c] != queue_tail[c] || ch_valid[c]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A presented beat is held until taken, so only queued beats are dropped
  task automatic flush_queues();
    for (int c = 0; c < CHANNELS; c++) begin
      queue_head[c] = queue_tail[c];
    end
  endtask

  task automatic channel_step();
    for (int c = 0; c < CHANNELS; c++) begin
      if (fire[c]) begin
        accepted[c]++;
        beats_total++;
        if (words_expected != words_taken) begin
          beats_emitting++;
        end
        if (reset_rise >= 0 && cycle > reset_rise + 1) begin
          late_accepts++;
        end
        ch_valid[c] = 1'b0;
        if (edge_armed && c == edge_channel) begin
          edge_taken(cycle - 1);
        end
      end

      if (edge_armed && c == edge_channel) begin
        if (!ch_valid[c]) begin
          edge_present(c);
        end
      end else if (!ch_valid[c] && queue_head[c] != queue_tail[c]) begin
        {ch_tag[c], ch_data[c]} = queue_mem[c][queue_head[c] % QUEUE_DEPTH];
        queue_head[c]++;
        ch_valid[c] = 1'b1;
      end

      fire[c] = ch_valid[c] && ch_ready[c];

      if (rate_from >= 0 && cycle >= rate_from && !reset_low) begin
        if (fire[c]) begin
          rate_beats[c]++;
        end else if (ch_valid[c]) begin
          rate_prints++;
          if (rate_prints <= PRINT_LIMIT) begin
            fail($sformatf("channel %0d not ready for its beat (tag %h) at full rate, %0d cycles after the stream began",
                           c, ch_tag[c], cycle - rate_armed_at));
          end else begin
            errors++;
          end
        end
      end

      if (ch_valid[c] && !ch_ready[c] && !reset_low) begin
        blocked_total++;
        wait_run[c]++;
        if (wait_run[c] > wait_max[c]) begin
          wait_max[c] = wait_run[c];
        end
        if (wait_run[c] == STARVE_LIMIT) begin
          fail($sformatf("channel %0d has waited %0d cycles for chN_ready", c, STARVE_LIMIT));
        end
      end else begin
        wait_run[c] = 0;
      end
    end

    if (rate_from >= 0 && queues_empty()) begin
      rate_end();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Acknowledge-edge stream
  // ---------------------------------------------------------------------------

  // A fresh early beat is offered in every cycle until the acknowledge is seen,
  // since the acknowledge cycle cannot be told in advance. The final beat is
  // offered in the acknowledge cycle itself.
  task automatic edge_present(input int c);
    logic [79:0] beat;
    if (edge_ack < 0) begin
      beat = edge_early;
      if (edge_step_index) begin
        beat[73:64] = beat[73:64] + 10'(edge_early_shown);
      end
      edge_early_shown++;
    end else if (!edge_final_shown) begin
      beat = edge_final;
      edge_final_shown = 1'b1;
    end else begin
      return;
    end
    {ch_tag[c], ch_data[c]} = beat;
    ch_valid[c] = 1'b1;
  endtask

  task automatic edge_taken(input int taken_cycle);
    if (!edge_final_shown) begin
      edge_early_taken++;
      edge_early_last = taken_cycle;
      return;
    end
    edge_armed = 1'b0;
    $display("[%0d] acknowledge in cycle %0d: %0d early beats on channel %0d, last taken in cycle %0d, final beat taken in cycle %0d",
             cycle, edge_ack, edge_early_taken, edge_channel, edge_early_last, taken_cycle);
    if (edge_early_last != edge_ack - 1) begin
      fail($sformatf("no early beat taken in cycle %0d, one cycle before the acknowledge", edge_ack - 1));
    end
    if (taken_cycle != edge_ack) begin
      fail($sformatf("final beat taken in cycle %0d, not in the acknowledge cycle %0d", taken_cycle, edge_ack));
    end
    if (edge_count_early) begin
      edge_dropped += edge_early_taken;
    end
  endtask

  // Every channel must have streamed enough beats for the watch to mean something
  task automatic rate_end();
    int fewest;
    int most;
    fewest = rate_beats[0];
    most   = rate_beats[0];
    for (int c = 1; c < CHANNELS; c++) begin
      if (rate_beats[c] < fewest) begin
        fewest = rate_beats[c];
      end
      if (rate_beats[c] > most) begin
        most = rate_beats[c];
      end
    end
    $display("[%0d] full-rate stream from cycle %0d: %0d to %0d beats per channel, %0d cycles not ready",
             cycle, rate_armed_at, fewest, most, rate_prints);
    if (fewest < rate_min) begin
      fail($sformatf("full-rate watch saw only %0d beats on a channel, want at least %0d", fewest, rate_min));
    end
    rate_from = -1;
  endtask

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  task automatic reg_issue(input logic write, input logic [15:0] addr, input logic [31:0] data);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    reg_state = REG_WAIT;
    reg_start = cycle;
    reg_done  = 1'b0;
    reg_timeout_flagged = 1'b0;
  endtask

  // reg_req stays low for the cycle after the acknowledge cycle
  function automatic logic reg_free();
    return reg_state == REG_IDLE && reg_idle_cycle < cycle;
  endfunction

  task automatic reg_step();
    case (reg_state)
      REG_IDLE: begin
        if (reg_ack) begin
          fail("reg_ack high with no request outstanding");
        end
      end
      REG_WAIT: begin
        if (reg_ack) begin
          if (cycle - reg_start > ACK_LIMIT) begin
            fail($sformatf("reg_ack %0d cycles after the request to 0x%04h", cycle - reg_start, reg_addr));
          end
          reg_result = reg_rdata;
          reg_done   = 1'b1;
          reg_state  = REG_DROP;
          if (edge_armed && edge_ack < 0 && reg_write) begin
            edge_ack = cycle;
          end
          if (reg_write && reg_addr == ADDR_EMIT && reg_rdata == 32'd0) begin
            emission_accepted();
          end
        end else if (cycle - reg_start > 4 * ACK_LIMIT && !reg_timeout_flagged) begin
          reg_timeout_flagged = 1'b1;
          fail($sformatf("no reg_ack for the request to 0x%04h", reg_addr));
          finish_run();
        end
      end
      REG_DROP: begin
        if (reg_ack) begin
          fail("reg_ack high for a second cycle");
        end
        reg_req        = 1'b0;
        reg_state      = REG_IDLE;
        reg_idle_cycle = cycle;
      end
      default: begin
        reg_state = REG_IDLE;
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // LLR output
  // ---------------------------------------------------------------------------

  task automatic emission_accepted();
    if (words_expected != words_taken) begin
      fail($sformatf("EMIT accepted with %0d words of the previous emission not yet taken",
                     words_expected - words_taken));
    end
    if (words_expected + WORDS > WORD_DEPTH) begin
      fail("EMIT accepted beyond the words of the case file");
    end
    emissions_accepted++;
    words_expected  = words_taken + WORDS;
    emission_first_word = words_expected - WORDS;
    bracket_free        = 1'b0;
    bracket_emitting    = 0;
    latency_pending = 1'b1;
    latency_ack     = cycle;
    bank_pending    = 8'hFF;
    bank_word       = words_expected - WORDS;
    first_low_ready = 1'b0;
    slot_stalled    = 1'b0;
    if (ready_armed) begin
      ready_start(ready_armed_index);
      ready_armed = 1'b0;
    end
  endtask

  task automatic ready_start(input int index);
    ready_pointer = index;
    ready_load();
  endtask

  // Mode 15 jumps to the entry given in its count field, so patterns can repeat
  task automatic ready_load();
    logic [31:0] entry;
    entry = ready_mem[ready_pointer];
    if (entry[31:28] == 4'd15) begin
      ready_pointer = int'(entry[27:0]);
      entry         = ready_mem[ready_pointer];
    end
    ready_mode    = entry[31:28];
    ready_left    = int'(entry[27:0]);
    ready_forever = (entry[27:0] == 28'd0);
  endtask

  // Mode 5 keeps llr_ready high until its count of the running emission's
  // words has been taken, whatever the cycles, and then moves on
  task automatic ready_step();
    if (ready_mode == READY_WORDS && words_taken - emission_first_word >= ready_left) begin
      ready_pointer++;
      ready_load();
    end
    case (ready_mode)
      4'd0: llr_ready = 1'b0;
      4'd1: llr_ready = 1'b1;
      4'd2: llr_ready = lfsr[0];
      4'd3: llr_ready = valid_seen;
      4'd4: llr_ready = lfsr[0] | lfsr[1];
      default: llr_ready = 1'b1;
    endcase
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    if (!ready_forever && ready_mode != READY_WORDS) begin
      ready_left--;
      if (ready_left == 0) begin
        ready_pointer++;
        ready_load();
      end
    end
  endtask

  function automatic string lane_report(input logic [511:0] got, input logic [511:0] want, input int word);
    string text;
    int    shown;
    text  = "";
    shown = 0;
    for (int lane = 0; lane < 128; lane++) begin
      if (got[4*lane +: 4] !== want[4*lane +: 4]) begin
        if (shown < 4) begin
          int cell_index;
          cell_index = 64 * (8 * (word / 4) + lane / 16) + 16 * (word % 4) + lane % 16;
          text = {text, $sformatf(" lane %0d (cell %0d) got %h want %h;", lane, cell_index,
                                  got[4*lane +: 4], want[4*lane +: 4])};
        end
        shown++;
      end
    end
    return {$sformatf("%0d lanes differ:", shown), text};
  endfunction

  task automatic output_step();
    if (hold_pending && !reset_low) begin
      if (!llr_valid || llr_data != held_data || llr_tag != held_tag) begin
        fail($sformatf("LLR word changed while llr_ready was low (tag %h to %h, valid %0d)",
                       held_tag, llr_tag, llr_valid));
      end
    end

    if (latency_pending && llr_valid) begin
      int latency;
      latency = cycle - latency_ack;
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > EMIT_LIMIT) begin
        fail($sformatf("llr_valid %0d cycles after the EMIT acknowledge in cycle %0d, limit %0d",
                       latency, latency_ack, EMIT_LIMIT));
      end
      first_low_ready = !llr_ready;
      latency_pending = 1'b0;
    end
    if (latency_pending && cycle - latency_ack > EMIT_LIMIT) begin
      fail($sformatf("no llr_valid within %0d cycles of the EMIT acknowledge in cycle %0d",
                     EMIT_LIMIT, latency_ack));
      latency_pending = 1'b0;
      latency_max = cycle - latency_ack;
    end

    // Bank b fills lanes 16b to 16b+15, so its latency is the first valid
    // cycle in which those lanes hold the emission's first word
    for (int b = 0; b < BANKS; b++) begin
      if (bank_pending[b]) begin
        if (llr_valid && llr_data[64*b +: 64] == word_mem[bank_word][64*b +: 64]) begin
          bank_latency_count[b]++;
          if (cycle - latency_ack > bank_latency_max[b]) begin
            bank_latency_max[b] = cycle - latency_ack;
          end
          if (cycle - latency_ack > EMIT_LIMIT) begin
            fail($sformatf("bank %0d: first word %0d cycles after the EMIT acknowledge in cycle %0d, limit %0d",
                           b, cycle - latency_ack, latency_ack, EMIT_LIMIT));
          end
          bank_pending[b] = 1'b0;
        end else if (cycle - latency_ack > EMIT_LIMIT) begin
          fail($sformatf("bank %0d: lanes %0d to %0d of the first word not valid within %0d cycles of the EMIT acknowledge in cycle %0d",
                         b, 16 * b, 16 * b + 15, EMIT_LIMIT, latency_ack));
          bank_latency_count[b]++;
          bank_latency_max[b] = cycle - latency_ack;
          bank_pending[b] = 1'b0;
        end
      end
    end

    if (llr_valid && words_taken == words_expected) begin
      if (spurious_prints < PRINT_LIMIT) begin
        spurious_prints++;
        fail($sformatf("llr_valid with no word expected (tag %h)", llr_tag));
      end
    end else if (llr_valid && llr_ready) begin
      logic [527:0] want;
      int           word;
      word = words_taken % WORDS;
      want = word_mem[words_taken];
      if (word == 0) begin
        slot_first = cycle;
      end
      // Compared with unknown bits, so that a four-state simulator also
      // fails a lane that reads outside its table
      if ({llr_tag, llr_data} !== want) begin
        if (mismatch_prints < PRINT_LIMIT) begin
          mismatch_prints++;
          fail($sformatf("emission %0d word %0d: tag %h want %h, %s", words_taken / WORDS, word,
                         llr_tag, want[527:512], lane_report(llr_data, want[511:0], word)));
        end else begin
          errors++;
        end
      end
      if (word == WORDS - 1) begin
        slot_cycles_last = cycle - slot_first + 1;
        if (!slot_stalled) begin
          if (slot_cycles_last > slot_cycles_max) begin
            slot_cycles_max = slot_cycles_last;
          end
          if (slot_cycles_last != WORDS) begin
            fail($sformatf("slot took %0d cycles with llr_ready held high", slot_cycles_last));
          end
        end
      end
      words_taken++;
      last_word_cycle = cycle;
    end

    // A slot must run in 288 cycles only if llr_ready stayed high from the EMIT on
    if (words_expected != words_taken && !llr_ready) begin
      slot_stalled = 1'b1;
    end

    // Stall starts by the word's place in its local word
    if (llr_valid && !llr_ready && !hold_pending && words_expected != words_taken) begin
      stall_phase[words_taken % 4]++;
    end

    hold_pending = llr_valid && !llr_ready;
    held_data    = llr_data;
    held_tag     = llr_tag;
    valid_seen   = llr_valid;
  endtask

  // ---------------------------------------------------------------------------
  // Reset monitor
  // ---------------------------------------------------------------------------

  task automatic reset_step();
    logic in_window;
    in_window = reset_fall >= 0 && cycle >= reset_fall + 2 && (reset_low || cycle <= reset_rise + 2);
    if (in_window) begin
      if (ch_ready != 8'd0 || reg_ack || llr_valid) begin
        fail($sformatf("port active in reset: chN_ready %b reg_ack %b llr_valid %b",
                       ch_ready, reg_ack, llr_valid));
      end
    end

    // The block forgets its emission when the reset takes effect
    if (reset_fall >= 0 && cycle == reset_fall + 2) begin
      words_taken     = words_expected;
      latency_pending = 1'b0;
      bank_pending    = 8'h00;
      hold_pending    = 1'b0;
    end

    if (!reset_low && reset_rise >= 0 && !release_checked) begin
      ready_back = ready_back | ch_ready;
      if (cycle >= reset_rise + RESET_RELEASE) begin
        release_checked = 1'b1;
        if (ready_back != 8'hFF) begin
          fail($sformatf("chN_ready %b not back %0d cycles after rst_n rose", ready_back, RESET_RELEASE));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Operations
  // ---------------------------------------------------------------------------

  // Early beats dropped at a SLOT_OPEN edge are known only to the bench
  function automatic logic [31:0] read_expected();
    return op_b + (op_a[19] ? 32'(edge_dropped) : 32'd0);
  endfunction

  function automatic logic read_matches(input logic [31:0] value);
    logic [31:0] mask;
    logic [31:0] want;
    mask = op_c;
    want = read_expected();
    if (op_a[18] || op_a[20]) begin
      return (!op_a[18] || (value & mask) <= want) && (!op_a[20] || (value & mask) >= op_d);
    end
    if (((value ^ want) & mask) == 32'd0) begin
      return 1'b1;
    end
    return op_a[17] && (((value ^ op_d) & mask) == 32'd0);
  endfunction

  task automatic op_load();
    op_word   = op_mem[op_index];
    op_code   = op_word[127:120];
    op_a      = op_word[119:96];
    op_b      = op_word[95:64];
    op_c      = op_word[63:32];
    op_d      = op_word[31:0];
    op_phase  = 0;
    op_start  = cycle;
    op_loaded = 1'b1;
    busy_since = -1;
  endtask

  task automatic op_done();
    op_index++;
    op_loaded   = 1'b0;
    op_advanced = 1'b1;
  endtask

  // Operations that complete at once run back to back in one cycle, and the
  // operation after one that waited starts in the next cycle
  task automatic op_run();
    for (int i = 0; i < 64 && !finished; i++) begin
      logic waiting;
      op_advanced = 1'b0;
      op_step();
      waiting = op_code inside {OP_WRITE, OP_READ, OP_DRAIN, OP_WAIT, OP_WAIT_WORDS, OP_RESET, OP_BRACKET};
      if (!op_advanced || waiting) begin
        break;
      end
    end
  endtask

  task automatic op_step();
    if (!op_loaded) begin
      op_load();
    end

    case (op_code)
      OP_END: begin
        finish_run();
      end

      OP_WRITE: begin
        if (op_phase == 0) begin
          if (reg_free()) begin
            reg_issue(1'b1, op_a[15:0], op_b);
            op_phase = 1;
          end
        end else if (reg_done) begin
          reg_done = 1'b0;
          if (op_a[16] && reg_result == {29'd0, op_a[19:17]}) begin
            retry_write();
          end else begin
            if (((reg_result ^ op_c) & op_d) != 32'd0) begin
              fail($sformatf("op %0d write 0x%04h data %h: read data %h, want %h (mask %h)",
                             op_index, op_a[15:0], op_b, reg_result, op_c, op_d));
            end
            if (op_a[15:0] == ADDR_ERROR_COUNT) begin
              edge_dropped = 0;
            end
            op_done();
          end
        end
      end

      OP_READ: begin
        if (op_phase == 0) begin
          if (reg_free()) begin
            reg_issue(1'b0, op_a[15:0], 32'd0);
            op_phase = 1;
          end
        end else if (reg_done) begin
          reg_done = 1'b0;
          if (op_a[20:18] != 3'd0) begin
            $display("[%0d] read 0x%04h: %0d", cycle, op_a[15:0], reg_result);
          end
          if (read_matches(reg_result)) begin
            op_done();
          end else if (op_a[16] && cycle - op_start < int'(op_d)) begin
            op_phase = 0;
          end else begin
            fail($sformatf("op %0d read 0x%04h: %h, want %s%h%s (mask %h%s)", op_index, op_a[15:0],
                           reg_result, op_a[18] ? "at most " : "", read_expected(),
                           op_a[20] ? $sformatf(" and at least %h", op_d) : "", op_c,
                           op_a[16] ? ", polled" : ""));
            op_done();
          end
        end
      end

      OP_FILL: begin
        push_fill(op_a[1:0], int'(op_a[15:8]), int'(op_a[23:16]), int'(op_b), int'(op_c));
        op_done();
      end

      OP_RAW: begin
        push_raw(int'(op_b), int'(op_c));
        op_done();
      end

      OP_DRAIN: begin
        if (op_phase == 0) begin
          if (queues_empty()) begin
            op_phase = 1;
            op_count = 0;
          end else if (cycle - op_start > int'(op_d)) begin
            fail($sformatf("op %0d: channels not drained in %0d cycles", op_index, op_d));
            op_done();
          end
        end else begin
          op_count++;
          if (op_count >= int'(op_a)) begin
            op_done();
          end
        end
      end

      OP_WAIT: begin
        if (cycle - op_start >= int'(op_a)) begin
          op_done();
        end
      end

      OP_READY: begin
        if (op_a[16]) begin
          ready_armed       = 1'b1;
          ready_armed_index = int'(op_a[15:0]);
        end else begin
          ready_start(int'(op_a[15:0]));
        end
        op_done();
      end

      OP_WAIT_WORDS: begin
        if (words_expected - words_taken <= int'(op_a)) begin
          op_done();
        end else if (cycle - op_start > int'(op_d)) begin
          fail($sformatf("op %0d: %0d LLR words still expected after %0d cycles", op_index,
                         words_expected - words_taken, op_d));
          op_done();
        end
      end

      OP_RESET: begin
        if (op_phase == 0) begin
          rst_n      = 1'b0;
          reset_low  = 1'b1;
          reset_fall = cycle;
          reset_rise = -1;
          op_phase   = 1;
        end else if (op_phase == 1) begin
          if (cycle - reset_fall >= int'(op_a)) begin
            rst_n           = 1'b1;
            reset_low       = 1'b0;
            reset_rise      = cycle;
            ready_back      = 8'd0;
            release_checked = 1'b0;
            late_accepts    = 0;
            edge_dropped    = 0;
            flush_queues();
            op_phase = 2;
          end
        end else if (cycle >= reset_rise + 1) begin
          op_done();
        end
      end

      OP_FLUSH: begin
        flush_queues();
        op_done();
      end

      OP_FAIR: begin
        int worst;
        worst = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (wait_max[c] > worst) begin
            worst = wait_max[c];
          end
        end
        $display("[%0d] longest chN_ready wait %0d cycles, accepted per channel %0d %0d %0d %0d %0d %0d %0d %0d",
                 cycle, worst, accepted[0], accepted[1], accepted[2], accepted[3], accepted[4],
                 accepted[5], accepted[6], accepted[7]);
        if (op_a != 24'd0 && worst > int'(op_a)) begin
          fail($sformatf("a channel waited %0d cycles for its bank, limit %0d", worst, op_a));
        end
        for (int c = 0; c < CHANNELS; c++) begin
          wait_max[c] = 0;
          accepted[c] = 0;
        end
        op_done();
      end

      OP_MARK: begin
        $display("[%0d] step %0d", cycle, op_a);
        op_done();
      end

      OP_FIRST_LOW: begin
        if (!first_low_ready) begin
          fail("the first LLR word of the last emission was not valid while llr_ready was low");
        end
        op_done();
      end

      OP_RATE: begin
        rate_armed_at = cycle;
        rate_from     = cycle + int'(op_a);
        rate_min      = int'(op_b);
        rate_prints   = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          rate_beats[c] = 0;
        end
        op_done();
      end

      OP_EDGE: begin
        int c;
        c = int'(op_a[2:0]);
        if (!edge_armed && reg_free() && queue_head[c] == queue_tail[c] && !ch_valid[c]) begin
          edge_armed       = 1'b1;
          edge_channel     = c;
          edge_count_early = op_a[8];
          edge_step_index  = op_a[9];
          edge_early       = raw_mem[op_b][79:0];
          edge_final       = raw_mem[op_c][79:0];
          edge_final_shown = 1'b0;
          edge_ack         = -1;
          edge_early_shown = 0;
          edge_early_taken = 0;
          edge_early_last  = -1;
          op_done();
        end else if (cycle - op_start > 2000) begin
          fail($sformatf("op %0d: channel %0d never free for the edge stream", op_index, c));
          op_done();
        end
      end

      // One HISTOGRAM bin read between two SLOT_STATUS reads of the emitting
      // slot. Between two EMITTING reads the bin must hold the previous
      // emission's count, and once FREE has been read, the new one.
      OP_BRACKET: begin
        case (op_phase)
          0, 2, 4: begin
            if (reg_free()) begin
              reg_issue(1'b0, op_phase == 2 ? ADDR_HISTOGRAM + 16'(op_a[12:8]) : ADDR_SLOT_STATUS + 16'(op_a[1:0]),
                        32'd0);
              op_phase++;
            end
          end
          1: begin
            if (reg_done) begin
              reg_done       = 1'b0;
              bracket_before = reg_result[2:0];
              op_phase       = 2;
            end
          end
          3: begin
            if (reg_done) begin
              reg_done    = 1'b0;
              bracket_bin = reg_result;
              op_phase    = 4;
            end
          end
          default: begin
            if (reg_done) begin
              reg_done = 1'b0;
              bracket_judge(reg_result[2:0]);
              op_done();
            end
          end
        endcase
      end

      OP_ACCEPTS: begin
        if (late_accepts != int'(op_a)) begin
          fail($sformatf("%0d beats taken after the reset, want %0d", late_accepts, op_a));
        end
        op_done();
      end

      default: begin
        fail($sformatf("op %0d: unknown operation %h", op_index, op_code));
        finish_run();
      end
    endcase
  endtask

  task automatic bracket_judge(input logic [2:0] after);
    int bin;
    bin = int'(op_a[12:8]);
    if (!(bracket_before inside {STATE_FREE, STATE_EMITTING}) || !(after inside {STATE_FREE, STATE_EMITTING})
        || (bracket_free && bracket_before != STATE_FREE) || (bracket_before == STATE_FREE && after != STATE_FREE)) begin
      fail($sformatf("op %0d: slot %0d read state %0d, then %0d, around HISTOGRAM[%0d], after FREE %0d",
                     op_index, op_a[1:0], bracket_before, after, bin, bracket_free));
    end
    if (bracket_before == STATE_FREE || bracket_free) begin
      if (bracket_bin[15:0] != op_c[15:0]) begin
        fail($sformatf("op %0d: HISTOGRAM[%0d] %0d read after slot %0d read FREE, want the new count %0d",
                       op_index, bin, bracket_bin[15:0], op_a[1:0], op_c[15:0]));
      end
    end else if (after == STATE_EMITTING) begin
      bracket_emitting++;
      if (bracket_bin[15:0] != op_b[15:0]) begin
        fail($sformatf("op %0d: HISTOGRAM[%0d] %0d read while slot %0d was EMITTING, want the previous count %0d (new count %0d)",
                       op_index, bin, bracket_bin[15:0], op_a[1:0], op_b[15:0], op_c[15:0]));
      end
    end else if (bracket_bin[15:0] != op_b[15:0] && bracket_bin[15:0] != op_c[15:0]) begin
      fail($sformatf("op %0d: HISTOGRAM[%0d] %0d read as slot %0d turned FREE, want %0d or %0d",
                     op_index, bin, bracket_bin[15:0], op_a[1:0], op_b[15:0], op_c[15:0]));
    end
    if ((bracket_before == STATE_FREE || after == STATE_FREE) && !bracket_free) begin
      bracket_free = 1'b1;
      $display("[%0d] slot %0d read FREE: %0d HISTOGRAM reads between EMITTING reads before it", cycle, op_a[1:0],
               bracket_emitting);
    end
  endtask

  // An EMIT refused as BUSY is repeated until accepted
  task automatic retry_write();
    if (words_expected == words_taken) begin
      if (busy_since < 0) begin
        busy_since = cycle;
      end else if (cycle - busy_since > BUSY_AFTER && op_a[15:0] == ADDR_EMIT) begin
        fail($sformatf("EMIT still refused %0d cycles after the last LLR word", cycle - last_word_cycle));
        op_done();
        return;
      end
    end
    if (cycle - op_start > (op_a[20] ? ABORT_LIMIT : RETRY_LIMIT)) begin
      fail($sformatf("op %0d: write 0x%04h still refused with %0d after %0d cycles", op_index,
                     op_a[15:0], op_a[19:17], cycle - op_start));
      op_done();
      return;
    end
    op_phase = 0;
  endtask

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (words_taken != words_expected) begin
      fail($sformatf("%0d LLR words never arrived", words_expected - words_taken));
    end
    if (rate_from >= 0) begin
      fail("full-rate stream still running at the end of the run");
    end
    if (edge_armed) begin
      fail("edge stream still running at the end of the run");
    end
    if (op_word[96] && slot_cycles_max > 0) begin
      $display("FIGURE slot_cycles %0d", slot_cycles_max);
    end
    if (latency_count > 0) begin
      $display("FIGURE emit_latency %0d", latency_max);
    end
    for (int b = 0; b < BANKS; b++) begin
      if (bank_latency_count[b] > 0) begin
        $display("FIGURE emit_latency_bank%0d %0d", b, bank_latency_max[b]);
      end
    end
    $display("test %s: %0d cycles, %0d emissions, %0d LLR words, %0d beats (%0d during emissions), %0d channel cycles waiting for chN_ready",
             test_name, cycle, emissions_accepted, words_taken, beats_total, beats_emitting, blocked_total);
    $display("stalls starting at word phase 0 to 3: %0d %0d %0d %0d", stall_phase[0], stall_phase[1],
             stall_phase[2], stall_phase[3]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Main loop, all driving and sampling at the falling edge
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 200000;
    end
    if (!$value$plusargs("verbose=%d", verbose)) begin
      verbose = 0;
    end

    for (int i = 0; i < OP_DEPTH; i++) begin
      op_mem[i] = 128'd0;
    end
    $readmemh("tests/cases/images.hex", image_mem);
    $readmemh("tests/cases/schedules.hex", sched_mem);
    $readmemh({"tests/cases/", test_name, "_ops.hex"}, op_mem);
    $readmemh({"tests/cases/", test_name, "_words.hex"}, word_mem);
    $readmemh({"tests/cases/", test_name, "_raw.hex"}, raw_mem);
    $readmemh({"tests/cases/", test_name, "_ready.hex"}, ready_mem);

    cycle       = 0;
    errors      = 0;
    rst_n       = 1'b0;
    ch_valid    = 8'd0;
    fire        = 8'd0;
    llr_ready   = 1'b1;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = 16'd0;
    reg_wdata   = 32'd0;
    scan_en     = 1'b0;
    scan_in     = 16'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      ch_data[c]    = 64'd0;
      ch_tag[c]     = 16'd0;
      queue_head[c] = 0;
      queue_tail[c] = 0;
      wait_run[c]   = 0;
      wait_max[c]   = 0;
      accepted[c]   = 0;
      rate_beats[c] = 0;
    end
    late_accepts        = 0;
    edge_armed          = 1'b0;
    edge_channel        = 0;
    edge_ack            = -1;
    edge_dropped        = 0;
    rate_from           = -1;
    rate_armed_at       = 0;
    rate_min            = 0;
    rate_prints         = 0;
    beats_total         = 0;
    blocked_total       = 0;
    beats_emitting      = 0;
    for (int phase = 0; phase < 4; phase++) begin
      stall_phase[phase] = 0;
    end
    reg_state           = REG_IDLE;
    reg_start           = 0;
    reg_done            = 1'b0;
    reg_result          = 32'd0;
    reg_timeout_flagged = 1'b0;
    reg_idle_cycle      = -1;
    op_index            = 0;
    op_word             = 128'd0;
    op_loaded           = 1'b0;
    op_advanced         = 1'b0;
    finished            = 1'b0;
    emissions_accepted  = 0;
    words_taken         = 0;
    words_expected      = 0;
    slot_first          = 0;
    slot_stalled        = 1'b0;
    slot_cycles_max     = 0;
    slot_cycles_last    = 0;
    hold_pending        = 1'b0;
    held_data           = 512'd0;
    held_tag            = 16'd0;
    latency_pending     = 1'b0;
    latency_ack         = 0;
    latency_max         = 0;
    latency_count       = 0;
    bank_pending        = 8'h00;
    bank_word           = 0;
    for (int b = 0; b < BANKS; b++) begin
      bank_latency_max[b]   = 0;
      bank_latency_count[b] = 0;
    end
    last_word_cycle     = 0;
    spurious_prints     = 0;
    mismatch_prints     = 0;
    first_low_ready     = 1'b0;
    checks_on           = 1'b0;
    started             = 1'b0;
    emission_first_word = 0;
    bracket_before      = 3'd0;
    bracket_bin         = 32'd0;
    bracket_free        = 1'b0;
    bracket_emitting    = 0;
    ready_armed         = 1'b0;
    ready_armed_index   = 0;
    ready_mode          = 4'd1;
    ready_forever       = 1'b1;
    ready_left          = 0;
    ready_pointer       = 0;
    lfsr                = 32'h1D2C_3B4A;
    valid_seen          = 1'b0;
    reset_fall          = 0;
    reset_rise          = -1;
    reset_low           = 1'b1;
    ready_back          = 8'd0;
    release_checked     = 1'b0;

    // power-on reset, then the case file
    forever begin
      @(negedge clk);
      checks_on = cycle >= 2;
      if (!started && reset_low && cycle >= 4) begin
        rst_n      = 1'b1;
        reset_low  = 1'b0;
        reset_rise = cycle;
      end
      if (!started && !reset_low && cycle >= reset_rise + RESET_RELEASE) begin
        started = 1'b1;
      end

      if (verbose > 0) begin
        $display("[%0d] rst_n %b req %b write %b addr %h wdata %h ack %b rdata %h ready %b valid %b llr_valid %b llr_ready %b tag %h",
                 cycle, rst_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, ch_ready,
                 ch_valid, llr_valid, llr_ready, llr_tag);
      end

      if (checks_on) begin
        reset_step();
        reg_step();
      end
      if (started && !finished) begin
        op_run();
      end
      channel_step();
      ready_step();
      if (checks_on) begin
        output_step();
      end

      if (cycle >= max_cycles && !finished) begin
        fail($sformatf("watchdog: %0d cycles", max_cycles));
        finish_run();
      end
    end
  end

endmodule
