// ============================================================================
// top_ports.sv - bank port assumptions checked at the top
// ============================================================================

module top_ports (
  input wire         rst_n,
  input wire [7:0]   ch_valid,
  input wire [511:0] ch_data,
  input wire [127:0] ch_tag,
  input wire         llr_ready,
  input wire         reg_req,
  input wire         reg_write,
  input wire [15:0]  reg_addr,
  input wire [31:0]  reg_wdata,
  input wire [15:0]  drop
);

  localparam BANKS = 8;

  // --------------------------------------------------------------------------
  // Clock and inputs
  // --------------------------------------------------------------------------

  reg clk = 1'b0;
  reg settled = 1'b0;

  always @($global_clock) begin
    clk     <= !clk;
    settled <= 1'b1;
  end

  // Inputs change on the falling edge only. rst_n is asynchronous, but only
  // flops sample it, so the edge at which it changes does not matter here.
  always @($global_clock) begin
    if (settled && !$fell(clk)) begin
      assume ($stable({rst_n, ch_valid, ch_data, ch_tag, llr_ready, reg_req, reg_write, reg_addr, reg_wdata, drop}));
    end
  end

  // --------------------------------------------------------------------------
  // Top
  // --------------------------------------------------------------------------

  charr_llr u_top (
    .clk       (clk),
    .rst_n     (rst_n),
    .ch0_valid (ch_valid[0]),
    .ch0_data  (ch_data[63:0]),
    .ch0_tag   (ch_tag[15:0]),
    .ch0_ready (),
    .ch1_valid (ch_valid[1]),
    .ch1_data  (ch_data[127:64]),
    .ch1_tag   (ch_tag[31:16]),
    .ch1_ready (),
    .ch2_valid (ch_valid[2]),
    .ch2_data  (ch_data[191:128]),
    .ch2_tag   (ch_tag[47:32]),
    .ch2_ready (),
    .ch3_valid (ch_valid[3]),
    .ch3_data  (ch_data[255:192]),
    .ch3_tag   (ch_tag[63:48]),
    .ch3_ready (),
    .ch4_valid (ch_valid[4]),
    .ch4_data  (ch_data[319:256]),
    .ch4_tag   (ch_tag[79:64]),
    .ch4_ready (),
    .ch5_valid (ch_valid[5]),
    .ch5_data  (ch_data[383:320]),
    .ch5_tag   (ch_tag[95:80]),
    .ch5_ready (),
    .ch6_valid (ch_valid[6]),
    .ch6_data  (ch_data[447:384]),
    .ch6_tag   (ch_tag[111:96]),
    .ch6_ready (),
    .ch7_valid (ch_valid[7]),
    .ch7_data  (ch_data[511:448]),
    .ch7_tag   (ch_tag[127:112]),
    .ch7_ready (),
    .llr_valid (),
    .llr_data  (),
    .llr_tag   (),
    .llr_ready (llr_ready),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (),
    .reg_rdata (),
    // Scan is held off, as in every functional cycle
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  ()
  );

  // --------------------------------------------------------------------------
  // Probes
  // --------------------------------------------------------------------------

  // Every probe is joined to a register or port of the top by the proof
  // script (top_probes.ys)

  // Each bank, behind its port registers
  wire [BANKS-1:0] bank_reset;
  wire [BANKS-1:0] bank_beat;
  wire [BANKS-1:0] bank_clear;
  wire [BANKS-1:0] bank_start;
  wire [BANKS-1:0] bank_hold;
  wire [BANKS-1:0] bank_ready;
  wire [BANKS-1:0] bank_llr_valid;
  wire [BANKS-1:0] bank_config_write;
  wire [9*BANKS-1:0] bank_config_address;
  wire [2*BANKS-1:0] bank_clear_slot;

  // Reset synchronizers
  wire             sync_first;
  wire [10:0]      port_first;
  wire             reset_n_sync;
  wire             reset_release;
  wire [7:0]       bank_reset_n;
  wire [10:0]      port_reset_n;

  // Register port and sequencer
  wire             sequencer_reset_n;
  wire             sequencer_command_valid;
  wire [1:0]       sequencer_command_type;
  wire [15:0]      sequencer_command_data;
  wire             sequencer_command_done;
  wire [2:0]       sequencer_command_outcome;
  wire [95:0]      sequencer_slot_status;
  wire [2:0]       sequencer_emit_status;
  wire [2:0]       port_phase;
  wire             command_taken;
  wire [8:0]       slot_state;
  wire [2:0]       slot_open;
  wire             opening;
  wire [3:0]       open_timer;
  wire [1:0]       open_slot;
  wire             open_commit;
  wire [2:0]       abort_commit;
  wire [2:0]       emit_commit;
  wire             llr_finished;
  wire             llr_seen;
  wire             stage_valid;
  wire             stage_op;
  wire             broadcast_valid;
  wire             broadcast_op;
  wire             config_stage_valid;
  wire             config_valid;

  // Channel heads and crossbar
  wire [63:0]      head_request;
  wire [63:0]      second_request;
  wire [63:0]      grant;
  wire [7:0]       crossbar_valid;
  wire [7:0]       bank_in_valid;

  // Gathers and output buffer
  wire [1:0]       gather_valid;
  wire [1:0]       gather_held;
  wire [9:0]       buffer_words;
  wire             buffer_head_valid;
  wire [9:0]       buffer_head_index;
  wire [29:0]      buffer_queue_index;
  wire [1:0]       buffer_queue_count;
  wire [1:0]       buffer_read_pointer;
  wire [1:0]       buffer_write_pointer;
  wire             buffer_last;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // Registers start from any state, so the banks are judged only from the
  // first reset that rst_n gives them. rst_n sampled low at one edge puts
  // every bank's port register in reset three edges later, whatever came
  // before.
  // ANY_RESET, for a bad task, judges them from any reset of their port
  // register instead.
  reg [3:0] reset_taken = 4'd0;
  reg [2:0] edges = 3'd0;
  reg       armed = 1'b0;

  always @(posedge clk) begin
    reset_taken <= {reset_taken[2:0], !rst_n};
