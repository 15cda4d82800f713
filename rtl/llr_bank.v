// ============================================================================
// llr_bank.v - bank partition of the LLR builder
// ============================================================================

module llr_bank #(
  parameter LANES = 16
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               in_valid,
  input  wire [63:0]        in_data,
  input  wire [1:0]         in_slot,
  input  wire [2:0]         in_plane,
  input  wire [6:0]         in_word,
  output wire               in_ready,
  input  wire               cmd_valid,
  input  wire               cmd_op,
  input  wire [1:0]         cmd_slot,
  input  wire [1:0]         cmd_page,
  input  wire [5:0]         cmd_die,
  input  wire               cfg_valid,
  input  wire [8:0]         cfg_addr,
  input  wire [31:0]        cfg_data,
  input  wire               emit_hold,
  output wire               llr_valid,
  output wire [4*LANES-1:0] llr_data,
  output wire               hist_valid,
  output wire [12:0]        hist_count,
  output wire [2:0]         slot_full,
  input  wire               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [1:0]         scan_out
);

  localparam SEGMENTS     = 64 / LANES;
  localparam SEGMENT_BITS = $clog2(SEGMENTS);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  reg        rst_q;
  reg        hold_q;
  reg        in_valid_q;
  reg [63:0] in_data_q;
  reg [1:0]  in_slot_q;
  reg [2:0]  in_plane_q;
  reg [6:0]  in_word_q;
  reg        cmd_valid_q;
  reg        cmd_op_q;
  reg [1:0]  cmd_slot_q;
  reg [1:0]  cmd_page_q;
  reg [5:0]  cmd_die_q;
  reg        cfg_valid_q;
  reg [8:0]  cfg_addr_q;
  reg [31:0] cfg_data_q;

  wire root_clk;
  wire in_clk;
  wire cmd_clk;
  wire cfg_clk;

  always @(posedge clk) begin
    rst_q       <= rst_n;
    hold_q      <= emit_hold;
    in_valid_q  <= in_valid;
    cmd_valid_q <= cmd_valid;
    cfg_valid_q <= cfg_valid;
  end

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always @(posedge in_clk) begin
    in_data_q  <= in_data;
    in_slot_q  <= in_slot;
    in_plane_q <= in_plane;
    in_word_q  <= in_word;
  end

  clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always @(posedge cmd_clk) begin
    cmd_op_q   <= cmd_op;
    cmd_slot_q <= cmd_slot;
    cmd_page_q <= cmd_page;
    cmd_die_q  <= cmd_die;
  end

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always @(posedge cfg_clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // --------------------------------------------------------------------------
  // Qualified commands
  // --------------------------------------------------------------------------

  // The valid port registers have no reset, so the reset masks them here
  wire reset;
  wire beat_valid;
  wire start;
  wire clear;
  wire cfg_write;

  assign reset      = ~rst_q;
  assign beat_valid = in_valid_q & rst_q;
  assign start      = cmd_valid_q & ~cmd_op_q & rst_q;
  assign clear      = cmd_valid_q & cmd_op_q & rst_q;
  assign cfg_write  = cfg_valid_q & rst_q;

  // --------------------------------------------------------------------------
  // Emission control
  // --------------------------------------------------------------------------

  wire                    read_issue;
  wire [7:0]              read_address;
  wire                    plane_load;
  wire [SEGMENT_BITS-1:0] plane_segment;
  wire                    region_load;
  wire                    output_load;
  wire                    count_valid;
  wire                    count_last;
  wire                    table_second_read;
  wire                    table_low_load;
  wire                    table_high_load;
  wire                    emit_clock_enable;

  bank_emit_control #(
    .LANES (LANES)
  ) u_emit_control (
    .clk               (root_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .start             (start),
    .start_slot        (cmd_slot_q),
    .hold              (hold_q),
    .read_issue        (read_issue),
    .read_address      (read_address),
    .plane_load        (plane_load),
    .plane_segment     (plane_segment),
    .region_load       (region_load),
    .output_load       (output_load),
    .count_valid       (count_valid),
    .count_last        (count_last),
    .table_second_read (table_second_read),
    .table_low_load    (table_low_load),
    .table_high_load   (table_high_load),
    .llr_valid         (llr_valid),
    .clock_enable      (emit_clock_enable)
  );

  // --------------------------------------------------------------------------
  // Ingress and plane memories
  // --------------------------------------------------------------------------

  wire [4:0]  plane_enable;
  wire [4:0]  plane_write;
  wire [7:0]  plane_address;
  wire [63:0] plane_write_data;
  wire [63:0] plane_read_data [0:4];
  wire [4:0]  plane_clock_enable;
  wire        ingress_clock_enable;

  bank_ingress u_ingress (
    .clk              (root_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (in_data_q),
    .beat_slot        (in_slot_q),
    .beat_plane       (in_plane_q),
    .beat_word        (in_word_q),
    .clear            (clear),
    .clear_slot       (cmd_slot_q),
    .read_issue       (read_issue),
    .read_address     (read_address),
    .in_ready         (in_ready),
    .slot_full        (slot_full),
    .plane_enable     (plane_enable),
    .plane_write      (plane_write),
    .plane_address    (plane_address),
    .plane_write_data (plane_write_data),
    .clock_enable     (ingress_clock_enable)
  );

  genvar plane;

  generate
    for (plane = 0; plane < 5; plane = plane + 1) begin : g_plane_memory
      sram_256x64 u_plane_memory (
        .clk          (root_clk),
        .scan_en      (scan_en),
        .chip_enable  (plane_enable[plane]),
        .write_enable (plane_write[plane]),
        .address      (plane_address),
        .write_data   (plane_write_data),
        .read_data    (plane_read_data[plane]),
        .clock_enable (plane_clock_enable[plane])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  wire [159:0] region_map;
  wire [127:0] llr_table;
  wire         config_clock_enable;

  bank_config u_config (
    .clk               (clk),
    .gate_clk          (root_clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_write),
    .cfg_address       (cfg_addr_q),
    .cfg_data          (cfg_data_q),
    .start             (start),
    .start_page        (cmd_page_q),
    .start_die         (cmd_die_q),
    .table_second_read (table_second_read),
    .table_low_load    (table_low_load),
    .table_high_load   (table_high_load),
    .region_map        (region_map),
    .llr_table         (llr_table),
    .clock_enable      (config_clock_enable)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  wire plane_clk;
  wire region_clk;
  wire output_clk;

  wire [5*LANES-1:0] regions;

  clock_gate u_plane_gate (
    .clk         (root_clk),
    .enable      (plane_load),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  clock_gate u_region_gate (
    .clk         (root_clk),
    .enable      (region_load),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  clock_gate u_output_gate (
    .clk         (root_clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  genvar lane;
  genvar segment;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire [5*SEGMENTS-1:0] cells;

      // Lane j takes cell LANES*s+j of each plane word in segment s
      for (segment = 0; segment < SEGMENTS; segment = segment + 1) begin : g_cell
        assign cells[0*SEGMENTS + segment] = plane_read_data[0][LANES*segment + lane];
        assign cells[1*SEGMENTS + segment] = plane_read_data[1][LANES*segment + lane];
        assign cells[2*SEGMENTS + segment] = plane_read_data[2][LANES*segment + lane];
        assign cells[3*SEGMENTS + segment] = plane_read_data[3][LANES*segment + lane];
        assign cells[4*SEGMENTS + segment] = plane_read_data[4][LANES*segment + lane];
      end

      bank_lane #(
        .LANES (LANES)
      ) u_lane (
        .plane_clk   (plane_clk),
        .region_clk  (region_clk),
        .output_clk  (output_clk),
        .plane_cells (cells),
        .segment     (plane_segment),
        .region_map  (region_map),
        .llr_table   (llr_table),
        .region      (regions[5*lane +: 5]),
        .llr         (llr_data[4*lane +: 4])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Histogram
  // --------------------------------------------------------------------------

  wire histogram_clock_enable;

  bank_histogram #(
    .LANES (LANES)
  ) u_histogram (
    .clk          (root_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .count_valid  (count_valid),
    .count_last   (count_last),
    .regions      (regions),
    .hist_valid   (hist_valid),
    .hist_count   (hist_count),
    .clock_enable (histogram_clock_enable)
  );

  // --------------------------------------------------------------------------
  // Root clock gate
  // --------------------------------------------------------------------------

  // Every leaf gate of the bank but the three port gates hangs on root_clk,
  // and the root opens when any of them does. A leaf's latch stays
  // transparent while the root holds its clock low, and each gated clock
  // therefore keeps exactly its edges. The port gates and the six ungated
  // registers stay on clk, so that no port pin reaches the root's enable,
  // which is due earlier than the port registers' data. The gates behind
  // the ports open on the registered valids.
  wire root_enable;

  assign root_enable = plane_load | region_load | output_load
                     | emit_clock_enable | ingress_clock_enable | (|plane_clock_enable)
                     | config_clock_enable | histogram_clock_enable;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched during layout
  assign scan_out = 2'b00;

endmodule
