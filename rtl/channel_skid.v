// ============================================================================
// channel_skid.v - channel input buffer and head check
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
  output reg         drop
);

  // Head layout: bad, bank, slot, plane, local word, data
  localparam WIDTH = 80;

  reg              ready_q;
  reg  [1:0]       write_pointer;
  reg  [1:0]       read_pointer;
  reg  [1:0]       count;
  reg              head_valid;
  reg  [WIDTH-1:0] head_entry;

  reg  [79:0]      oldest;
  reg  [15:0]      next_tag;
  reg  [7:0]       head_request_next;
  reg  [7:0]       second_request_next;

  wire [239:0]     buffer;
  wire             push;
  wire             head_drop;
  wire             pop;
  wire             head_load;
  wire [1:0]       read_next;
  wire [1:0]       count_next;
  wire [WIDTH-1:0] decoded;
  wire [5:0]       next_header;
  wire             head_clk;

  genvar i;

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  // Three entries, written straight from the port. With the grant one
  // register away, a beat spends three cycles here at the full rate, and the
  // ready is registered, so three entries keep one beat per cycle.
  assign in_ready = ready_q & reset_n;
  assign push = in_valid & in_ready;

  generate
    for (i = 0; i < 3; i = i + 1) begin : g_entry
      wire        entry_clk;
      reg  [79:0] entry;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push & (write_pointer == i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {in_tag, in_data};
      end

      assign buffer[80*i +: 80] = entry;
    end
  endgenerate

  assign read_next = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;

  always @(*) begin
    case (read_pointer)
      2'd0:    oldest = buffer[79:0];
      2'd1:    oldest = buffer[159:80];
      default: oldest = buffer[239:160];
    endcase
    case (read_next)
      2'd0:    next_tag = buffer[79:64];
      2'd1:    next_tag = buffer[159:144];
      default: next_tag = buffer[239:224];
    endcase
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  // A granted head leaves in the cycle after the grant, while the arbiters
  // already look at the second request. A head without a request is dropped.
  assign head_drop = head_valid & ~taken & ~(|head_request);
  assign pop = taken | head_drop;
  assign head_load = (~head_valid | pop) & (count != 2'd0);
  assign count_next = count + {1'b0, push} - {1'b0, head_load};

  // Tag bit 10 is reserved and not read
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic tag_bad(input [15:0] tag);
    begin
      tag_bad = (tag[15:14] == 2'd3) | (tag[13:11] > 3'd4) | (tag[9:0] > 10'd575);
    end
  endfunction

  function automatic [15:0] decode(input [15:0] tag);
    begin
      decode = {tag_bad(tag), tag[2:0], tag[15:14], tag[13:11], tag[9:3]};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Bank one-hot, empty for a bad beat or a slot that is not open
  function automatic [7:0] request(input [5:0] header, input [2:0] open);
    reg [3:0] open_slots;
    begin
      open_slots = {1'b0, open};
      request = (~header[5] & open_slots[header[1:0]]) ? (8'd1 << header[4:2]) : 8'd0;
    end
  endfunction

  assign decoded = {decode(oldest[79:64]), oldest[63:0]};
  assign next_header = {tag_bad(next_tag), next_tag[2:0], next_tag[15:14]};

  // Requests of the head and of the oldest waiting beat after this edge. A
  // beat written in this cycle gets its request one cycle later.
  always @(*) begin
    head_request_next = 8'd0;
    if (head_load) begin
      head_request_next = request(decoded[79:74], slot_open);
    end else if (head_valid && !pop) begin
      head_request_next = request(head_entry[79:74], slot_open);
    end

    second_request_next = 8'd0;
    if (head_load) begin
      if (count == 2'd2 || count == 2'd3) begin
        second_request_next = request(next_header, slot_open);
      end
    end else if (count != 2'd0) begin
      second_request_next = request(decoded[79:74], slot_open);
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer  <= 2'd0;
      read_pointer   <= 2'd0;
      count          <= 2'd0;
      head_valid     <= 1'b0;
      head_request   <= 8'd0;
      second_request <= 8'd0;
      ready_q        <= 1'b0;
      drop           <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (head_load) begin
        read_pointer <= read_next;
      end
      count          <= count_next;
      head_valid     <= head_load | (head_valid & ~pop);
      head_request   <= head_request_next;
      second_request <= second_request_next;
      ready_q        <= (count_next != 2'd3);
      drop           <= head_drop;
    end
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
