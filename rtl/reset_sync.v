// ============================================================================
// reset_sync.v - two-stage reset synchronizer
// ============================================================================

module reset_sync (
  input  wire clk,
  input  wire reset_n_async,
  output wire reset_n
);

  reg first_stage;
  reg second_stage;

  // Both edges of the reset are sampled, so the flops need no asynchronous
  // clear and the reset takes and leaves effect at the second clock edge.
  // Only the second stage leaves this module.
  always @(posedge clk) begin
    first_stage  <= reset_n_async;
    second_stage <= first_stage;
  end

  assign reset_n = second_stage;

endmodule
