// ============================================================================
// hist_reduce.v - histogram sum of the eight bank readouts
// ============================================================================

module hist_reduce (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         emission_end,
  input  wire [7:0]   hist_valid,
  input  wire [103:0] hist_count,

  output reg          sum_valid,
  output reg  [15:0]  sum,
  output reg  [4:0]   sum_index,

  input  wire [15:0]  bus_addr,
  output wire [31:0]  rdata
);

  reg          capture_valid;
  reg  [103:0] capture;
  reg          pair_valid;
  reg  [55:0]  pairs;
  reg          partial_valid;
  reg  [14:0]  partial_low;
  reg  [14:0]  partial_high;
  reg  [511:0] working;
  reg  [511:0] readable;
  reg          loaded;

  wire         capture_clk;
  wire         pair_clk;
  wire         partial_clk;
  wire         sum_clk;
  wire         working_clk;
  wire         readable_clk;
  wire [15:0]  bin_read;

  // ==========================================================================
  // Adder tree
  // ==========================================================================

  always @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      pair_valid    <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid     <= 1'b0;
      sum_index     <= 5'd0;
      loaded        <= 1'b0;
    end else begin
      capture_valid <= &hist_valid;
      pair_valid    <= capture_valid;
      partial_valid <= pair_valid;
      sum_valid     <= partial_valid;
      if (sum_valid) begin
        sum_index <= sum_index + 5'd1;
      end
      if (emission_end) begin
        loaded <= 1'b1;
      end
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (&hist_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    capture <= hist_count;
  end

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always @(posedge pair_clk) begin
    pairs[13:0]  <= {1'b0, capture[12:0]} + {1'b0, capture[25:13]};
    pairs[27:14] <= {1'b0, capture[38:26]} + {1'b0, capture[51:39]};
    pairs[41:28] <= {1'b0, capture[64:52]} + {1'b0, capture[77:65]};
    pairs[55:42] <= {1'b0, capture[90:78]} + {1'b0, capture[103:91]};
  end

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always @(posedge partial_clk) begin
    partial_low  <= {1'b0, pairs[13:0]} + {1'b0, pairs[27:14]};
    partial_high <= {1'b0, pairs[41:28]} + {1'b0, pairs[55:42]};
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always @(posedge sum_clk) begin
    sum <= {1'b0, partial_low} + {1'b0, partial_high};
  end

  // ==========================================================================
  // Bins
  // ==========================================================================

  // Bin 0 arrives first and is shifted down to the bottom after 32 sums. The
  // readable copy is taken at the edge at which the sequencer ends the
  // emission, so the bins change together with the slot state.
  clock_gate u_working_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always @(posedge working_clk) begin
    working <= {sum, working[511:16]};
  end

  clock_gate u_readable_gate (
    .clk         (clk),
    .enable      (emission_end),
    .test_enable (scan_en),
    .gated_clk   (readable_clk)
  );

  always @(posedge readable_clk) begin
    readable <= working;
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  assign bin_read = readable[16*bus_addr[4:0] +: 16];

  reg  [15:0] read_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      read_q <= 16'd0;
    end else if (bus_addr[15:5] == 11'h110 && loaded) begin
      read_q <= bin_read;
    end else begin
      read_q <= 16'd0;
    end
  end

  assign rdata = {16'd0, read_q};

endmodule
