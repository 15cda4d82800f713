// ============================================================================
// top_clear_miter.sv - bank write buffer against mutant 103 across clears
// ============================================================================

module top_clear_miter (
  input wire        reset,
  input wire        beat_valid,
  input wire [63:0] beat_data,
  input wire [1:0]  beat_slot,
  input wire [2:0]  beat_plane,
  input wire [6:0]  beat_word,
  input wire        clear,
  input wire [1:0]  clear_slot,
  input wire        read_issue,
  input wire [7:0]  read_address,
  input wire        reset_coming
);

  // --------------------------------------------------------------------------
  // Clock and inputs
  // --------------------------------------------------------------------------

  reg clk = 1'b0;
  reg first = 1'b1;
  reg settled = 1'b0;

  always @($global_clock) begin
    clk     <= !clk;
    settled <= 1'b1;
  end

  // Inputs change on the falling edge only, as from registers of the top
  always @($global_clock) begin
    if (settled && !$fell(clk)) begin
      assume ($stable({reset, beat_valid, beat_data, beat_slot, beat_plane, beat_word, clear, clear_slot,
                       read_issue, read_address}));
    end
  end

  always @(posedge clk) begin
    first <= 1'b0;
  end

  always @(*) begin
    if (first) begin
      assume (reset);
    end
    if (reset) begin
      assume (!beat_valid && !clear);
    end
  end

  // Reads apart
  reg read_issue_q = 1'b0;

  always @(posedge clk) begin
    read_issue_q <= read_issue && !reset;
  end

  always @(*) begin
    if (!clk && read_issue_q) begin
      assume (!read_issue);
    end
  end

  // --------------------------------------------------------------------------
  // Both write buffers
  // --------------------------------------------------------------------------

  wire        golden_ready;
  wire [2:0]  golden_full;
  wire [4:0]  golden_write;
  wire        mutant_ready;
  wire [2:0]  mutant_full;
  wire [4:0]  mutant_write;

  bank_ingress u_golden (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_slot        (beat_slot),
    .beat_plane       (beat_plane),
    .beat_word        (beat_word),
    .clear            (clear),
    .clear_slot       (clear_slot),
    .read_issue       (read_issue),
    .read_address     (read_address),
    .in_ready         (golden_ready),
    .slot_full        (golden_full),
    .plane_enable     (),
    .plane_write      (golden_write),
    .plane_address    (),
    .plane_write_data ()
  );

  bank_ingress_mutant u_mutant (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_slot        (beat_slot),
    .beat_plane       (beat_plane),
    .beat_word        (beat_word),
    .clear            (clear),
    .clear_slot       (clear_slot),
    .read_issue       (read_issue),
    .read_address     (read_address),
    .in_ready         (mutant_ready),
    .slot_full        (mutant_full),
    .plane_enable     (),
    .plane_write      (mutant_write),
    .plane_address    (),
    .plane_write_data ()
  );

  // --------------------------------------------------------------------------
  // Beats after the bank's ready
  // --------------------------------------------------------------------------

  // The bank in the top is the mutant, so its own ready lets beats through,
  // four cycles later at bank 6, a south bank
  reg [3:0] ready_history = 4'd0;

  always @(posedge clk) begin
    if (reset) begin
      ready_history <= 4'd0;
    end else begin
      ready_history <= {ready_history[2:0], mutant_ready};
    end
  end

  always @(*) begin
    if (!clk && beat_valid) begin
      assume (ready_history[3]);
    end
  end

  // --------------------------------------------------------------------------
  // Clears of one slot apart
  // --------------------------------------------------------------------------

  // reset_coming marks a cycle in which an rst_n sample is on its way, and
  // the bank's reset must follow within three cycles
  reg [1:0] reset_due = 2'd0;

  always @(posedge clk) begin
    if (reset) begin
      reset_due <= 2'd0;
    end else if (reset_due != 2'd0) begin
      reset_due <= reset_due - 2'd1;
    end else if (reset_coming) begin
      reset_due <= 2'd3;
    end
  end

  always @(*) begin
    if (!clk && reset_due == 2'd1) begin
      assume (reset);
    end
  end

  always @($global_clock) begin
    if (settled && !$fell(clk)) begin
      assume ($stable(reset_coming));
    end
  end

  reg [5:0] since_clear [0:3];
  integer   slot;

  initial begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      since_clear[slot] = 6'd63;
    end
  end

  always @(posedge clk) begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (reset) begin
        since_clear[slot] <= 6'd63;
      end else if (clear && clear_slot == slot[1:0]) begin
        since_clear[slot] <= 6'd1;
      end else if (since_clear[slot] != 6'd63) begin
        since_clear[slot] <= since_clear[slot] + 6'd1;
      end
    end
  end

  // CLEAR_GAP is the fewest cycles from a clear to the next of its slot,
  // except for a clear with a reset on its way. A reset empties the
  // buffer, so the count starts again after it.
  always @(*) begin
    if (!clk && !reset && !reset_coming && clear) begin
      assume (since_clear[clear_slot] >= `CLEAR_GAP);
    end
  end

  // --------------------------------------------------------------------------
  // Entries that the mutant kept through a clear
  // --------------------------------------------------------------------------

  // Mutant registers, joined by the proof script
  wire [2:0]  mutant_write_pointer;
  wire [2:0]  mutant_read_pointer;
  wire [3:0]  mutant_fill;
  wire [7:0]  mutant_valid;
  wire [15:0] mutant_entry_slot;

  reg  [7:0]  kept = 8'd0;
  wire [7:0]  held;
  wire [7:0]  cleared_now;
  genvar      index;

  generate
    for (index = 0; index < 8; index = index + 1) begin : g_kept
      wire [2:0] distance = index - mutant_read_pointer;

      assign held[index]        = {1'b0, distance} < mutant_fill;
      assign cleared_now[index] = clear && mutant_entry_slot[2*index +: 2] == clear_slot;

      always @(posedge clk) begin
        if (reset) begin
          kept[index] <= 1'b0;
        end else if (beat_valid && mutant_write_pointer == index) begin
          kept[index] <= 1'b0;
        end else if (cleared_now[index] && held[index] && mutant_valid[index]) begin
          kept[index] <= 1'b1;
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Claims
  // --------------------------------------------------------------------------

  // Registers start from any state, so the claims hold from the first reset
  reg armed = 1'b0;

  always @(posedge clk) begin
    armed <= armed | reset;
  end

`ifdef KEPT_GONE
  always @(*) begin
    if (!clk && !reset && !reset_coming) begin
      assert (!(|(kept & held & cleared_now)));
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Bounds for the proof by induction
  // --------------------------------------------------------------------------

  // A beat comes only four cycles after the ready, and the ready falls at
  // three entries, so the buffer holds at most five. Reads never come in two
  // cycles in a row, so a held entry moves one place forward in every two
  // cycles. An entry kept at a clear from place four or nearer has therefore
  // left within ten cycles: twice its place plus its cycles since the clear
  // stays at most eight, or nine in a cycle after a read.
`ifdef BOUNDS
  reg [4:0] kept_age [0:7];
  integer   aged;

  initial begin
    for (aged = 0; aged < 8; aged = aged + 1) begin
      kept_age[aged] = 5'd0;
    end
  end

  always @(posedge clk) begin
    for (aged = 0; aged < 8; aged = aged + 1) begin
      if (reset || (beat_valid && mutant_write_pointer == aged[2:0])) begin
        kept_age[aged] <= 5'd0;
      end else if (cleared_now[aged] && held[aged] && mutant_valid[aged]) begin
        kept_age[aged] <= 5'd1;
      end else if (kept[aged] && kept_age[aged] != 5'd31) begin
        kept_age[aged] <= kept_age[aged] + 5'd1;
      end
    end
  end

  always @($global_clock) begin
    assert (first || armed);
    assert (!armed || mutant_fill <= `FILL_MOST);
    assert (!armed || mutant_fill[2:0] == mutant_write_pointer - mutant_read_pointer);
  end

  generate
    for (index = 0; index < 8; index = index + 1) begin : g_bound
      wire [2:0] place = index - mutant_read_pointer;

      always @(*) begin
        if (!clk && armed && kept[index] && held[index]) begin
          assert ({3'd0, place, 1'b0} + {1'b0, kept_age[index]} <= 6'd8 + {5'd0, read_issue_q});
          assert ({1'b0, kept_age[index]} == since_clear[mutant_entry_slot[2*index +: 2]]);
        end
      end
    end
  endgenerate
`endif

`ifdef READY_SAME
  always @($global_clock) begin
    assert (!armed || golden_ready == mutant_ready);
  end
`endif

`ifdef WITNESS
  always @($global_clock) begin
    assert (!armed || !(|(kept & held)));
  end
`endif

endmodule
