// Simulation model of the fakeram7_256x256 macro, with writes that replace the word
module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  reg [255:0] mem [0:255];

  // Read gives the old word on a write cycle, and X with ce_in low, as the kit's view does
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
