// ============================================================================
// bank_lane.v - one lane of region and LLR lookup
// ============================================================================

module bank_lane #(
  parameter LANES = 16
) (
  input  wire                      plane_clk,
  input  wire                      region_clk,
  input  wire                      output_clk,
  input  wire [5*(64/LANES)-1:0]   plane_cells,
  input  wire [$clog2(64/LANES)-1:0] segment,
  input  wire [159:0]              region_map,
  input  wire [127:0]              llr_table,
  output reg  [4:0]                region,
  output reg  [3:0]                llr
);

  localparam SEGMENTS     = 64 / LANES;

  // Bit p*SEGMENTS+s is the read bit of plane p in segment s
  reg  [5*SEGMENTS-1:0] plane_word;
  wire [4:0]            read_index;
  wire [4:0]            region_next;
  wire [3:0]            llr_next;

  genvar plane;

  // --------------------------------------------------------------------------
  // Plane word slice
  // --------------------------------------------------------------------------

  always @(posedge plane_clk) begin
    plane_word <= plane_cells;
  end

  // --------------------------------------------------------------------------
  // Segment select and region lookup
  // --------------------------------------------------------------------------

  generate
    for (plane = 0; plane < 5; plane = plane + 1) begin : g_plane
      wire [SEGMENTS-1:0] plane_bits;

      assign plane_bits        = plane_word[plane*SEGMENTS +: SEGMENTS];
      assign read_index[plane] = plane_bits[segment];
    end
  endgenerate

  assign region_next = region_map[5*read_index +: 5];

  always @(posedge region_clk) begin
    region <= region_next;
  end

  // --------------------------------------------------------------------------
  // LLR lookup
  // --------------------------------------------------------------------------

  assign llr_next = llr_table[4*region +: 4];

  always @(posedge output_clk) begin
    llr <= llr_next;
  end

endmodule
