// Reset synchronizer that only moves once its input is released, so a domain that starts unknown is never reset
module felg_reset_sync (
  input logic clk,
  input logic rst_n_async,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    if (rst_n_async) begin
      stage1_q <= 1'b0;
      stage2_q <= stage1_q;
    end
  end

  assign rst = stage2_q;

endmodule
