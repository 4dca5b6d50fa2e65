// Eight cached twiddles in a byte ring that turns once per word pair.

module felg_fft_twiddle_cache (
  input  logic        clk,
  input  logic [63:0] tw_rdata,
  input  logic        fill,
  input  logic        fill_both,
  input  logic        capture,
  input  logic        upper,
  input  logic        advance,
  output logic [15:0] twiddle_part
);

  // Odd bytes of the ring are held inverted, so that each flop feeds the next from its
  // inverted output and the ring needs no inverters.
  localparam logic [255:0] ODD_BYTES = {16{16'hff00}};

  logic [255:0] ring_held;
  logic [255:0] ring;
  logic [255:0] ring_next;

  assign ring = ring_held ^ ODD_BYTES;

  // The entry of butterfly b is at the ring output in the cycle its RAM word arrives, and a
  // refill goes where that entry moves next. A word of two entries (stride 1) arrives one
  // butterfly later, while its odd entry is at the output.
  always_comb begin
    ring_next = {ring[7:0], ring[255:8]};
    if (fill) begin
      if (fill_both) begin
        ring_next[255:248] = tw_rdata[39:32];
        ring_next[23:0]    = tw_rdata[63:40];
        ring_next[247:216] = tw_rdata[31:0];
      end else begin
        ring_next[255:248] = tw_rdata[7:0];
        ring_next[23:0]    = tw_rdata[31:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_held <= ring_next ^ ODD_BYTES;
  end

  // cos, sin, sin, cos to the multiplier, or sin, cos, cos, sin for W^(512+r)
  logic [31:0] active;

  always_ff @(posedge clk) begin
    if (capture) begin
      active <= upper ? {ring[15:0], ring[31:16]} : ring[31:0];
    end else if (advance) begin
      active <= {active[15:0], active[31:16]};
    end
  end

  assign twiddle_part = active[15:0];

endmodule
