// ============================================================================
// charr_llr.v - CHARR-LLR top level
// ============================================================================

module charr_llr (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ch0_valid,
  input  wire [63:0]  ch0_data,
  input  wire [15:0]  ch0_tag,
  output wire         ch0_ready,
  input  wire         ch1_valid,
  input  wire [63:0]  ch1_data,
  input  wire [15:0]  ch1_tag,
  output wire         ch1_ready,
  input  wire         ch2_valid,
  input  wire [63:0]  ch2_data,
  input  wire [15:0]  ch2_tag,
  output wire         ch2_ready,
  input  wire         ch3_valid,
  input  wire [63:0]  ch3_data,
  input  wire [15:0]  ch3_tag,
  output wire         ch3_ready,
  input  wire         ch4_valid,
  input  wire [63:0]  ch4_data,
  input  wire [15:0]  ch4_tag,
  output wire         ch4_ready,
  input  wire         ch5_valid,
  input  wire [63:0]  ch5_data,
  input  wire [15:0]  ch5_tag,
  output wire         ch5_ready,
  input  wire         ch6_valid,
  input  wire [63:0]  ch6_data,
  input  wire [15:0]  ch6_tag,
  output wire         ch6_ready,
  input  wire         ch7_valid,
  input  wire [63:0]  ch7_data,
  input  wire [15:0]  ch7_tag,
  output wire         ch7_ready,
  output wire         llr_valid,
  output wire [511:0] llr_data,
  output wire [15:0]  llr_tag,
  input  wire         llr_ready,

  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,

  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  wire         reset_n_sync;
  reg          reset_release;
  reg  [7:0]   bank_reset_n;
  wire [7:0]   channel_reset_n;
  wire         crossbar_reset_n;
  wire         west_reset_n;
  wire         north_reset_n;

  wire [7:0]   ch_valid;
  wire [511:0] ch_data;
  wire [127:0] ch_tag;
  wire [7:0]   ch_ready;

  wire [63:0]  head_request;
  wire [63:0]  second_request;
  wire [607:0] head_beat;
  wire [7:0]   taken;
  wire [7:0]   accept_drop;
  wire [7:0]   head_drop;
  wire [63:0]  grant;
  wire [7:0]   xbar_valid;
  wire [607:0] xbar_beat;

  wire [7:0]   bank_in_valid;
  wire [607:0] bank_in_beat;
  wire [7:0]   bank_in_ready;
  wire [7:0]   bank_llr_valid;
  wire [511:0] bank_llr_data;
  wire [7:0]   bank_hist_valid;
  wire [103:0] bank_hist_count;
  wire [23:0]  bank_slot_full;

  wire         command_valid;
  wire [1:0]   command_type;
  wire         command_done;
  wire [2:0]   command_outcome;
  wire [95:0]  slot_status;
  wire [2:0]   emit_status;
  wire [2:0]   slot_open;

  wire         stage_valid;
  wire         stage_op;
  wire [1:0]   stage_slot;
  wire [1:0]   stage_page;
  wire [5:0]   stage_die;
  wire [5:0]   stage_id;
  wire         cfg_stage_valid;
  wire [8:0]   cfg_stage_addr;
  wire [31:0]  cfg_stage_data;

  wire         cmd_valid;
  wire         cmd_op;
  wire [1:0]   cmd_slot;
  wire [1:0]   cmd_page;
  wire [5:0]   cmd_die;
  wire [5:0]   cmd_id;
  wire         cfg_valid;
  wire [8:0]   cfg_addr;
  wire [31:0]  cfg_data;
  wire         emit_start;

  wire         bus_write;
  wire [15:0]  bus_addr;
  wire [31:0]  bus_wdata;
  wire [31:0]  window_rdata;
  wire [31:0]  proposal_rdata;
  wire [31:0]  histogram_rdata;

  wire         emit_hold;
  wire         south_word_valid;
  wire [255:0] south_word;
  wire         north_word_valid;
  wire [255:0] north_word;
  wire         push;
  wire [511:0] push_data;
  wire         llr_finished;
  wire         emission_end;

  wire         sum_valid;
  wire [15:0]  sum;
  wire [4:0]   sum_index;
  wire         proposal_write;
  wire [5:0]   proposal_die;
  wire [26:0]  proposal_entry;

  // ==========================================================================
  // Reset
  // ==========================================================================

  reset_sync u_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_n       (reset_n_sync)
  );

  // Each port group has its own reset synchronizer, placed at the port, which
  // resets the logic behind the port and gates its ready or valid. It enters
  // reset at the second edge after rst_n falls, with the synchronized reset,
  // and leaves it only with reset_release, at the edge at which the banks
  // leave reset through bank_reset_n and their own port register.
  always @(posedge clk) begin
    bank_reset_n  <= {8{reset_n_sync}};
    reset_release <= reset_n_sync;
  end

  genvar port;
  generate
    for (port = 0; port < 8; port = port + 1) begin : g_channel_reset
      port_reset_sync u_sync (
        .clk           (clk),
        .reset_n_async (rst_n),
        .release_ready (reset_release),
        .reset_n       (channel_reset_n[port])
      );
    end
  endgenerate

  port_reset_sync u_crossbar_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .release_ready (reset_release),
    .reset_n       (crossbar_reset_n)
  );

  port_reset_sync u_west_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .release_ready (reset_release),
    .reset_n       (west_reset_n)
  );

  port_reset_sync u_north_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .release_ready (reset_release),
    .reset_n       (north_reset_n)
  );

  // ==========================================================================
  // Channel ports
  // ==========================================================================

  assign ch_valid = {ch7_valid, ch6_valid, ch5_valid, ch4_valid, ch3_valid, ch2_valid, ch1_valid, ch0_valid};
  assign ch_data = {ch7_data, ch6_data, ch5_data, ch4_data, ch3_data, ch2_data, ch1_data, ch0_data};
  assign ch_tag = {ch7_tag, ch6_tag, ch5_tag, ch4_tag, ch3_tag, ch2_tag, ch1_tag, ch0_tag};

  assign ch0_ready = ch_ready[0];
  assign ch1_ready = ch_ready[1];
  assign ch2_ready = ch_ready[2];
  assign ch3_ready = ch_ready[3];
  assign ch4_ready = ch_ready[4];
  assign ch5_ready = ch_ready[5];
  assign ch6_ready = ch_ready[6];
  assign ch7_ready = ch_ready[7];

  // ==========================================================================
  // Channel heads and crossbar
  // ==========================================================================

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_channel
      channel_skid u_skid (
        .clk            (clk),
        .reset_n        (channel_reset_n[c]),
        .scan_en        (scan_en),
        .in_valid       (ch_valid[c]),
        .in_data        (ch_data[64*c +: 64]),
        .in_tag         (ch_tag[16*c +: 16]),
        .in_ready       (ch_ready[c]),
        .slot_open      (slot_open),
        .taken          (taken[c]),
        .head_request   (head_request[8*c +: 8]),
        .second_request (second_request[8*c +: 8]),
        .head_beat      (head_beat[76*c +: 76]),
        .accept_drop    (accept_drop[c]),
        .head_drop      (head_drop[c])
      );

      // A beat asks one bank only, so at most one grant bit is set
      assign taken[c] = grant[c] | grant[8+c] | grant[16+c] | grant[24+c] | grant[32+c] | grant[40+c] | grant[48+c] | grant[56+c];
    end
  endgenerate

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_crossbar
      wire [7:0] head_asks;
      wire [7:0] second_asks;

      assign head_asks = {head_request[56+b], head_request[48+b], head_request[40+b], head_request[32+b], head_request[24+b], head_request[16+b], head_request[8+b], head_request[b]};
      assign second_asks = {second_request[56+b], second_request[48+b], second_request[40+b], second_request[32+b], second_request[24+b], second_request[16+b], second_request[8+b], second_request[b]};

      crossbar_arbiter u_arbiter (
        .clk            (clk),
        .reset_n        (crossbar_reset_n),
        .scan_en        (scan_en),
        .head_request   (head_asks),
        .second_request (second_asks),
        .taken          (taken),
        .beats          (head_beat),
        .bank_ready     (bank_in_ready[b]),
        .grant          (grant[8*b +: 8]),
        .out_valid      (xbar_valid[b]),
        .out_beat       (xbar_beat[76*b +: 76])
      );

      // North-row banks get one more register between the rows
      if (b % 2 == 1) begin : g_gap
        crossbar_gap u_gap (
          .clk       (clk),
          .reset_n   (crossbar_reset_n),
          .scan_en   (scan_en),
          .in_valid  (xbar_valid[b]),
          .in_beat   (xbar_beat[76*b +: 76]),
          .out_valid (bank_in_valid[b]),
          .out_beat  (bank_in_beat[76*b +: 76])
        );
      end else begin : g_direct
        assign bank_in_valid[b] = xbar_valid[b];
        assign bank_in_beat[76*b +: 76] = xbar_beat[76*b +: 76];
      end
    end
  endgenerate

  // ==========================================================================
  // Register port, sequencer and broadcast
  // ==========================================================================

  reg_file u_reg_file (
    .clk             (clk),
    .reset_n         (west_reset_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .command_valid   (command_valid),
    .command_type    (command_type),
    .command_done    (command_done),
    .command_outcome (command_outcome),
    .slot_status     (slot_status),
    .emit_status     (emit_status),
    .drop            ({head_drop, accept_drop}),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .window_rdata    (window_rdata),
    .proposal_rdata  (proposal_rdata),
    .histogram_rdata (histogram_rdata),
    .cfg_stage_valid (cfg_stage_valid),
    .cfg_stage_addr  (cfg_stage_addr),
    .cfg_stage_data  (cfg_stage_data)
  );

  slot_sequencer u_sequencer (
    .clk              (clk),
    .reset_n          (west_reset_n),
    .command_valid    (command_valid),
    .command_type     (command_type),
    .command_data     (bus_wdata[15:0]),
    .command_done     (command_done),
    .command_outcome  (command_outcome),
    .slot_full        (bank_slot_full),
    .llr_finished     (llr_finished),
    .proposal_written (proposal_write),
    .emission_end     (emission_end),
    .slot_open        (slot_open),
    .stage_valid      (stage_valid),
    .stage_op         (stage_op),
    .stage_slot       (stage_slot),
    .stage_page       (stage_page),
    .stage_die        (stage_die),
    .stage_id         (stage_id),
    .slot_status      (slot_status),
    .emit_status      (emit_status)
  );

  command_broadcast u_broadcast (
    .clk             (clk),
    .reset_n         (west_reset_n),
    .scan_en         (scan_en),
    .stage_valid     (stage_valid),
    .stage_op        (stage_op),
    .stage_slot      (stage_slot),
    .stage_page      (stage_page),
    .stage_die       (stage_die),
    .stage_id        (stage_id),
    .cfg_stage_valid (cfg_stage_valid),
    .cfg_stage_addr  (cfg_stage_addr),
    .cfg_stage_data  (cfg_stage_data),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_slot        (cmd_slot),
    .cmd_page        (cmd_page),
    .cmd_die         (cmd_die),
    .cmd_id          (cmd_id),
    .emit_start      (emit_start),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data)
  );

  // ==========================================================================
  // LLR gather and output
  // ==========================================================================

  llr_gather u_gather_south (
    .clk        (clk),
    .reset_n    (north_reset_n),
    .scan_en    (scan_en),
    .hold       (emit_hold),
    .bank_valid ({bank_llr_valid[6], bank_llr_valid[4], bank_llr_valid[2], bank_llr_valid[0]}),
    .bank_data  ({bank_llr_data[447:384], bank_llr_data[319:256], bank_llr_data[191:128], bank_llr_data[63:0]}),
    .word_valid (south_word_valid),
    .word_data  (south_word)
  );

  llr_gather u_gather_north (
    .clk        (clk),
    .reset_n    (north_reset_n),
    .scan_en    (scan_en),
    .hold       (emit_hold),
    .bank_valid ({bank_llr_valid[7], bank_llr_valid[5], bank_llr_valid[3], bank_llr_valid[1]}),
    .bank_data  ({bank_llr_data[511:448], bank_llr_data[383:320], bank_llr_data[255:192], bank_llr_data[127:64]}),
    .word_valid (north_word_valid),
    .word_data  (north_word)
  );

  // Bank b fills lanes 16b to 16b+15
  assign push = south_word_valid & north_word_valid;
  assign push_data = {north_word[255:192], south_word[255:192], north_word[191:128], south_word[191:128], north_word[127:64], south_word[127:64], north_word[63:0], south_word[63:0]};

  llr_out_buffer u_out_buffer (
    .clk          (clk),
    .reset_n      (north_reset_n),
    .scan_en      (scan_en),
    .start        (emit_start),
    .start_id     (cmd_id),
    .push         (push),
    .push_data    (push_data),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_tag      (llr_tag),
    .llr_ready    (llr_ready),
    .hold         (emit_hold),
    .last_taken   (llr_finished)
  );

  // ==========================================================================
  // Histogram and proposals
  // ==========================================================================

  hist_reduce u_hist_reduce (
    .clk          (clk),
    .reset_n      (north_reset_n),
    .scan_en      (scan_en),
    .emission_end (emission_end),
    .hist_valid   (bank_hist_valid),
    .hist_count   (bank_hist_count),
    .sum_valid    (sum_valid),
    .sum          (sum),
    .sum_index    (sum_index),
    .bus_addr     (bus_addr),
    .rdata        (histogram_rdata)
  );

  valley_finder u_valley_finder (
    .clk            (clk),
    .reset_n        (north_reset_n),
    .scan_en        (scan_en),
    .start          (emit_start),
    .start_die      (cmd_die),
    .start_page     (cmd_page),
    .sum_valid      (sum_valid),
    .sum            (sum),
    .sum_index      (sum_index),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .rdata          (window_rdata),
    .proposal_write (proposal_write),
    .proposal_die   (proposal_die),
    .proposal_entry (proposal_entry)
  );

  proposal_table u_proposal_table (
    .clk         (clk),
    .reset_n     (north_reset_n),
    .scan_en     (scan_en),
    .write_valid (proposal_write),
    .write_die   (proposal_die),
    .write_entry (proposal_entry),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .rdata       (proposal_rdata)
  );

  // ==========================================================================
  // Bank partitions
  // ==========================================================================

  llr_bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_reset_n[0]),
    .in_valid   (bank_in_valid[0]),
    .in_data    (bank_in_beat[63:0]),
    .in_slot    (bank_in_beat[75:74]),
    .in_plane   (bank_in_beat[73:71]),
    .in_word    (bank_in_beat[70:64]),
    .in_ready   (bank_in_ready[0]),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_slot   (cmd_slot),
    .cmd_page   (cmd_page),
    .cmd_die    (cmd_die),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .emit_hold  (emit_hold),
    .llr_valid  (bank_llr_valid[0]),
    .llr_data   (bank_llr_data[63:0]),
    .hist_valid (bank_hist_valid[0]),
    .hist_count (bank_hist_count[12:0]),
    .slot_full  (bank_slot_full[2:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  llr_bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_reset_n[1]),
    .in_valid   (bank_in_valid[1]),
    .in_data    (bank_in_beat[139:76]),
    .in_slot    (bank_in_beat[151:150]),
    .in_plane   (bank_in_beat[149:147]),
    .in_word    (bank_in_beat[146:140]),
    .in_ready   (bank_in_ready[1]),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_slot   (cmd_slot),
    .cmd_page   (cmd_page),
    .cmd_die    (cmd_die),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .emit_hold  (emit_hold),
    .llr_valid  (bank_llr_valid[1]),
    .llr_data   (bank_llr_data[127:64]),
    .hist_valid (bank_hist_valid[1]),
    .hist_count (bank_hist_count[25:13]),
    .slot_full  (bank_slot_full[5:3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  llr_bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_reset_n[2]),
    .in_valid   (bank_in_valid[2]),
    .in_data    (bank_in_beat[215:152]),
    .in_slot    (bank_in_beat[227:226]),
    .in_plane   (bank_in_beat[225:223]),
    .in_word    (bank_in_beat[222:216]),
    .in_ready   (bank_in_ready[2]),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_slot   (cmd_slot),
    .cmd_page   (cmd_page),
    .cmd_die    (cmd_die),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .emit_hold  (emit_hold),
    .llr_valid  (bank_llr_valid[2]),
    .llr_data   (bank_llr_data[191:128]),
    .hist_valid (bank_hist_valid[2]),
    .hist_count (bank_hist_count[38:26]),
    .slot_full  (bank_slot_full[8:6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  llr_bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_reset_n[3]),
    .in_valid   (bank_in_valid[3]),
    .in_data    (bank_in_beat[291:228]),
    .in_slot    (bank_in_beat[303:302]),
    .in_plane   (bank_in_beat[301:299]),
    .in_word    (bank_in_beat[298:292]),
    .in_ready   (bank_in_ready[3]),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_slot   (cmd_slot),
    .cmd_page   (cmd_page),
    .cmd_die    (cmd_die),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .emit_hold  (emit_hold),
    .llr_valid  (bank_llr_valid[3]),
    .llr_data   (bank_llr_data[255:192]),
    .hist_valid (bank_hist_valid[3]),
    .hist_count (bank_hist_count[51:39]),
    .slot_full  (bank_slot_full[11:9]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  llr_bank u_bank4 (
    .clk        (clk),
    .rst_n      (bank_reset_n[4]),
    .in_valid   (bank_in_valid[4]),
    .in_data    (bank_in_beat[367:304]),
    .in_slot    (bank_in_beat[379:378]),
    .in_plane   (bank_in_beat[377:375]),
    .in_word    (bank_in_beat[374:368]),
    .in_ready   (bank_in_ready[4]),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_slot   (cmd_slot),
    .cmd_page   (cmd_page),
    .cmd_die    (cmd_die),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .emit_hold  (emit_hold),
    .llr_valid  (bank_llr_valid[4]),
    .llr_data   (bank_llr_data[319:256]),
    .hist_valid (bank_hist_valid[4]),
    .hist_count (bank_hist_count[64:52]),
    .slot_full  (bank_slot_full[14:12]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  llr_bank u_bank5 (
    .clk        (clk),
    .rst_n      (bank_reset_n[5]),
    .in_valid   (bank_in_valid[5]),
    .in_data    (bank_in_beat[443:380]),
    .in_slot    (bank_in_beat[455:454]),
    .in_plane   (bank_in_beat[453:451]),
    .in_word    (bank_in_beat[450:444]),
    .in_ready   (bank_in_ready[5]),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_slot   (cmd_slot),
    .cmd_page   (cmd_page),
    .cmd_die    (cmd_die),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .emit_hold  (emit_hold),
    .llr_valid  (bank_llr_valid[5]),
    .llr_data   (bank_llr_data[383:320]),
    .hist_valid (bank_hist_valid[5]),
    .hist_count (bank_hist_count[77:65]),
    .slot_full  (bank_slot_full[17:15]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  llr_bank u_bank6 (
    .clk        (clk),
    .rst_n      (bank_reset_n[6]),
    .in_valid   (bank_in_valid[6]),
    .in_data    (bank_in_beat[519:456]),
    .in_slot    (bank_in_beat[531:530]),
    .in_plane   (bank_in_beat[529:527]),
    .in_word    (bank_in_beat[526:520]),
    .in_ready   (bank_in_ready[6]),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_slot   (cmd_slot),
    .cmd_page   (cmd_page),
    .cmd_die    (cmd_die),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .emit_hold  (emit_hold),
    .llr_valid  (bank_llr_valid[6]),
    .llr_data   (bank_llr_data[447:384]),
    .hist_valid (bank_hist_valid[6]),
    .hist_count (bank_hist_count[90:78]),
    .slot_full  (bank_slot_full[20:18]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  llr_bank u_bank7 (
    .clk        (clk),
    .rst_n      (bank_reset_n[7]),
    .in_valid   (bank_in_valid[7]),
    .in_data    (bank_in_beat[595:532]),
    .in_slot    (bank_in_beat[607:606]),
    .in_plane   (bank_in_beat[605:603]),
    .in_word    (bank_in_beat[602:596]),
    .in_ready   (bank_in_ready[7]),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_slot   (cmd_slot),
    .cmd_page   (cmd_page),
    .cmd_die    (cmd_die),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .emit_hold  (emit_hold),
    .llr_valid  (bank_llr_valid[7]),
    .llr_data   (bank_llr_data[511:448]),
    .hist_valid (bank_hist_valid[7]),
    .hist_count (bank_hist_count[103:91]),
    .slot_full  (bank_slot_full[23:21]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

endmodule
