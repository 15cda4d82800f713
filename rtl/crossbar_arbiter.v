// ============================================================================
// crossbar_arbiter.v - round-robin channel choice for one bank
// ============================================================================

module crossbar_arbiter (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire [7:0]   head_request,
  input  wire [7:0]   second_request,
  input  wire [7:0]   taken,
  input  wire [607:0] beats,
  input  wire         bank_ready,
  output reg  [7:0]   grant,

  output reg          out_valid,
  output reg  [75:0]  out_beat
);

  // The beat multiplexer is split into slices of this many bits, each
  // selected by its own copy of the grant register
  localparam SLICE = 19;

  reg         ready_q;
  reg         granted;
  reg  [7:0]  priority_mask;
  reg  [7:0]  select [0:3];
  reg  [75:0] selected;

  wire [7:0]  eligible;
  wire [7:0]  masked;
  wire [7:0]  masked_before;
  wire [7:0]  eligible_before;
  wire        any_masked;
  wire [7:0]  choice;
  wire [7:0]  mask_next;
  wire        beat_clk;

  integer channel;
  integer slice;

  // Each bit of the result is the OR of the bits below it, in three levels
  // of two-input ORs
  function [7:0] before_mask;
    input [7:0] bits;
    reg   [7:0] span1;
    reg   [7:0] span2;
    reg   [7:0] span4;
    begin
      span1 = bits | {bits[6:0], 1'b0};
      span2 = span1 | {span1[5:0], 2'b0};
      span4 = span2 | {span2[3:0], 4'b0};
      before_mask = {span4[6:0], 1'b0};
    end
  endfunction

  // Requests
  // A channel whose head was granted last cycle pops it now, so its second
  // beat stands for it. The bank's ready is registered here, and a choice
  // passes the grant and beat registers (and the row gap register for a
  // north bank), so up to four beats chosen before the ready register fell
  // still reach the bank, within the four it has room for.
  assign eligible = ((taken & second_request) | (~taken & head_request)) & {8{ready_q}};
  assign masked = eligible & priority_mask;
  assign any_masked = |masked;

  // Round robin: the lowest requesting channel above the last grant, else
  // the lowest requesting channel. Both choices are made side by side from
  // prefix ORs, each bit of which is the OR of the requests below it, and
  // the masked one wins if it has any request. The new mask holds the
  // channels above the choice, which is that prefix itself.
  assign masked_before = before_mask(masked);
  assign eligible_before = before_mask(eligible);

  assign choice = any_masked ? (masked & ~masked_before) : (eligible & ~eligible_before);
  assign mask_next = any_masked ? masked_before : eligible_before;

  always @(posedge clk) begin
    if (!reset_n) begin
      ready_q       <= 1'b0;
      priority_mask <= 8'hff;
      grant         <= 8'd0;
      granted       <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      ready_q   <= bank_ready;
      grant     <= choice;
      granted   <= |eligible;
      out_valid <= granted;
      if (|eligible) begin
        priority_mask <= mask_next;
      end
    end
  end

  // Copies of the grant for the slices of the beat multiplexer, so that no
  // grant bit drives all 76 bits of its channel
  always @(posedge clk) begin
    for (slice = 0; slice < 4; slice = slice + 1) begin
      if (!reset_n) begin
        select[slice] <= 8'd0;
      end else begin
        select[slice] <= choice;
      end
    end
  end

  // Beat selection
  always @(*) begin
    selected = 76'd0;
    for (channel = 0; channel < 8; channel = channel + 1) begin
      for (slice = 0; slice < 4; slice = slice + 1) begin
        selected[SLICE*slice +: SLICE] = selected[SLICE*slice +: SLICE]
                                       | ({SLICE{select[slice][channel]}} & beats[76*channel + SLICE*slice +: SLICE]);
      end
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    out_beat <= selected;
  end

endmodule
