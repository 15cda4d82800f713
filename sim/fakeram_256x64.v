// ============================================================================
// fakeram_256x64.v - simulation model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];

  // Read data are only valid in the cycle after an enabled access
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

  // --------------------------------------------------------------------------
  // Plane memory use
  // --------------------------------------------------------------------------

  // This macro holds a read plane, which the bank enables only to write a
  // beat or to read a word for the emission. A word is read once, and read
  // again only in the first cycle after a hold, so two reads never come in
  // consecutive cycles (CHARR-LLR Design Specification, section 3.3,
  // Emission pipeline and latency, and section 3.4, Output flow control).
  // A chip enable held high outside those accesses therefore shows as reads
  // in consecutive cycles. The clock arrives gated, so consecutive cycles
  // are told by a low phase shorter than twice the high phase before it. The
  // check waits for 16 enabled edges, by which the bank's reset has acted
  // from any start. Formal tools read this model as a black box and take
  // no real-valued time, so the check stands outside synthesis.
`ifndef SYNTHESIS
  realtime rise_time;
  realtime fall_time;
  reg      read_last;
  reg      reported;
  integer  edges;

  initial begin
    rise_time = 0.0;
    fall_time = 0.0;
    read_last = 1'b0;
    reported  = 1'b0;
    edges     = 0;
  end

  always @(negedge clk) begin
    fall_time = $realtime;
  end

  always @(posedge clk) begin
    if (edges >= 16 && read_last && ce_in === 1'b1 && we_in === 1'b0
        && $realtime - fall_time < 2.0 * (fall_time - rise_time) && !reported) begin
      $error("plane memory read in two consecutive cycles, at %0t", $realtime);
      reported = 1'b1;
    end
    read_last = ce_in === 1'b1 && we_in === 1'b0;
    rise_time = $realtime;
    if (edges < 16) begin
      edges = edges + 1;
    end
  end
`endif

endmodule
