// Twiddle table: one 256x64 SRAM behind a registered request
module felg_twiddle_ram (
  input  logic clk,
  input  logic rst,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ce_q;
  logic we_q;
  logic [7:0] addr_q;
  logic [63:0] wdata_q;

  // request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= ce & we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // read data leaves unregistered, one cycle after the macro samples the address
  fakeram_256x64 u_ram (
    .clk(clk),
    .ce_in(ce_q),
    .we_in(we_q),
    .addr_in(addr_q),
    .wd_in(wdata_q),
    .rd_out(rdata)
  );

endmodule
