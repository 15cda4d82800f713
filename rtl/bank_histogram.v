// ============================================================================
// bank_histogram.v - region code histogram and readout
// ============================================================================

module bank_histogram #(
  parameter LANES = 16
) (
  input  wire               clk,
  input  wire               reset,
  input  wire               scan_en,
  input  wire               count_valid,
  input  wire               count_last,
  input  wire [5*LANES-1:0] regions,
  output reg                hist_valid,
  output reg  [12:0]        hist_count,
  output wire               clock_enable
);

  localparam BINS           = 32;
  localparam INCREMENT_BITS = $clog2(LANES + 1);

  wire control_clk;
  wire increment_clk;
  wire bin_clk;
  wire output_clk;
  wire control_active;
  wire bin_enable;

  reg                              increment_valid;
  reg                              increment_last;
  reg                              readout;
  reg  [4:0]                       readout_index;
  reg  [BINS*INCREMENT_BITS-1:0]   increment;
  reg  [BINS*13-1:0]               counts;
  reg  [BINS*INCREMENT_BITS-1:0]   increment_next;
  wire [BINS*13-1:0]               counts_next;
  wire [BINS*13-1:0]               counts_sum;

  integer bin;
  integer lane;
  genvar  index;

  // --------------------------------------------------------------------------
  // Decode and per-bin popcount
  // --------------------------------------------------------------------------

  always @(*) begin
    increment_next = {BINS*INCREMENT_BITS{1'b0}};
    for (bin = 0; bin < BINS; bin = bin + 1) begin
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        if (regions[5*lane +: 5] == bin[4:0]) begin
          increment_next[INCREMENT_BITS*bin +: INCREMENT_BITS] = increment_next[INCREMENT_BITS*bin +: INCREMENT_BITS] + {{(INCREMENT_BITS-1){1'b0}}, 1'b1};
        end
      end
    end
  end

  clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (count_valid),
    .test_enable (scan_en),
    .gated_clk   (increment_clk)
  );

  always @(posedge increment_clk) begin
    increment <= increment_next;
  end

  // --------------------------------------------------------------------------
  // Accumulate and shift out
  // --------------------------------------------------------------------------

  // The readout shifts the counts toward bin 0 and fills with zeros, so the
  // counts are clear for the next emission when the last bin has gone out.
  generate
    for (index = 0; index < BINS; index = index + 1) begin : g_bin
      assign counts_sum[13*index +: 13] = counts[13*index +: 13] + {{(13-INCREMENT_BITS){1'b0}}, increment[INCREMENT_BITS*index +: INCREMENT_BITS]};

      if (index == BINS - 1) begin : g_top
        assign counts_next[13*index +: 13] = (reset | readout) ? 13'd0 : counts_sum[13*index +: 13];
      end else begin : g_lower
        assign counts_next[13*index +: 13] = reset ? 13'd0 : (readout ? counts[13*(index+1) +: 13] : counts_sum[13*index +: 13]);
      end
    end
  endgenerate

  assign bin_enable = increment_valid | readout | reset;

  clock_gate u_bin_gate (
    .clk         (clk),
    .enable      (bin_enable),
    .test_enable (scan_en),
    .gated_clk   (bin_clk)
  );

  always @(posedge bin_clk) begin
    counts <= counts_next;
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  assign control_active = count_valid | increment_valid | readout | hist_valid | reset;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always @(posedge control_clk) begin
    if (reset) begin
      increment_valid <= 1'b0;
      increment_last  <= 1'b0;
      readout         <= 1'b0;
      readout_index   <= 5'd0;
      hist_valid      <= 1'b0;
    end else begin
      increment_valid <= count_valid;
      increment_last  <= count_valid & count_last;
      hist_valid      <= readout;
      if (increment_valid & increment_last) begin
        readout <= 1'b1;
      end else if (readout_index == 5'd31) begin
        readout <= 1'b0;
      end
      if (readout) begin
        readout_index <= readout_index + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (readout),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    hist_count <= counts[12:0];
  end

  // --------------------------------------------------------------------------
  // Root gate enable
  // --------------------------------------------------------------------------

  assign clock_enable = count_valid | bin_enable | control_active | readout;

endmodule
