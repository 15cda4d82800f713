// ============================================================================
// crossbar_gap.v - beat register between the bank rows
// ============================================================================

module crossbar_gap (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        in_valid,
  input  wire [75:0] in_beat,

  output reg         out_valid,
  output reg  [75:0] out_beat
);

  wire beat_clk;

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    out_beat <= in_beat;
  end

endmodule
