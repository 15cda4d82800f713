// ============================================================================
// llr_gather.v - LLR gather register for one bank row
// ============================================================================

module llr_gather (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         hold,
  input  wire [3:0]   bank_valid,
  input  wire [255:0] bank_data,

  output wire         word_valid,
  output reg  [255:0] word_data
);

  reg  held;
  reg  valid_q;

  wire load;
  wire data_clk;

  // The hold is registered once more here, as at the bank ports, so the
  // gather freezes in the same cycles as the bank output registers.
  always @(posedge clk) begin
    if (!reset_n) begin
      held    <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      held <= hold;
      if (!held) begin
        valid_q <= &bank_valid;
      end
    end
  end

  assign load = ~held & (&bank_valid);
  assign word_valid = valid_q & ~held;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    word_data <= bank_data;
  end

endmodule
