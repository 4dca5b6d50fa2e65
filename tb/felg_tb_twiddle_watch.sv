`timescale 1ns/1ps

// Twiddle RAM reads by phase of the schedule, for the four-slot build
package felg_tb_twiddle_watch_pkg;

  bit armed = 0;
  longint cycles = 0;
  int most [4];
  longint reads [4];

endpackage

module felg_tb_twiddle_watch (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  localparam int WINDOW = 64;

  // read flags of the last 64 cycles, the newest in bit 0
  logic [WINDOW-1:0] history = '0;
  longint edges = 0;
  int count [4];

  // The pins are taken at the clock edge, as the macro takes them.
  always @(posedge clk) begin
    edges++;
    history = {history[WINDOW-2:0], ce_in === 1'b1 && we_in === 1'b0};
    if (felg_tb_twiddle_watch_pkg::armed) begin
      felg_tb_twiddle_watch_pkg::cycles++;
      if (history[0])
        felg_tb_twiddle_watch_pkg::reads[edges & 3]++;
      for (int phase = 0; phase < 4; phase++)
        count[phase] = 0;
      for (int age = 0; age < WINDOW; age++)
        if (history[age])
          count[(edges - age) & 3]++;
      for (int phase = 0; phase < 4; phase++)
        if (count[phase] > felg_tb_twiddle_watch_pkg::most[phase])
          felg_tb_twiddle_watch_pkg::most[phase] = count[phase];
    end
  end

endmodule

bind fakeram_256x64 felg_tb_twiddle_watch twiddle_watch (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
