// Reset input synchronizer, asserted level shifted in like any other data
module felg_reset_sync (
  input logic clk,
  input logic rst_n_async,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  // Inverted after the second stage, so that no logic sits between the pin and
  // the first flop
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_async;
    stage2_q <= stage1_q;
  end

  assign rst = ~stage2_q;

endmodule
