// ============================================================================
// slot_sequencer.v - slot states, commands and bank commands
// ============================================================================

module slot_sequencer (
  input  wire        clk,
  input  wire        reset_n,

  input  wire        command_valid,
  input  wire [1:0]  command_type,
  input  wire [15:0] command_data,
  output wire        command_done,
  output wire [2:0]  command_outcome,

  input  wire [23:0] slot_full,
  input  wire        llr_finished,
  input  wire        proposal_written,
  output wire        emission_end,
  output reg  [2:0]  slot_open,

  output reg         stage_valid,
  output reg         stage_op,
  output reg  [1:0]  stage_slot,
  output reg  [1:0]  stage_page,
  output reg  [5:0]  stage_die,
  output reg  [5:0]  stage_id,

  output wire [95:0] slot_status,
  output wire [2:0]  emit_status
);

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam [2:0] FREE      = 3'd0;
  localparam [2:0] OPEN      = 3'd1;
  localparam [2:0] COMPLETE  = 3'd2;
  localparam [2:0] EMITTING  = 3'd3;
  localparam [2:0] ABORTING  = 3'd4;

  localparam [1:0] SLOT_OPEN  = 2'd0;
  localparam [1:0] SLOT_ABORT = 2'd1;
  localparam [1:0] EMIT       = 2'd2;

  localparam [2:0] ACCEPTED     = 3'd0;
  localparam [2:0] NOT_OPEN     = 3'd1;
  localparam [2:0] NOT_COMPLETE = 3'd2;
  localparam [2:0] BUSY         = 3'd3;
  localparam [2:0] NOT_FREE     = 3'd4;
  localparam [2:0] IN_EMISSION  = 3'd5;
  localparam [2:0] BAD_SLOT     = 3'd6;

  localparam       OP_START = 1'b0;
  localparam       OP_CLEAR = 1'b1;

  // A clear leaves this stage in cycle 0, is at the bank pins in cycle 1 and
  // in the bank port register in cycle 2. The bank drops slot_full within
  // four cycles of that, and slot_full is registered here once more, so it
  // is settled by cycle 7. The open is acknowledged in cycle 8 and the slot
  // is OPEN from cycle 9.
  localparam [3:0] OPEN_WAIT = 4'd7;

  // An abort takes the slot to ABORTING two cycles after the decision, and
  // the channel heads drop its beats from that cycle. The last beat granted
  // before that is in the bank port register five cycles after the decision,
  // and the clear reaches the bank port register no earlier than seven
  // cycles after it.
  localparam [3:0] DRAIN_WAIT = 4'd2;

  // slot_full settles seven cycles after the clear leaves this stage
  localparam [3:0] SETTLE_WAIT = 4'd8;

  // ==========================================================================
  // Registers
  // ==========================================================================

  reg  [8:0]  state_q;
  reg  [17:0] die_q;
  reg  [5:0]  page_q;
  reg  [17:0] id_q;
  reg  [23:0] full_q;
  reg  [2:0]  full_done;

  reg         command_q;
  reg  [1:0]  type_q;
  reg  [1:0]  slot;
  reg  [3:0]  slot_onehot;
  reg  [1:0]  page_field;
  reg  [5:0]  die_field;
  reg  [5:0]  id_field;
  reg  [2:0]  abort_commit;
  reg  [2:0]  emit_commit;

  reg         opening;
  reg  [1:0]  open_slot;
  reg  [3:0]  open_timer;
  reg         open_commit;

  reg         llr_finished_q;
  reg         proposal_written_q;
  reg         llr_seen;
  reg         proposal_seen;

  reg  [11:0] abort_timer;
  reg  [2:0]  clear_sent;

  reg  [8:0]  state_next;
  reg  [2:0]  full_slot;
  reg  [2:0]  emitting;
  reg  [2:0]  clear_wanted;
  reg  [2:0]  decision;
  reg  [1:0]  clear_slot;
  reg  [2:0]  open_ahead;

  wire [2:0]  current;
  wire        bad_slot;
  wire        any_emitting;
  wire        accept;
  wire        open_accept;
  wire        abort_accept;
  wire        emit_accept;
  wire        emission_finished;
  wire        open_finish;
  wire        clear_issue;
  wire [11:0] state_padded;
  wire [7:0]  page_padded;
  wire [23:0] die_padded;
  wire [23:0] id_padded;

  integer s;
  integer b;

  // ==========================================================================
  // Command decode
  // ==========================================================================

  // The command is decoded into registers here, one cycle before the
  // decision, so the write data bus stays out of the decision path.
  always @(posedge clk) begin
    if (!reset_n) begin
      command_q <= 1'b0;
    end else begin
      command_q <= command_valid;
    end
  end

  always @(posedge clk) begin
    if (command_valid) begin
      type_q      <= command_type;
      slot        <= command_data[1:0];
      slot_onehot <= 4'd1 << command_data[1:0];
      page_field  <= (command_data[3:2] == 2'd3) ? 2'd2 : command_data[3:2];
      die_field   <= command_data[9:4];
      id_field    <= command_data[15:10];
    end
  end

  // ==========================================================================
  // Command decision
  // ==========================================================================

  assign bad_slot = slot_onehot[3];
  // Slot 3 reads zeros
  assign state_padded = {3'd0, state_q};
  assign page_padded = {2'd0, page_q};
  assign die_padded = {6'd0, die_q};
  assign id_padded = {6'd0, id_q};
  assign current = state_padded[3*slot +: 3];
  assign any_emitting = |emitting;

  always @(*) begin
    decision = BAD_SLOT;
    if (!bad_slot) begin
      case (type_q)
        SLOT_OPEN: begin
          decision = (current == FREE) ? ACCEPTED : NOT_FREE;
        end
        SLOT_ABORT: begin
          case (current)
            OPEN:     decision = ACCEPTED;
            COMPLETE: decision = ACCEPTED;
            EMITTING: decision = IN_EMISSION;
            default:  decision = NOT_OPEN;
          endcase
        end
        default: begin
          case (current)
            OPEN:     decision = NOT_COMPLETE;
            COMPLETE: decision = any_emitting ? BUSY : ACCEPTED;
            EMITTING: decision = BUSY;
            default:  decision = NOT_OPEN;
          endcase
        end
      endcase
    end
  end

  assign accept = command_q & (decision == ACCEPTED);
  assign open_accept = accept & (type_q == SLOT_OPEN);
  assign abort_accept = accept & (type_q == SLOT_ABORT);
  assign emit_accept = accept & (type_q == EMIT);

  // An accepted open is answered once the banks have cleared the slot
  assign open_finish = opening & (open_timer == OPEN_WAIT);
  assign command_done = (command_q & ~open_accept) | open_finish;
  assign command_outcome = open_finish ? ACCEPTED : decision;

  // ==========================================================================
  // Slot states
  // ==========================================================================

  always @(*) begin
    for (s = 0; s < 3; s = s + 1) begin
      full_slot[s] = 1'b1;
      for (b = 0; b < 8; b = b + 1) begin
        full_slot[s] = full_slot[s] & full_q[3*b + s];
      end
      emitting[s] = (state_q[3*s +: 3] == EMITTING);
    end
  end

  assign emission_finished = llr_seen & proposal_seen;
  assign emission_end = emission_finished;

  always @(*) begin
    for (s = 0; s < 3; s = s + 1) begin
      clear_wanted[s] = (state_q[3*s +: 3] == ABORTING) & ~clear_sent[s] & (abort_timer[4*s +: 4] == DRAIN_WAIT);
    end
  end

  // Aborted slots take the command stage only when no command needs it
  always @(*) begin
    clear_slot = 2'd0;
    if (clear_wanted[0]) begin
      clear_slot = 2'd0;
    end else if (clear_wanted[1]) begin
      clear_slot = 2'd1;
    end else if (clear_wanted[2]) begin
      clear_slot = 2'd2;
    end
  end

  assign clear_issue = (|clear_wanted) & ~open_accept & ~emit_accept;

  always @(*) begin
    for (s = 0; s < 3; s = s + 1) begin
      state_next[3*s +: 3] = state_q[3*s +: 3];
      case (state_q[3*s +: 3])
        OPEN: begin
          if (full_done[s]) begin
            state_next[3*s +: 3] = COMPLETE;
          end
        end
        EMITTING: begin
          if (emission_finished) begin
            state_next[3*s +: 3] = FREE;
          end
        end
        ABORTING: begin
          if (clear_sent[s] && abort_timer[4*s +: 4] == SETTLE_WAIT) begin
            state_next[3*s +: 3] = FREE;
          end
        end
        default: begin
        end
      endcase
      if (open_commit && open_slot == s[1:0]) begin
        state_next[3*s +: 3] = OPEN;
      end
      if (abort_commit[s]) begin
        state_next[3*s +: 3] = ABORTING;
      end
      if (emit_commit[s]) begin
        state_next[3*s +: 3] = EMITTING;
      end
    end
  end

  // The channel heads build their requests from slot_open one cycle before
  // they use them, so slot_open runs one cycle ahead of the state register.
  // Commands and completion change the state one cycle after they are known
  // here for the same reason.
  always @(*) begin
    for (s = 0; s < 3; s = s + 1) begin
      open_ahead[s] = (open_finish & (open_slot == s[1:0])) |
                      ((state_next[3*s +: 3] == OPEN) & ~(abort_accept & slot_onehot[s]) & ~full_slot[s]);
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      state_q            <= 9'd0;
      slot_open          <= 3'd0;
      full_q             <= 24'd0;
      full_done          <= 3'd0;
      abort_commit       <= 3'd0;
      emit_commit        <= 3'd0;
      opening            <= 1'b0;
      open_slot          <= 2'd0;
      open_timer         <= 4'd0;
      open_commit        <= 1'b0;
      llr_finished_q     <= 1'b0;
      proposal_written_q <= 1'b0;
      llr_seen           <= 1'b0;
      proposal_seen      <= 1'b0;
      abort_timer        <= 12'd0;
      clear_sent         <= 3'd0;
    end else begin
      state_q            <= state_next;
      slot_open          <= open_ahead;
      full_q             <= slot_full;
      full_done          <= full_slot;
      abort_commit       <= {3{abort_accept}} & slot_onehot[2:0];
      emit_commit        <= {3{emit_accept}} & slot_onehot[2:0];
      llr_finished_q     <= llr_finished;
      proposal_written_q <= proposal_written;
      open_commit        <= open_finish;

      // Open wait
      if (open_accept) begin
        opening    <= 1'b1;
        open_slot  <= slot;
        open_timer <= 4'd0;
      end else if (open_finish) begin
        opening <= 1'b0;
      end else if (opening) begin
        open_timer <= open_timer + 4'd1;
      end

      // Emission end
      if (emit_accept || emission_finished) begin
        llr_seen      <= 1'b0;
        proposal_seen <= 1'b0;
      end else begin
        if (llr_finished_q) begin
          llr_seen <= 1'b1;
        end
        if (proposal_written_q) begin
          proposal_seen <= 1'b1;
        end
      end

      // Abort drain and settle
      for (s = 0; s < 3; s = s + 1) begin
        if (abort_accept && slot_onehot[s]) begin
          abort_timer[4*s +: 4] <= 4'd0;
          clear_sent[s]         <= 1'b0;
        end else if (state_q[3*s +: 3] == ABORTING) begin
          if (clear_wanted[s]) begin
            if (clear_issue && clear_slot == s[1:0]) begin
              abort_timer[4*s +: 4] <= 4'd0;
              clear_sent[s]         <= 1'b1;
            end
          end else begin
            abort_timer[4*s +: 4] <= abort_timer[4*s +: 4] + 4'd1;
          end
        end
      end
    end
  end

  // Slot fields
  // Each slot is written through a constant select. A variable-base select
  // here becomes a shift by a negative amount in the netlist, and Verilator
  // reads that shift as wholly out of range.
  always @(posedge clk) begin
    if (!reset_n) begin
      die_q  <= 18'd0;
      page_q <= 6'd0;
      id_q   <= 18'd0;
    end else begin
      for (s = 0; s < 3; s = s + 1) begin
        if (open_accept && slot_onehot[s]) begin
          die_q[6*s +: 6]  <= die_field;
          page_q[2*s +: 2] <= page_field;
          id_q[6*s +: 6]   <= id_field;
        end
      end
    end
  end

  // ==========================================================================
  // Command stage
  // ==========================================================================

  always @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_op    <= OP_CLEAR;
      stage_slot  <= 2'd0;
      stage_page  <= 2'd0;
      stage_die   <= 6'd0;
      stage_id    <= 6'd0;
    end else begin
      stage_valid <= open_accept | emit_accept | clear_issue;
      if (emit_accept) begin
        stage_op   <= OP_START;
        stage_slot <= slot;
        stage_page <= page_padded[2*slot +: 2];
        stage_die  <= die_padded[6*slot +: 6];
        stage_id   <= id_padded[6*slot +: 6];
      end else if (open_accept) begin
        stage_op   <= OP_CLEAR;
        stage_slot <= slot;
      end else if (clear_issue) begin
        stage_op   <= OP_CLEAR;
        stage_slot <= clear_slot;
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  genvar g;
  generate
    for (g = 0; g < 3; g = g + 1) begin : g_status
      wire [7:0] full_bits;
      assign full_bits = {full_q[21+g], full_q[18+g], full_q[15+g], full_q[12+g], full_q[9+g], full_q[6+g], full_q[3+g], full_q[g]};
      assign slot_status[32*g +: 32] = {2'b00, id_q[6*g +: 6], page_q[2*g +: 2], die_q[6*g +: 6], full_bits, 5'b00000, state_q[3*g +: 3]};
    end
  endgenerate

  assign emit_status[0] = any_emitting;
  assign emit_status[2:1] = emitting[2] ? 2'd2 : (emitting[1] ? 2'd1 : 2'd0);

endmodule
