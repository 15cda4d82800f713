// ============================================================================
// port_reset_sync.v - reset synchronizer of one port group
// ============================================================================

module port_reset_sync (
  input  wire clk,
  input  wire reset_n_async,
  input  wire release_ready,
  output wire reset_n
);

  reg first_stage;
  reg second_stage;

  // Both edges of the reset are sampled, so the flops need no asynchronous
  // clear. The second stage is held in reset until release_ready, so that
  // the port group leaves reset in the cycle in which the banks do.
  always @(posedge clk) begin
    first_stage  <= reset_n_async;
    second_stage <= first_stage & release_ready;
  end

  assign reset_n = second_stage;

endmodule
