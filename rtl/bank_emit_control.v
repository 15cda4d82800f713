// ============================================================================
// bank_emit_control.v - emission sequencer and stage valids
// ============================================================================

module bank_emit_control #(
  parameter LANES = 16
) (
  input  wire                    clk,
  input  wire                    reset,
  input  wire                    scan_en,
  input  wire                    start,
  input  wire [1:0]              start_slot,
  input  wire                    hold,
  output wire                    read_issue,
  output wire [7:0]              read_address,
  output wire                    plane_load,
  output wire [$clog2(64/LANES)-1:0] plane_segment,
  output wire                    region_load,
  output wire                    output_load,
  output wire                    count_valid,
  output wire                    count_last,
  output wire                    table_second_read,
  output wire                    table_low_load,
  output wire                    table_high_load,
  output reg                     llr_valid,
  output wire                    clock_enable
);

  localparam SEGMENT_BITS = $clog2(64 / LANES);
  localparam [SEGMENT_BITS-1:0] LAST_SEGMENT = {SEGMENT_BITS{1'b1}};
  localparam [6:0] LAST_WORD = 7'd71;

  wire advance;
  wire front_advance;
  wire reread;
  wire active;
  wire control_clk;

  // Issue stage, next token
  reg                    next_valid;
  reg [6:0]              next_word;
  reg [SEGMENT_BITS-1:0] next_segment;
  reg [7:0]              next_address;

  // Read stage, data at the macro outputs
  reg                    read_valid;
  reg [SEGMENT_BITS-1:0] read_segment;
  reg [7:0]              read_word_address;
  reg                    read_last;
  reg                    read_lost;
  reg                    reread_q;
  reg                    read_taken;

  // Plane word stage
  reg                    plane_valid;
  reg [SEGMENT_BITS-1:0] plane_segment_q;
  reg                    plane_last;

  // Region stage
  reg                    region_valid;
  reg                    region_last;

  // Start delays for the table reads
  reg                    start_delay1;
  reg                    start_delay2;

  wire                    issue_valid;
  wire [6:0]              issue_word;
  wire [SEGMENT_BITS-1:0] issue_segment;
  wire [7:0]              issue_address;
  wire                    issue_last;
  wire                    issue_word_end;
  wire [7:0]              slot_base;

  assign advance       = ~hold;
  assign reread        = advance & read_lost;
  assign front_advance = advance & ~read_lost;

  // --------------------------------------------------------------------------
  // Issue stage
  // --------------------------------------------------------------------------

  assign slot_base = (start_slot == 2'd2) ? 8'd144 : ((start_slot == 2'd1) ? 8'd72 : 8'd0);

  assign issue_valid    = start | next_valid;
  assign issue_word     = start ? 7'd0 : next_word;
  assign issue_segment  = start ? {SEGMENT_BITS{1'b0}} : next_segment;
  assign issue_address  = start ? slot_base : next_address;
  assign issue_word_end = (issue_segment == LAST_SEGMENT);
  assign issue_last     = issue_word_end & (issue_word == LAST_WORD);

  // --------------------------------------------------------------------------
  // Plane macro reads
  // --------------------------------------------------------------------------

  // A read whose data land in a frozen cycle is lost, because the plane word
  // register still serves the previous word. It is issued again in the first
  // cycle after the hold, and the stages behind it take one empty cycle, so
  // the data of the repeated read are loaded even if their cycle is frozen.
  // No read is made while frozen, so ingress writes go on during a long hold.
  assign read_issue   = (front_advance & issue_valid & (issue_segment == {SEGMENT_BITS{1'b0}}))
                      | reread;
  assign read_address = read_lost ? read_word_address : issue_address;

  // --------------------------------------------------------------------------
  // Stage enables
  // --------------------------------------------------------------------------

  assign plane_load    = (front_advance & read_valid & (read_segment == {SEGMENT_BITS{1'b0}}) & ~read_taken)
                       | reread_q;
  assign plane_segment = plane_segment_q;
  assign region_load   = advance & plane_valid;
  assign output_load   = advance & region_valid;
  assign count_valid   = advance & region_valid;
  assign count_last    = region_last;

  assign table_second_read = start_delay1;
  assign table_low_load    = start_delay1;
  assign table_high_load   = start_delay2;

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  assign active = start | next_valid | read_valid | plane_valid | region_valid | llr_valid
                | start_delay1 | start_delay2 | reset;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  assign clock_enable = active;

  always @(posedge control_clk) begin
    if (reset) begin
      next_valid   <= 1'b0;
      read_valid   <= 1'b0;
      read_lost    <= 1'b0;
      reread_q     <= 1'b0;
      read_taken   <= 1'b0;
      plane_valid  <= 1'b0;
      region_valid <= 1'b0;
      llr_valid    <= 1'b0;
      start_delay1 <= 1'b0;
      start_delay2 <= 1'b0;
    end else begin
      start_delay1 <= start;
      start_delay2 <= start_delay1;
      reread_q <= reread;
      if (hold & read_valid & (read_segment == {SEGMENT_BITS{1'b0}}) & ~reread_q & ~read_taken) begin
        read_lost <= 1'b1;
      end else if (advance) begin
        read_lost <= 1'b0;
      end
      if (hold & reread_q) begin
        read_taken <= 1'b1;
      end else if (advance) begin
        read_taken <= 1'b0;
      end
      if (advance) begin
        region_valid <= plane_valid;
        llr_valid    <= region_valid;
      end
      if (front_advance) begin
        next_valid   <= issue_valid & ~issue_last;
        read_valid   <= issue_valid;
        plane_valid  <= read_valid;
      end else begin
        next_valid   <= issue_valid;
        if (advance) begin
          plane_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge control_clk) begin
    if (front_advance) begin
      next_segment      <= issue_segment + 1'b1;
      next_word         <= issue_word_end ? issue_word + 7'd1 : issue_word;
      next_address      <= issue_word_end ? issue_address + 8'd1 : issue_address;
      read_segment      <= issue_segment;
      read_word_address <= issue_address;
      read_last         <= issue_last;
      plane_segment_q   <= read_segment;
      plane_last        <= read_last;
    end else begin
      next_segment      <= issue_segment;
      next_word         <= issue_word;
      next_address      <= issue_address;
    end
    if (advance) begin
      region_last       <= plane_last;
    end
  end

endmodule