`ifdef ANY_RESET
    armed       <= armed | (|bank_reset);
`else
    armed       <= armed | (reset_taken[3] && edges == 3'd4);
`endif
    if (edges != 3'd4) begin
      edges <= edges + 3'd1;
    end
  end

  // The strengthening claims hold while no rst_n sample is on its way
  // through the synchronizers. The port groups enter reset two edges
  // before the banks, and the claims would have to follow each partial
  // state.
  wire quiet;

  assign quiet = armed && (reset_taken == 4'd0);

  // STRENGTHEN ties the synchronizers to the rst_n samples, which they
  // follow from the fourth edge on, whatever they held before
`ifdef STRENGTHEN
  always @($global_clock) begin
    assert (edges <= 3'd4);
    assert (!armed || edges == 3'd4);
    if (edges == 3'd4) begin
      assert (sync_first == !reset_taken[0]);
      assert (port_first == {11{!reset_taken[0]}});
      assert (reset_n_sync == !reset_taken[1]);
      assert (reset_release == !reset_taken[2]);
      assert (bank_reset_n == {8{!reset_taken[2]}});
      assert (bank_reset == {BANKS{reset_taken[3]}});
      assert (port_reset_n == {11{!(reset_taken[1] || reset_taken[3])}});
    end
  end
`endif

  genvar bank;

  // --------------------------------------------------------------------------
  // Commands from the register port
  // --------------------------------------------------------------------------

  // A copy of the register file, set up as in the sequencer's mutant proof
  // (free drop counts, read data at zero), runs on the top's register port
  // with the sequencer's own reset and answers. The sequencer must see the
  // copy's commands. It loads the type and data only with command_valid,
  // so they are compared in those cycles.
`ifdef REGISTER_PORT
  wire        port_command_valid;
  wire [1:0]  port_command_type;
  wire [31:0] port_bus_wdata;
  wire        port_command_done;

  // UNANSWERED drops the sequencer's answer, for the bad task
`ifdef UNANSWERED
  assign port_command_done = 1'b0;
`else
  assign port_command_done = sequencer_command_done;
`endif

  reg_file u_port (
    .clk             (clk),
    .reset_n         (sequencer_reset_n),
    .scan_en         (1'b0),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (),
    .reg_rdata       (),
    .command_valid   (port_command_valid),
    .command_type    (port_command_type),
    .command_done    (port_command_done),
    .command_outcome (sequencer_command_outcome),
    .slot_status     (sequencer_slot_status),
    .emit_status     (sequencer_emit_status),
    .drop            (drop),
    .bus_write       (),
    .bus_addr        (),
    .bus_wdata       (port_bus_wdata),
    .window_rdata    (32'd0),
    .proposal_rdata  (32'd0),
    .histogram_rdata (32'd0),
    .cfg_stage_valid (),
    .cfg_stage_addr  (),
    .cfg_stage_data  ()
  );

  always @($global_clock) begin
    if (armed) begin
      assert (sequencer_command_valid == port_command_valid);
      if (sequencer_command_valid) begin
        assert (sequencer_command_type == port_command_type);
        assert (sequencer_command_data == port_bus_wdata[15:0]);
      end
    end
  end

  // STRENGTHEN holds both register files in step. Their request registers
  // have no reset, but both load them from the same port with every
  // request, so they agree whenever a request is seen.
`ifdef STRENGTHEN
  wire [2:0]  top_phase;
  wire        top_request;
  wire        top_write;
  wire [15:0] top_address;
  wire [31:0] top_data;
  wire [31:0] top_bus_data;
  wire [1:0]  top_type;
  wire [2:0]  copy_phase;
  wire        copy_request;
  wire        copy_write;
  wire [15:0] copy_address;
  wire [31:0] copy_data;

  always @($global_clock) begin
    if (armed && sequencer_reset_n) begin
      assert (top_phase == copy_phase && top_request == copy_request && top_type == port_command_type);
      if (top_request) begin
        assert (top_write == copy_write && top_address == copy_address && top_data == copy_data);
      end
      if (sequencer_command_valid) begin
        assert (top_bus_data == port_bus_wdata);
      end
    end
  end
`endif
`endif

  // --------------------------------------------------------------------------
  // No beat before the first clear
  // --------------------------------------------------------------------------

`ifdef CLEAR_FIRST
  reg [BANKS-1:0] cleared = {BANKS{1'b0}};

  always @(posedge clk) begin
    cleared <= (cleared | bank_clear) & ~bank_reset;
  end

  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_clear_first
      // The bank proofs also take no beat and no clear in a reset cycle
      always @($global_clock) begin
        if (armed && bank_beat[bank]) begin
          assert (cleared[bank]);
        end
        if (bank_reset[bank]) begin
          assert (!bank_beat[bank] && !bank_clear[bank]);
        end
      end

      // STRENGTHEN follows the clear of an open from the sequencer to the
      // bank, and then every request, grant and beat
`ifdef STRENGTHEN
      always @($global_clock) begin
        if (quiet && !cleared[bank]) begin
          assert (slot_open == 3'd0);
          assert (slot_state == 9'd0);
          assert (!open_commit && abort_commit == 3'd0 && emit_commit == 3'd0);
          assert (!opening || open_timer <= 4'd2);
          if (opening && open_timer == 4'd0) begin
            assert (stage_valid && stage_op);
          end
          if (opening && open_timer == 4'd1) begin
            assert (broadcast_valid && broadcast_op);
          end
          if (opening && open_timer == 4'd2) begin
            assert (bank_clear[bank]);
          end
          assert (head_request == 64'd0 && second_request == 64'd0);
          assert (grant[8*bank +: 8] == 8'd0);
          assert (!crossbar_valid[bank] && !bank_in_valid[bank]);
        end
      end
`endif
    end
  endgenerate
`endif

  // --------------------------------------------------------------------------
  // Beats after the ready
  // --------------------------------------------------------------------------

  // READY_DELAY is a south bank's delay. A north bank's is one more, for
  // the row gap register.
`ifdef READY_DELAY
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_ready
      localparam DELAY = `READY_DELAY + bank % 2;

      reg [DELAY-1:0] ready_history = {DELAY{1'b0}};

      always @(posedge clk) begin
        if (bank_reset[bank]) begin
          ready_history <= {DELAY{1'b0}};
        end else begin
          ready_history <= {ready_history[DELAY-2:0], bank_ready[bank]};
        end
      end

      always @($global_clock) begin
        if (armed && bank_beat[bank]) begin
          assert (ready_history[DELAY-1]);
        end
      end
    end
  endgenerate
`endif

  // --------------------------------------------------------------------------
  // Starts into empty emission stages
  // --------------------------------------------------------------------------

  // Each bank's emission is followed from its ports. The bank's own proof
  // (top_bank.sby) shows that its stages are empty while the tracker is
  // idle outside reset, and that is taken here for the LLR valid, the one
  // stage that the top sees. The claim is that every start finds the
  // tracker idle.
`ifdef IDLE_START
  wire [BANKS-1:0] bank_idle;
  wire [BANKS-1:0] bank_fault;

  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_emission
      wire [8:0] words;

      emission_tracker u_tracker (
        .clk       (clk),
        .reset     (bank_reset[bank]),
        .start     (bank_start[bank]),
        .hold      (bank_hold[bank]),
        .llr_valid (bank_llr_valid[bank]),
        .idle      (bank_idle[bank]),
        .words     (words),
        .fault     (bank_fault[bank])
      );

      // UNCHECKED_BANK drops the bank's fact, for a bad task
      always @($global_clock) begin
`ifndef UNCHECKED_BANK
        if (armed && !bank_reset[bank] && !bank_fault[bank] && bank_idle[bank]) begin
          assume (!bank_llr_valid[bank]);
        end
`endif
        if (armed && bank_start[bank]) begin
          assert (bank_idle[bank]);
        end
        if (bank_reset[bank]) begin
          assert (!bank_start[bank]);
        end
      end

      // STRENGTHEN counts the words of an emission. The top pushes a word
      // only after this bank has sent it, and the output buffer holds
      // consecutive words that end at the push count. So the last word can
      // leave the buffer only once the bank has sent all 288, and only then
      // can the sequencer end the emission and take the next.
`ifdef STRENGTHEN
      integer     slot;
      wire [11:0] states;
      wire        gather;
      wire        held;
      wire        start_staged;
      wire        start_broadcast;
      wire        emitting;
      wire        empty;
      wire [2:0]  occupancy;
      wire [9:0]  first_index;
      wire [9:0]  queue_index [0:2];
      wire [10:0] pushed;

      assign states          = {3'd0, slot_state};
      assign gather          = gather_valid[bank % 2];
      assign held            = gather_held[bank % 2];
      assign start_staged    = stage_valid && !stage_op;
      assign start_broadcast = broadcast_valid && !broadcast_op;
      assign emitting        = sequencer_emit_status[0];
      assign occupancy       = buffer_head_valid + buffer_queue_count;
      assign first_index     = buffer_words - occupancy;
      assign queue_index[0]  = buffer_queue_index[9:0];
      assign queue_index[1]  = buffer_queue_index[19:10];
      assign queue_index[2]  = buffer_queue_index[29:20];
      assign pushed          = buffer_words + gather;
      assign empty           = !buffer_head_valid && buffer_queue_count == 2'd0 && !gather && !buffer_last
                               && !llr_finished;

      always @($global_clock) begin
        if (armed) begin
          assert (!bank_fault[bank]);
        end
        if (quiet) begin
          // Slot commits only from the states that accept them
          assert (open_slot != 2'd3 || !(opening || open_commit));
          if (opening || open_commit) begin
            assert (states[3*open_slot +: 3] == 3'd0);
          end
          assert (!opening || open_timer <= 4'd7);
          for (slot = 0; slot < 3; slot = slot + 1) begin
            if (abort_commit[slot]) begin
              assert (states[3*slot +: 3] == 3'd1 || states[3*slot +: 3] == 3'd2);
            end
            if (emit_commit[slot]) begin
              assert (states[3*slot +: 3] == 3'd2);
            end
          end

          // The register port waits for the open's answer, so no command
          // is decoded until the sequencer has committed it
          if (opening) begin
            assert (port_phase == 3'd3);
          end
          if (opening || open_commit) begin
            assert (!sequencer_command_valid && !command_taken);
          end

          // Output buffer order and the gather's copy of the hold
          assert (held == bank_hold[bank]);
          assert (buffer_read_pointer <= 2'd2 && buffer_write_pointer <= 2'd2);
          assert (buffer_write_pointer == (buffer_read_pointer + buffer_queue_count) % 3);
          assert (buffer_head_valid || buffer_queue_count == 2'd0);
          if (buffer_head_valid) begin
            assert (buffer_head_index == first_index);
          end
          if (buffer_queue_count >= 2'd1) begin
            assert (queue_index[buffer_read_pointer] == first_index + 10'd1);
          end
          if (buffer_queue_count >= 2'd2) begin
            assert (queue_index[(buffer_read_pointer + 1) % 3] == first_index + 10'd2);
          end
          if (buffer_queue_count == 2'd3) begin
            assert (queue_index[(buffer_read_pointer + 2) % 3] == first_index + 10'd3);
          end

          // Start on its way to the bank
          assert (pushed <= 11'd288);
          assert ((emit_commit != 3'd0) == start_staged);
          if (start_staged) begin
            assert (bank_idle[bank] && empty && !emitting && !llr_seen && !start_broadcast && !bank_start[bank]);
            assert (!command_taken && !sequencer_command_valid);
          end
          if (start_broadcast) begin
            assert (bank_idle[bank] && empty && emitting && !llr_seen && !bank_start[bank]);
          end
          if (bank_start[bank]) begin
            assert (bank_idle[bank] && empty && emitting && !llr_seen);
          end
          if (!emitting && emit_commit == 3'd0) begin
            assert (bank_idle[bank] && empty && !llr_seen && !start_broadcast && !bank_start[bank]);
          end

          // Emission in the bank, then its last word in the top
          if (!bank_idle[bank]) begin
            assert (emitting && !llr_seen && !llr_finished && !buffer_last);
            assert (!start_staged && !start_broadcast);
            assert (words <= 9'd287 && pushed <= {2'b00, words});
          end
          if (buffer_last || llr_finished || llr_seen) begin
            assert (bank_idle[bank] && buffer_words == 10'd288 && !gather);
            assert (!buffer_head_valid && buffer_queue_count == 2'd0);
          end
        end
      end
`endif
    end
  endgenerate
`endif

  // --------------------------------------------------------------------------
  // Table writes and starts
  // --------------------------------------------------------------------------

  // A high-half table write is the bank's qualified configuration write
  // with address bit 8 low and bit 0 high, from its own port registers. The
  // claim is that none comes in the cycle of a start or in the
  // TABLE_WINDOW cycles after it. The bank's second table read is the start
  // of the cycle before, so a window of 1 covers both of the bank's start
  // reads.
`ifdef TABLE_WINDOW
  wire [BANKS-1:0] table_high;
  wire [BANKS-1:0] previous_start;
  reg  [BANKS-1:0] started = {BANKS{1'b0}};

  always @(posedge clk) begin
    started <= started | ({BANKS{armed}} & bank_start);
  end

  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_table
      wire [8:0] address;

      // Start history, newest first. The bank's start is masked by its
      // reset, so a history without reset matches the bank's own delay
      // registers from its first reset on.
      reg [`TABLE_WINDOW-1:0] start_history = {`TABLE_WINDOW{1'b0}};

      always @(posedge clk) begin
        start_history <= {start_history, bank_start[bank]};
      end

      assign address              = bank_config_address[9*bank +: 9];
      assign table_high[bank]     = bank_config_write[bank] && !address[8] && address[0];
      assign previous_start[bank] = start_history[0];

      always @($global_clock) begin
        if (armed && table_high[bank]) begin
          assert (!bank_start[bank] && start_history == {`TABLE_WINDOW{1'b0}});
        end
      end
    end
  endgenerate

  // STRENGTHEN follows the register port's requests to the banks. A write
  // and a start take the same number of registers from the request phase
  // to a bank (the configuration stage or the sequencer's command stage,
  // then the broadcast, then the bank port), and a request enters the
  // phase machine no earlier than four cycles after the one before. So no
  // two of them are in those registers together, and a new request finds
  // at most the bank port stage or the cycle after a start still busy.
`ifdef STRENGTHEN
  wire        write_staged;
  wire        start_staged;
  wire        start_broadcast;
  wire [6:0]  in_flight;

  assign write_staged    = config_stage_valid;
  assign start_staged    = stage_valid && !stage_op;
  assign start_broadcast = broadcast_valid && !broadcast_op;
  assign in_flight       = {write_staged, config_valid, bank_config_write[0],
                            start_staged, start_broadcast, bank_start[0], previous_start[0]};

  always @($global_clock) begin
    if (quiet) begin
      // All banks take the same broadcast
      assert (bank_config_write == {BANKS{bank_config_write[0]}});
      assert (bank_start == {BANKS{bank_start[0]}});
      assert (previous_start == {BANKS{previous_start[0]}});

      // Request phases
      assert (port_phase <= 3'd4);
      if (sequencer_command_valid) begin
        assert (port_phase == 3'd3 && !command_taken);
      end
      if (command_taken) begin
        assert (port_phase == 3'd3);
      end

      // The port waits in the command phase for an open's answer
      if (opening) begin
        assert (port_phase == 3'd3 && !sequencer_command_valid && !command_taken);
      end

      // One request in the stages at a time
      assert ((in_flight & (in_flight - 7'd1)) == 7'd0);
      if (write_staged || start_staged) begin
        assert (port_phase == 3'd4);
      end
      if (config_valid || start_broadcast) begin
        assert (port_phase == 3'd4 || port_phase == 3'd0);
      end
      if (port_phase == 3'd1 || sequencer_command_valid) begin
        assert (!write_staged && !config_valid && !start_staged && !start_broadcast);
      end
      if (port_phase == 3'd2 || command_taken) begin
        assert (in_flight[6:1] == 6'd0);
      end
    end
  end
`endif
`endif

  // --------------------------------------------------------------------------
  // Clears of one slot apart
  // --------------------------------------------------------------------------

  // Every two clears of one slot at a bank are CLEAR_GAP cycles apart or
  // more. A reset empties the bank's write buffer, so the count starts
  // again after it, as in the bank's own proof (top_clear.sby). A clear
  // made while an rst_n sample is on its way is exempt. The reset then
  // reaches the bank within three cycles, which is claimed too, and drops
  // whatever the clear left in the buffer.
`ifdef CLEAR_GAP
  wire reset_coming;

  assign reset_coming = |reset_taken[2:0];

  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_clear_gap
      reg [5:0] since_clear [0:3];
      reg [1:0] reset_due = 2'd0;
      integer   slot;

      always @(posedge clk) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
          if (bank_reset[bank]) begin
            since_clear[slot] <= 6'd63;
          end else if (bank_clear[bank] && bank_clear_slot[2*bank +: 2] == slot[1:0]) begin
            since_clear[slot] <= 6'd1;
          end else if (since_clear[slot] != 6'd63) begin
            since_clear[slot] <= since_clear[slot] + 6'd1;
          end
        end
      end

      always @(posedge clk) begin
        if (bank_reset[bank]) begin
          reset_due <= 2'd0;
        end else if (reset_due != 2'd0) begin
          reset_due <= reset_due - 2'd1;
        end else if (armed && reset_coming) begin
          reset_due <= 2'd3;
        end
      end

      always @($global_clock) begin
        if (armed && !reset_coming && !bank_reset[bank] && bank_clear[bank]) begin
          assert (since_clear[bank_clear_slot[2*bank +: 2]] >= `CLEAR_GAP);
        end
        if (reset_due == 2'd1) begin
          assert (bank_reset[bank]);
        end
      end

      // WITNESS claims that no slot is cleared twice at a bank
`ifdef WITNESS
      always @($global_clock) begin
        if (armed && !bank_reset[bank] && bank_clear[bank]) begin
          assert (since_clear[bank_clear_slot[2*bank +: 2]] == 6'd63);
        end
      end
`endif
    end
  endgenerate
`endif

  // --------------------------------------------------------------------------
  // Witness
  // --------------------------------------------------------------------------

  // WITNESS claims that nothing of the proof's kind ever reaches a bank or
  // the sequencer, and for the table writes that none follows a start at
  // the same bank. It must fail, which shows that the claims above are
  // judged on traces that have them.
`ifdef WITNESS
  always @($global_clock) begin
    if (armed) begin
`ifdef REGISTER_PORT
      assert (!sequencer_command_valid);
`endif
`ifdef CLEAR_FIRST
      assert (bank_beat == {BANKS{1'b0}});
`endif
`ifdef IDLE_START
      assert (bank_start == {BANKS{1'b0}});
`endif
`ifdef TABLE_WINDOW
      assert ((table_high & started) == {BANKS{1'b0}});
`endif
    end
  end
`endif

endmodule
