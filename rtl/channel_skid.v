// ============================================================================
// channel_skid.v - channel input buffer, beat checks and head
// ============================================================================

module channel_skid (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        in_valid,
  input  wire [63:0] in_data,
  input  wire [15:0] in_tag,
  output wire        in_ready,

  input  wire [2:0]  slot_open,
  input  wire        taken,
  output reg  [7:0]  head_request,
  output reg  [7:0]  second_request,
  output wire [75:0] head_beat,
  output reg         accept_drop,
  output reg         head_drop
);

  // Head layout: bank, slot, plane, local word, data
  localparam WIDTH = 79;

  reg              ready_q;
  reg  [1:0]       write_pointer;
  reg  [2:0]       read_select;
  reg  [2:0]       header_select;
  reg  [1:0]       count;
  reg              pending;
  reg  [2:0]       live;
  reg              head_valid;
  reg  [WIDTH-1:0] head_entry;

  // Tag bit 10 is reserved and not read
  /* verilator lint_off UNUSEDSIGNAL */
  reg  [79:0]      oldest;
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [7:0]       oldest_request;
  reg  [7:0]       next_request;

  wire [239:0]     buffer;
  wire [3:0]       open_slots;
  wire [2:0]       alive;
  wire [2:0]       entry_open;
  wire [23:0]      entry_request;
  wire [2:0]       next_select;
  wire             push;
  wire             keep;
  wire             push_kept;
  wire [1:0]       write_next;
  wire [1:0]       held;
  wire [1:0]       held_after;
  wire             head_dead;
  wire             advance;
  wire             head_load;
  wire [7:0]       head_keep_request;
  wire [WIDTH-1:0] decoded;
  wire             head_clk;

  genvar i;
  integer e;

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  // Reset clears every state register at the same edge, so only the port
  // is gated by it
  assign in_ready = ready_q & reset_n;
  assign push = in_valid & ready_q;
  assign open_slots = {1'b0, slot_open};

  // slot_open shows the slot state of the next cycle, and slot 3 is never
  // open
  assign keep = open_slots[in_tag[15:14]] & (in_tag[13:11] <= 3'd4) & (in_tag[9:0] <= 10'd575);
  assign push_kept = push & keep;

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  // Every accepted beat is written, so the check stays out of the entry
  // clock gates. The check is registered as pending, and a beat that was
  // not kept is overwritten by the next one.
  assign write_next = ~pending ? write_pointer : (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;

  generate
    for (i = 0; i < 3; i = i + 1) begin : g_entry
      wire        entry_clk;
      reg  [79:0] entry;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push & (write_next == i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {in_tag, in_data};
      end

      assign buffer[80*i +: 80] = entry;

      // A waiting beat dies in the first cycle its slot is not open, and
      // stays dead if the slot is opened again before the beat is at the
      // head
      assign alive[i] = live[i] | (pending & (write_pointer == i));
      assign entry_open[i] = open_slots[entry[79:78]];

      // Bank one-hot from the beat index, empty for a dead beat
      assign entry_request[8*i +: 8] = (alive[i] & entry_open[i]) ? (8'd1 << entry[66:64]) : 8'd0;
    end
  endgenerate

  // Kept beats held, including the one accepted in the last cycle
  assign held = count + {1'b0, pending};

  // Read pointers are one-hot. The requests have their own copy, so they do
  // not carry the load of the data multiplexer.
  assign next_select = {header_select[1:0], header_select[2]};

  always @(*) begin
    oldest = 80'd0;
    oldest_request = 8'd0;
    next_request = 8'd0;
    for (e = 0; e < 3; e = e + 1) begin
      oldest = oldest | ({80{read_select[e]}} & buffer[80*e +: 80]);
      oldest_request = oldest_request | ({8{header_select[e] & (held != 2'd0)}} & entry_request[8*e +: 8]);
      next_request = next_request | ({8{next_select[e] & held[1]}} & entry_request[8*e +: 8]);
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  // A granted head leaves in the cycle after the grant, while the arbiters
  // already look at the second request. A head without a request is a beat
  // whose slot closed while it waited.
  assign head_dead = head_valid & ~taken & ~(|head_request);
  assign advance = taken | ~head_valid | ~(|head_request);
  assign head_load = advance & (held != 2'd0);
  assign held_after = held - {1'b0, head_load};

  // Bank, slot, plane and local word from the tag
  assign decoded = {oldest[66:64], oldest[79:78], oldest[77:75], oldest[73:67], oldest[63:0]};

  assign head_keep_request = open_slots[head_entry[75:74]] ? (8'd1 << head_entry[78:76]) : 8'd0;

  // Requests of the head and of the oldest waiting beat after this edge. A
  // beat written in this cycle gets its request one cycle later. The grant
  // arrives late, so it only selects between requests made ready before it.
  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer  <= 2'd0;
      read_select    <= 3'b001;
      header_select  <= 3'b001;
      count          <= 2'd0;
      pending        <= 1'b0;
      head_valid     <= 1'b0;
      head_request   <= 8'd0;
      second_request <= 8'd0;
      ready_q        <= 1'b0;
      accept_drop    <= 1'b0;
      head_drop      <= 1'b0;
    end else begin
      write_pointer <= write_next;
      if (head_load) begin
        read_select   <= {read_select[1:0], read_select[2]};
        header_select <= next_select;
      end
      count          <= held_after;
      pending        <= push_kept;
      head_valid     <= ~advance | (held != 2'd0);
      head_request   <= advance ? oldest_request : head_keep_request;
      second_request <= advance ? next_request : oldest_request;
      accept_drop    <= push & ~keep;
      head_drop      <= head_dead;

      // The check arrives late, so it only selects the last term
      ready_q <= ~((held_after == 2'd3) | (push_kept & (held_after == 2'd2)));
    end
  end

  // Only entries counted in held are read, so live needs no reset
  always @(posedge clk) begin
    live <= alive & entry_open;
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    head_entry <= decoded;
  end

  assign head_beat = head_entry[75:0];

endmodule
