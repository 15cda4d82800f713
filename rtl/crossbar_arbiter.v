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

  reg         ready_q;
  reg  [7:0]  priority_mask;
  reg  [75:0] selected;

  wire [7:0]  eligible;
  wire [7:0]  masked;
  wire [7:0]  candidates;
  wire [7:0]  choice;
  wire        any_grant;
  wire        beat_clk;

  integer channel;

  // Requests
  // A channel whose head was granted last cycle pops it now, so its second
  // beat stands for it. The bank's ready is registered here, and a choice
  // passes the grant and beat registers (and the row gap register for a
  // north bank), so up to four beats chosen before the ready register fell
  // still reach the bank, within the four it has room for.
  assign eligible = ((taken & second_request) | (~taken & head_request)) & {8{ready_q}};
  assign masked = eligible & priority_mask;
  assign candidates = (|masked) ? masked : eligible;
  assign choice = candidates & (~candidates + 8'd1);
  assign any_grant = |grant;

  always @(posedge clk) begin
    if (!reset_n) begin
      ready_q       <= 1'b0;
      priority_mask <= 8'hff;
      grant         <= 8'd0;
      out_valid     <= 1'b0;
    end else begin
      ready_q   <= bank_ready;
      grant     <= choice;
      out_valid <= any_grant;
      if (|choice) begin
        priority_mask <= ~(choice | (choice - 8'd1));
      end
    end
  end

  // Beat selection
  always @(*) begin
    selected = 76'd0;
    for (channel = 0; channel < 8; channel = channel + 1) begin
      selected = selected | ({76{grant[channel]}} & beats[76*channel +: 76]);
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (any_grant),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    out_beat <= selected;
  end

endmodule
