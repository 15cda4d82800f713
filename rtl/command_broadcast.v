// ============================================================================
// command_broadcast.v - command and configuration registers to the banks
// ============================================================================

module command_broadcast (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        stage_valid,
  input  wire        stage_op,
  input  wire [1:0]  stage_slot,
  input  wire [1:0]  stage_page,
  input  wire [5:0]  stage_die,
  input  wire [5:0]  stage_id,

  input  wire        cfg_stage_valid,
  input  wire [8:0]  cfg_stage_addr,
  input  wire [31:0] cfg_stage_data,

  output reg         cmd_valid,
  output reg         cmd_op,
  output reg  [1:0]  cmd_slot,
  output reg  [1:0]  cmd_page,
  output reg  [5:0]  cmd_die,
  output reg  [5:0]  cmd_id,
  output reg         emit_start,

  output reg         cfg_valid,
  output reg  [8:0]  cfg_addr,
  output reg  [31:0] cfg_data
);

  wire cmd_clk;
  wire cfg_clk;

  always @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid  <= 1'b0;
      emit_start <= 1'b0;
      cfg_valid  <= 1'b0;
    end else begin
      cmd_valid  <= stage_valid;
      emit_start <= stage_valid & ~stage_op;
      cfg_valid  <= cfg_stage_valid;
    end
  end

  // Command fields
  clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always @(posedge cmd_clk) begin
    cmd_op   <= stage_op;
    cmd_slot <= stage_slot;
    cmd_page <= stage_page;
    cmd_die  <= stage_die;
    cmd_id   <= stage_id;
  end

  // Configuration fields
  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always @(posedge cfg_clk) begin
    cfg_addr <= cfg_stage_addr;
    cfg_data <= cfg_stage_data;
  end

endmodule
