// ============================================================================
// channel_skid.v - channel input register and head check
// ============================================================================

module channel_skid (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        port_reset_n,
  input  wire        scan_en,

  input  wire        in_valid,
  input  wire [63:0] in_data,
  // Tag bit 10 is reserved and not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0] in_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        in_ready,

  input  wire [2:0]  slot_open_next,
  output wire [7:0]  head_request,
  output wire [75:0] head_beat,
  input  wire        head_grant,
  output reg         drop
);

  // Entry layout: bad, bank, slot, plane, local word, data
  localparam WIDTH = 80;

  reg              ready_q;
  reg  [2:0]       slot_open_q;
  reg              head_valid;
  reg              spare_valid;
  reg  [WIDTH-1:0] head_entry;
  reg  [WIDTH-1:0] spare_entry;

  wire             tag_bad;
  wire [WIDTH-1:0] incoming;
  wire             push;
  wire             head_bad;
  wire [1:0]       head_slot;
  wire [2:0]       head_bank;
  wire [3:0]       open_slots;
  wire             head_keep;
  wire             head_drop;
  wire             pop;
  wire             head_load;
  wire             spare_load;
  wire             spare_valid_next;
  wire             head_clk;
  wire             spare_clk;

  // Static checks at entry
  assign tag_bad = (in_tag[15:14] == 2'd3) | (in_tag[13:11] > 3'd4) | (in_tag[9:0] > 10'd575);
  assign incoming = {tag_bad, in_tag[2:0], in_tag[15:14], in_tag[13:11], in_tag[9:3], in_data};

  assign in_ready = ready_q & port_reset_n;
  assign push = in_valid & in_ready;

  // Head check
  assign head_bad = head_entry[79];
  assign head_bank = head_entry[78:76];
  assign head_slot = head_entry[75:74];
  assign open_slots = {1'b0, slot_open_q};
  assign head_keep = head_valid & ~head_bad & open_slots[head_slot];
  assign head_drop = head_valid & ~head_keep;
  assign head_request = {8{head_keep}} & (8'd1 << head_bank);
  assign head_beat = head_entry[75:0];

  assign pop = head_drop | head_grant;

  // Two-entry queue with the head always in head_entry
  assign head_load = (~head_valid & push) | (pop & (spare_valid | push));
  assign spare_load = head_valid & ~pop & push;
  assign spare_valid_next = (spare_valid & ~pop) | spare_load;

  always @(posedge clk) begin
    if (!reset_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_q     <= 1'b0;
      slot_open_q <= 3'b000;
      drop        <= 1'b0;
    end else begin
      head_valid  <= spare_valid | push | (head_valid & ~pop);
      spare_valid <= spare_valid_next;
      ready_q     <= ~spare_valid_next;
      slot_open_q <= slot_open_next;
      drop        <= head_drop;
    end
  end

  // Entry registers
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always @(posedge head_clk) begin
    head_entry <= spare_valid ? spare_entry : incoming;
  end

  always @(posedge spare_clk) begin
    spare_entry <= incoming;
  end

endmodule
