// ============================================================================
// top_bank_idle.sv - bank emission stages empty while its tracker is idle
// ============================================================================

module top_bank_idle (
  input wire        rst_n,
  input wire        in_valid,
  input wire [63:0] in_data,
  input wire [1:0]  in_slot,
  input wire [2:0]  in_plane,
  input wire [6:0]  in_word,
  input wire        cmd_valid,
  input wire        cmd_op,
  input wire [1:0]  cmd_slot,
  input wire [1:0]  cmd_page,
  input wire [5:0]  cmd_die,
  input wire        cfg_valid,
  input wire [8:0]  cfg_addr,
  input wire [31:0] cfg_data,
  input wire        emit_hold
);

  // --------------------------------------------------------------------------
  // Clock and inputs
  // --------------------------------------------------------------------------

  reg clk = 1'b0;
  reg settled = 1'b0;

  always @($global_clock) begin
    clk     <= !clk;
    settled <= 1'b1;
  end

  // Inputs change on the falling edge only, as from registers of the top
  always @($global_clock) begin
    if (settled && !$fell(clk)) begin
      assume ($stable({rst_n, in_valid, in_data, in_slot, in_plane, in_word, cmd_valid, cmd_op, cmd_slot,
                       cmd_page, cmd_die, cfg_valid, cfg_addr, cfg_data, emit_hold}));
    end
  end

  // --------------------------------------------------------------------------
  // Bank
  // --------------------------------------------------------------------------

  wire llr_valid;

  llr_bank u_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_slot    (in_slot),
    .in_plane   (in_plane),
    .in_word    (in_word),
    .in_ready   (),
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
    .llr_data   (),
    .hist_valid (),
    .hist_count (),
    .slot_full  (),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   ()
  );

  // Port register outputs and stage valids, joined by the proof script
  wire reset;
  wire start;
  wire hold;
  wire next_valid;
  wire read_valid;
  wire plane_valid;
  wire region_valid;
  wire read_lost;
  wire [6:0] next_word;
  wire [1:0] next_segment;

  // --------------------------------------------------------------------------
  // Tracker
  // --------------------------------------------------------------------------

  wire       idle;
  wire [8:0] words;
  wire       fault;

  // For the bad tasks, SHORT_TRACKER closes each emission one word early
  // and ONE_WORD after its first word
  emission_tracker #(
`ifdef SHORT_TRACKER
    .LAST_WORD (9'd286)
`elsif ONE_WORD
    .LAST_WORD (9'd0)
`else
    .LAST_WORD (9'd287)
`endif
  ) u_tracker (
    .clk       (clk),
    .reset     (reset),
    .start     (start),
    .hold      (hold),
    .llr_valid (llr_valid),
    .idle      (idle),
    .words     (words),
    .fault     (fault)
  );

  // Registers start from any state, so the claim holds from the bank's
  // first reset on
  reg armed = 1'b0;

  always @(posedge clk) begin
    armed <= armed | reset;
  end

  // --------------------------------------------------------------------------
  // Claim
  // --------------------------------------------------------------------------

  // In a reset cycle the stages still hold what came before it. The bad
  // task UNRESET judges the bank from its first cycle, before any reset.
`ifdef UNRESET
  wire judged = !reset && !fault && idle;
`else
  wire judged = armed && !reset && !fault && idle;
`endif

  always @($global_clock) begin
    if (judged) begin
      assert (!(next_valid || read_valid || plane_valid || region_valid || llr_valid));
    end
  end

  // STRENGTHEN adds the count that makes the claim inductive: the words
  // sent and the words in the four stages make up the words issued, which
  // the next token's word and segment give until the last has left it
`ifdef STRENGTHEN
  wire [9:0] issued;
  wire [9:0] accounted;

  assign issued    = next_valid ? {1'b0, next_word, next_segment} : 10'd288;
  assign accounted = {1'b0, words} + read_valid + plane_valid + region_valid + llr_valid;

  always @($global_clock) begin
    if (armed && !reset && !fault) begin
      assert (!read_lost || read_valid);
      assert (!next_valid || next_word <= 7'd71);
      if (!idle) begin
        assert (words <= 9'd287);
        assert (accounted == issued);
      end
    end
  end
`endif

endmodule
