// ============================================================================
// root_gate_check.sv - bank root clock gate against its leaf gates
// ============================================================================

module root_gate_check (
  input wire        rst_n,
  input wire        in_valid,
  input wire [63:0] in_data,
  input wire [1:0]  in_slot,
  input wire [2:0]  in_plane,
  input wire [6:0]  in_word,
  input wire        cmd_valid,
  input wire        cmd_op,
  input wire [1:0]  cmd_slot,
  input wire [1:0]  cmd_page,
  input wire [5:0]  cmd_die,
  input wire        cfg_valid,
  input wire [8:0]  cfg_addr,
  input wire [31:0] cfg_data,
  input wire        emit_hold,
  input wire        scan_en
);

  localparam LEAVES = 52;

  // --------------------------------------------------------------------------
  // Clock and inputs
  // --------------------------------------------------------------------------

  reg clk = 1'b0;
  reg settled = 1'b0;

  always @($global_clock) begin
    clk     <= !clk;
    settled <= 1'b1;
  end

  // Inputs change on the falling edge only, as from registers of the top
  always @($global_clock) begin
    if (settled && !$fell(clk)) begin
      assume ($stable({rst_n, in_valid, in_data, in_slot, in_plane, in_word, cmd_valid, cmd_op, cmd_slot,
                       cmd_page, cmd_die, cfg_valid, cfg_addr, cfg_data, emit_hold, scan_en}));
    end
  end

  // --------------------------------------------------------------------------
  // Bank
  // --------------------------------------------------------------------------

  llr_bank u_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_slot    (in_slot),
    .in_plane   (in_plane),
    .in_word    (in_word),
    .in_ready   (),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_slot   (cmd_slot),
    .cmd_page   (cmd_page),
    .cmd_die    (cmd_die),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .emit_hold  (emit_hold),
    .llr_valid  (),
    .llr_data   (),
    .hist_valid (),
    .hist_count (),
    .slot_full  (),
    .scan_en    (scan_en),
    .scan_in    (2'b00),
    .scan_out   ()
  );

  // Gate enables and clocks, joined by the proof script
  wire [LEAVES-1:0] leaf_enable;
  wire              root_enable;
  wire              root_clk;
  wire              in_clk;
  wire              cmd_clk;
  wire              cfg_clk;

  // --------------------------------------------------------------------------
  // Claims
  // --------------------------------------------------------------------------

  // Leaf enables under the root, in every step
`ifdef LEAVES
  genvar leaf;

  generate
    for (leaf = 0; leaf < LEAVES; leaf = leaf + 1) begin : g_leaf
      always @($global_clock) begin
        assert (!leaf_enable[leaf] || root_enable);
      end
    end
  endgenerate

  // And the root opens for nothing else
  always @($global_clock) begin
    assert (!root_enable || |leaf_enable);
  end
`endif

  // Port transfers and scan at each rising edge. The inputs held since the
  // falling edge are those of the cycle that ends here.
`ifdef PORTS
  always @($global_clock) begin
    if (settled && $rose(clk)) begin
      if (in_valid) begin
        assert (in_clk);
      end
      if (cmd_valid) begin
        assert (cmd_clk);
      end
      if (cfg_valid) begin
        assert (cfg_clk);
      end
      if (scan_en) begin
        assert (root_clk);
      end
    end
  end
`endif

endmodule
