// ============================================================================
// crossbar_arbiter.v - round-robin channel choice for one bank
// ============================================================================

module crossbar_arbiter (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire [7:0]   request,
  input  wire [607:0] beats,
  input  wire         bank_ready,
  output wire [7:0]   grant,

  output reg          out_valid,
  output reg  [75:0]  out_beat
);

  reg         ready_q;
  reg  [7:0]  priority_mask;
  reg  [75:0] selected;

  wire [7:0]  eligible;
  wire [7:0]  masked;
  wire [7:0]  candidates;
  wire        any_grant;
  wire        beat_clk;

  integer channel;

  // Requests
  // The bank's ready is registered here, so up to three beats chosen before
  // the register fell still reach the bank, within the four it has room for.
  assign eligible = request & {8{ready_q}};
  assign masked = eligible & priority_mask;
  assign candidates = (|masked) ? masked : eligible;
  assign grant = candidates & (~candidates + 8'd1);
  assign any_grant = |grant;

  always @(posedge clk) begin
    if (!reset_n) begin
      ready_q       <= 1'b0;
      priority_mask <= 8'hff;
      out_valid     <= 1'b0;
    end else begin
      ready_q   <= bank_ready;
      out_valid <= any_grant;
      if (any_grant) begin
        priority_mask <= ~(grant | (grant - 8'd1));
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
