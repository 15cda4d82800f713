// ============================================================================
// bank_ingress.v - write buffer, word counts and plane memory port
// ============================================================================

module bank_ingress (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        beat_valid,
  input  wire [63:0] beat_data,
  input  wire [1:0]  beat_slot,
  input  wire [2:0]  beat_plane,
  input  wire [6:0]  beat_word,
  input  wire        clear,
  input  wire [1:0]  clear_slot,
  input  wire        read_issue,
  input  wire [7:0]  read_address,
  output reg         in_ready,
  output reg  [2:0]  slot_full,
  output wire [4:0]  plane_enable,
  output wire [4:0]  plane_write,
  output wire [7:0]  plane_address,
  output wire [63:0] plane_write_data,
  output wire        clock_enable
);

  localparam DEPTH     = 8;
  localparam SLOTS     = 3;
  localparam [8:0] LAST_COUNT = 9'd359;

  // in_ready is computed as if a beat entered the port register in every
  // cycle, so it falls while the room could be 4 beats or fewer
  localparam [3:0] READY_LIMIT = DEPTH - 5;

  wire       control_clk;
  wire       control_active;
  wire [7:0] beat_address;
  wire [7:0] slot_base;
  wire       beat_kept;

  reg  [2:0] write_pointer;
  reg  [2:0] read_pointer;
  reg  [3:0] fill;
  reg  [DEPTH-1:0] entry_valid;
  reg  [8:0] word_count [0:SLOTS-1];

  wire [DEPTH*64-1:0] entry_data;
  wire [DEPTH*8-1:0]  entry_address;
  wire [DEPTH*3-1:0]  entry_plane;
  wire [DEPTH*2-1:0]  entry_slot;

  wire        head_present;
  wire        head_valid;
  wire [7:0]  head_address;
  wire [2:0]  head_plane;
  wire [1:0]  head_slot;
  wire        head_write;
  wire        head_pop;
  wire [3:0]  fill_next;

  integer entry;
  integer slot;
  genvar  index;
  genvar  plane;

  // --------------------------------------------------------------------------
  // Buffer entries
  // --------------------------------------------------------------------------

  assign slot_base    = (beat_slot == 2'd2) ? 8'd144 : ((beat_slot == 2'd1) ? 8'd72 : 8'd0);
  assign beat_address = slot_base + {1'b0, beat_word};

  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      wire        entry_clk;
      reg  [63:0] data;
      reg  [7:0]  address;
      reg  [2:0]  plane_q;
      reg  [1:0]  slot_q;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (beat_valid & (write_pointer == index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data    <= beat_data;
        address <= beat_address;
        plane_q <= beat_plane;
        slot_q  <= beat_slot;
      end

      assign entry_data[64*index +: 64]  = data;
      assign entry_address[8*index +: 8] = address;
      assign entry_plane[3*index +: 3]   = plane_q;
      assign entry_slot[2*index +: 2]    = slot_q;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Buffer head
  // --------------------------------------------------------------------------

  assign head_present = (fill != 4'd0);
  assign head_valid   = entry_valid[read_pointer];
  assign head_address = entry_address[8*read_pointer +: 8];
  assign head_plane   = entry_plane[3*read_pointer +: 3];
  assign head_slot    = entry_slot[2*read_pointer +: 2];

  // Entries dropped by a clear leave without a write
  assign head_write = head_present & head_valid & ~read_issue;
  assign head_pop   = head_present & (~head_valid | ~read_issue);
  assign fill_next  = fill + {3'd0, beat_valid} - {3'd0, head_pop};

  assign beat_kept = ~(clear & (beat_slot == clear_slot));

  // --------------------------------------------------------------------------
  // Plane memory port
  // --------------------------------------------------------------------------

  generate
    for (plane = 0; plane < 5; plane = plane + 1) begin : g_plane
      assign plane_write[plane]  = head_write & (head_plane == plane);
      assign plane_enable[plane] = read_issue | plane_write[plane];
    end
  endgenerate

  assign plane_address    = read_issue ? read_address : head_address;
  assign plane_write_data = entry_data[64*read_pointer +: 64];

  // --------------------------------------------------------------------------
  // Pointers, counts and flags
  // --------------------------------------------------------------------------

  assign control_active = beat_valid | head_present | clear | ~in_ready | reset;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // An entry gate opens only with beat_valid, which is part of
  // control_active. The control gate's enable therefore covers all nine
  // gates of the buffer.
  assign clock_enable = control_active;

  always @(posedge control_clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      fill          <= 4'd0;
      in_ready      <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill     <= fill_next;
      in_ready <= (fill_next < READY_LIMIT);
    end
  end

  // A clear drops the entries of its slot, including a beat entering now
  always @(posedge control_clk) begin
    if (reset) begin
      entry_valid <= {DEPTH{1'b0}};
    end else begin
      for (entry = 0; entry < DEPTH; entry = entry + 1) begin
        if (beat_valid & (write_pointer == entry[2:0])) begin
          entry_valid[entry] <= beat_kept;
        end else if (clear & (entry_slot[2*entry +: 2] == clear_slot)) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // A clear takes priority over a write of the same slot in the same cycle
  always @(posedge control_clk) begin
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      if (reset | (clear & (clear_slot == slot[1:0]))) begin
        word_count[slot] <= 9'd0;
        slot_full[slot]  <= 1'b0;
      end else if (head_write & (head_slot == slot[1:0])) begin
        word_count[slot] <= word_count[slot] + 9'd1;
        if (word_count[slot] == LAST_COUNT) begin
          slot_full[slot] <= 1'b1;
        end
      end
    end
  end

endmodule
