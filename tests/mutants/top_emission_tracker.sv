// ============================================================================
// top_emission_tracker.sv - emission state of one bank from its ports
// ============================================================================

// A start opens an emission, which closes when the LLR stage has advanced
// 288 words (72 plane words of four segments). A start while one is open is
// a fault, kept until the bank's reset.
module emission_tracker #(
  parameter [8:0] LAST_WORD = 9'd287
) (
  input  wire       clk,
  input  wire       reset,
  input  wire       start,
  input  wire       hold,
  input  wire       llr_valid,
  output wire       idle,
  output reg  [8:0] words,
  output reg        fault
);

  reg busy = 1'b0;

  initial words = 9'd0;
  initial fault = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      busy  <= 1'b0;
      words <= 9'd0;
      fault <= 1'b0;
    end else if (start) begin
      fault <= fault | busy;
      busy  <= 1'b1;
      words <= 9'd0;
    end else if (busy && llr_valid && !hold) begin
      busy  <= (words != LAST_WORD);
      words <= words + 9'd1;
    end
  end

  assign idle = !busy;

endmodule
