// ============================================================================
// sequencer_miter.sv - slot sequencer against its mutant
// ============================================================================

module sequencer_miter (
  input wire        reset_n,
  input wire        reg_req,
  input wire        reg_write,
  input wire [15:0] reg_addr,
  input wire [31:0] reg_wdata,
  input wire [15:0] drop,
  input wire        free_valid,
  input wire [1:0]  free_type,
  input wire [15:0] free_data,
  input wire [23:0] slot_full,
  input wire        llr_finished,
  input wire        proposal_written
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

  // Inputs change on the falling edge only, as from registers of the top
  always @($global_clock) begin
    if (settled && !$fell(clk)) begin
      assume ($stable({reset_n, reg_req, reg_write, reg_addr, reg_wdata, drop, free_valid, free_type,
                       free_data, slot_full, llr_finished, proposal_written}));
    end
  end

  always @(posedge clk) begin
    first <= 1'b0;
  end

  always @(*) begin
    if (first) begin
      assume (!reset_n);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs of both sequencers
  // --------------------------------------------------------------------------

  wire        golden_done;
  wire [2:0]  golden_outcome;
  wire [2:0]  golden_open;
  wire        golden_stage_valid;
  wire        golden_stage_op;
  wire [1:0]  golden_stage_slot;
  wire [1:0]  golden_stage_page;
  wire [5:0]  golden_stage_die;
  wire [5:0]  golden_stage_id;
  wire [95:0] golden_status;
  wire [2:0]  golden_emit;

  wire        mutant_done;
  wire [2:0]  mutant_outcome;
  wire [2:0]  mutant_open;
  wire        mutant_stage_valid;
  wire        mutant_stage_op;
  wire [1:0]  mutant_stage_slot;
  wire [1:0]  mutant_stage_page;
  wire [5:0]  mutant_stage_die;
  wire [5:0]  mutant_stage_id;
  wire [95:0] mutant_status;
  wire [2:0]  mutant_emit;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  wire        command_valid;
  wire [1:0]  command_type;
  wire [15:0] command_data;

  // The register port decodes the commands as in the top, answered by the
  // golden sequencer. Without it the commands are free in every cycle.
`ifdef REGISTER_PORT
  wire [31:0] bus_wdata;

  reg_file u_reg_file (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (),
    .reg_rdata       (),
    .command_valid   (command_valid),
    .command_type    (command_type),
    .command_done    (golden_done),
    .command_outcome (golden_outcome),
    .slot_status     (golden_status),
    .emit_status     (golden_emit),
    .drop            (drop),
    .bus_write       (),
    .bus_addr        (),
    .bus_wdata       (bus_wdata),
    .window_rdata    (32'd0),
    .proposal_rdata  (32'd0),
    .histogram_rdata (32'd0),
    .cfg_stage_valid (),
    .cfg_stage_addr  (),
    .cfg_stage_data  ()
  );

  assign command_data = bus_wdata[15:0];
`else
  assign command_valid = free_valid;
  assign command_type  = free_type;
  assign command_data  = free_data;
`endif

  // --------------------------------------------------------------------------
  // Both sequencers
  // --------------------------------------------------------------------------

  slot_sequencer u_golden (
    .clk              (clk),
    .reset_n          (reset_n),
    .command_valid    (command_valid),
    .command_type     (command_type),
    .command_data     (command_data),
    .command_done     (golden_done),
    .command_outcome  (golden_outcome),
    .slot_full        (slot_full),
    .llr_finished     (llr_finished),
    .proposal_written (proposal_written),
    .slot_open        (golden_open),
    .stage_valid      (golden_stage_valid),
    .stage_op         (golden_stage_op),
    .stage_slot       (golden_stage_slot),
    .stage_page       (golden_stage_page),
    .stage_die        (golden_stage_die),
    .stage_id         (golden_stage_id),
    .slot_status      (golden_status),
    .emit_status      (golden_emit)
  );

  slot_sequencer_mutant u_mutant (
    .clk              (clk),
    .reset_n          (reset_n),
    .command_valid    (command_valid),
    .command_type     (command_type),
    .command_data     (command_data),
    .command_done     (mutant_done),
    .command_outcome  (mutant_outcome),
    .slot_full        (slot_full),
    .llr_finished     (llr_finished),
    .proposal_written (proposal_written),
    .slot_open        (mutant_open),
    .stage_valid      (mutant_stage_valid),
    .stage_op         (mutant_stage_op),
    .stage_slot       (mutant_stage_slot),
    .stage_page       (mutant_stage_page),
    .stage_die        (mutant_stage_die),
    .stage_id         (mutant_stage_id),
    .slot_status      (mutant_status),
    .emit_status      (mutant_emit)
  );

  // --------------------------------------------------------------------------
  // Witness
  // --------------------------------------------------------------------------

  // WITNESS claims that no start command is ever sent. It must fail, which
  // shows that the commands reach an emission.
`ifdef WITNESS
  always @($global_clock) begin
    assert (!(golden_stage_valid && golden_stage_op == 1'b0));
  end
`endif

  // --------------------------------------------------------------------------
  // Clears of one slot apart
  // --------------------------------------------------------------------------

  // CLEAR_GAP claims that two clears of one slot leave the command stage at
  // least that many cycles apart, counted again from each reset. The two
  // registers from the stage to a bank's command port delay every clear
  // alike, and a reset drops what is in them.
`ifdef CLEAR_GAP
  reg [5:0] since_clear [0:3];
  integer   slot;

  initial begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      since_clear[slot] = 6'd63;
    end
  end

  always @(posedge clk) begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (!reset_n) begin
        since_clear[slot] <= 6'd63;
      end else if (golden_stage_valid && golden_stage_op && golden_stage_slot == slot[1:0]) begin
        since_clear[slot] <= 6'd1;
      end else if (since_clear[slot] != 6'd63) begin
        since_clear[slot] <= since_clear[slot] + 6'd1;
      end
    end
  end

  always @($global_clock) begin
    if (!first && golden_stage_valid && golden_stage_op) begin
      assert (since_clear[golden_stage_slot] >= `CLEAR_GAP);
    end
  end
`else

  // --------------------------------------------------------------------------
  // Every output in every cycle
  // --------------------------------------------------------------------------

  always @($global_clock) begin
    assert (golden_done        == mutant_done);
    assert (golden_outcome     == mutant_outcome);
    assert (golden_open        == mutant_open);
    assert (golden_stage_valid == mutant_stage_valid);
    assert (golden_stage_op    == mutant_stage_op);
    assert (golden_stage_slot  == mutant_stage_slot);
    assert (golden_stage_page  == mutant_stage_page);
    assert (golden_stage_die   == mutant_stage_die);
    assert (golden_stage_id    == mutant_stage_id);
    assert (golden_status      == mutant_status);
    assert (golden_emit        == mutant_emit);
  end
`endif

endmodule
