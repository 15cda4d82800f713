// ============================================================================
// config_miter.sv - bank configuration against its table write mutants
// ============================================================================

module config_miter (
  input wire        reset,
  input wire        cfg_valid,
  input wire [8:0]  cfg_address,
  input wire [31:0] cfg_data,
  input wire        start,
  input wire [1:0]  start_page,
  input wire [5:0]  start_die
);

  // --------------------------------------------------------------------------
  // Clock and inputs
  // --------------------------------------------------------------------------

  reg clk = 1'b0;
  reg first = 1'b1;
  reg settled = 1'b0;

  always @($global_clock) begin
    clk     <= !clk;
    settled <= 1'b1;
  end

  // Inputs change on the falling edge only, as from the bank's port registers
  always @($global_clock) begin
    if (settled && !$fell(clk)) begin
      assume ($stable({reset, cfg_valid, cfg_address, cfg_data, start, start_page, start_die}));
    end
  end

  always @(posedge clk) begin
    first <= 1'b0;
  end

  // The bank masks commands and writes with its reset
  always @(*) begin
    if (first) begin
      assume (reset);
    end
    if (reset) begin
      assume (!start && !cfg_valid);
    end
  end

  // The table reads of a start, one and two cycles on, as the emission
  // control gives them
  reg start_delay1 = 1'b0;
  reg start_delay2 = 1'b0;

  always @(posedge clk) begin
    start_delay1 <= start & !reset;
    start_delay2 <= start_delay1 & !reset;
  end

  // A start comes only into idle emission stages (top_ports.sby, task m107),
  // so never in the two cycles after another. STARTS_FREE drops this.
`ifndef STARTS_FREE
  always @(*) begin
    if (!clk && (start_delay1 || start_delay2)) begin
      assume (!start);
    end
  end
`endif

  // --------------------------------------------------------------------------
  // High-half writes apart from starts
  // --------------------------------------------------------------------------

  // No high-half table write in a start's cycle or the next, which the top
  // is proved to keep (top_ports.sby, task table). WINDOW_OFF drops this.
  wire high_write = cfg_valid & ~cfg_address[8] & cfg_address[0];

`ifndef WINDOW_OFF
  always @(*) begin
    if (!clk && !reset && high_write) begin
      assume (!start && !start_delay1);
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Both configurations
  // --------------------------------------------------------------------------

  wire [159:0] golden_map;
  wire [127:0] golden_table;
  wire         golden_enable;
  wire [159:0] mutant_map;
  wire [127:0] mutant_table;
  wire         mutant_enable;

  bank_config u_golden (
    .clk               (clk),
    .gate_clk          (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .cfg_valid         (cfg_valid),
    .cfg_address       (cfg_address),
    .cfg_data          (cfg_data),
    .start             (start),
    .start_page        (start_page),
    .start_die         (start_die),
    .table_second_read (start_delay1),
    .table_low_load    (start_delay1),
    .table_high_load   (start_delay2),
    .region_map        (golden_map),
    .llr_table         (golden_table),
    .clock_enable      (golden_enable)
  );

  bank_config_mutant u_mutant (
    .clk               (clk),
    .gate_clk          (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .cfg_valid         (cfg_valid),
    .cfg_address       (cfg_address),
    .cfg_data          (cfg_data),
    .start             (start),
    .start_page        (start_page),
    .start_die         (start_die),
    .table_second_read (start_delay1),
    .table_low_load    (start_delay1),
    .table_high_load   (start_delay2),
    .region_map        (mutant_map),
    .llr_table         (mutant_table),
    .clock_enable      (mutant_enable)
  );

  // Table memory pins, joined by the proof script. The memory is a black
  // box, so equal pins stand for equal contents and reads. Its write data
  // are the port's data and the staged low half. The root gate's enable is
  // not compared, since its only term from the table is the memory's enable.
  wire        golden_memory_enable;
  wire        golden_memory_write;
  wire [6:0]  golden_memory_address;
  wire [31:0] golden_low_half;
  wire        mutant_memory_enable;
  wire        mutant_memory_write;
  wire [6:0]  mutant_memory_address;
  wire [31:0] mutant_low_half;

  // Registers without reset start alike in both
  wire [5:0]   golden_second_die;
  wire [5:0]   mutant_second_die;
  wire [479:0] golden_maps;
  wire [479:0] mutant_maps;

  always @(*) begin
    if (first) begin
      assume (golden_low_half == mutant_low_half);
      assume (golden_second_die == mutant_second_die);
      assume (golden_map == mutant_map);
      assume (golden_maps == mutant_maps);
    end
  end

  // --------------------------------------------------------------------------
  // Claims
  // --------------------------------------------------------------------------

  reg armed = 1'b0;

  always @(posedge clk) begin
    armed <= armed | reset;
  end

  // Invariants that make the claims provable by induction: the data
  // registers agree, no write is left pending in the RTL, and mutant 91
  // sets its flag in the cycle of a start's second read
  wire golden_pending;
  wire mutant_pending;

`ifdef STRENGTHEN
  always @($global_clock) begin
    assert (first || armed);
    if (armed) begin
      assert (golden_low_half == mutant_low_half);
      assert (golden_second_die == mutant_second_die);
      assert (golden_maps == mutant_maps);
      assert (golden_map == mutant_map);
      assert (!golden_pending);
`ifdef PENDING_AT_READ
      assert (mutant_pending == start_delay1);
`else
      assert (!mutant_pending);
`endif
    end
  end
`endif

`ifdef WITNESS
  // Claims that no table word is written. It must fail, which shows that
  // writes reach the memory under the assumptions.
  always @($global_clock) begin
    assert (!armed || !golden_memory_write);
  end
`else
  always @($global_clock) begin
    if (armed && !clk) begin
      assert (golden_memory_enable == mutant_memory_enable);
      assert (golden_memory_write == mutant_memory_write);
      if (golden_memory_enable) begin
        assert (golden_memory_address == mutant_memory_address);
      end
      if (golden_memory_write) begin
        assert (golden_low_half == mutant_low_half);
      end
      assert (golden_map == mutant_map);
    end
  end
`endif

endmodule
