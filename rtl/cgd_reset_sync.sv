// Reset synchronizer: an asynchronous active-low pin becomes a synchronous active-high reset.
module cgd_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic reset_active
);

  logic stage1;
  logic stage2;

  // Both edges are synchronized, so the domain resets two edges after the pin falls
  // and no flop of the domain needs an asynchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign reset_active = ~stage2;

endmodule
