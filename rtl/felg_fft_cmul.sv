// Twiddle product of a butterfly on one real multiplier, four products per butterfly.

module felg_fft_cmul (
  input  logic        clk,
  input  logic [15:0] diff_part,
  input  logic [15:0] twiddle_part,
  input  logic [1:0]  step,
  input  logic        upper,
  output logic [7:0]  product_byte
);

  localparam logic [32:0] ROUND = 33'd16384;

  // first stage: two half products, split at the middle byte of the twiddle
  logic signed [15:0] multiplicand;
  logic signed [8:0]  factor_low;
  logic signed [7:0]  factor_high;
  logic signed [24:0] partial_low;
  logic signed [23:0] partial_high;

  assign multiplicand = diff_part;
  assign factor_low   = {1'b0, twiddle_part[7:0]};
  assign factor_high  = twiddle_part[15:8];

  always_ff @(posedge clk) begin
    partial_low  <= multiplicand * factor_low;
    partial_high <= multiplicand * factor_high;
  end

  // Second stage adds both halves into the accumulator. Steps 0 and 1 give I, steps 2 and
  // 3 give Q. For W^(512+r) the cache hands out sin before cos, so that I = -(d_i sin + d_q cos)
  // and Q = d_i cos - d_q sin. A negated product is ~high + ~low + 2.
  logic        first;
  logic        negate;
  logic [32:0] high_term;
  logic [32:0] low_term;
  logic [32:0] acc;

  assign first     = !step[0];
  assign negate    = (step == 2'd1) || (step != 2'd2 && upper);
  assign high_term = {33{negate}} ^ {partial_high[23], partial_high, 8'd0};
  assign low_term  = {33{negate}} ^ {{8{partial_low[24]}}, partial_low};

  always_ff @(posedge clk) begin
    acc <= (first ? ROUND : acc) + high_term + low_term + {31'd0, negate, 1'b0};
  end

  // round, saturate and send out byte by byte
  logic [15:0] result;
  logic [15:0] result_shift;

  always_comb begin
    if (acc[32] && !(&acc[31:30])) begin
      result = 16'h8000;
    end else if (!acc[32] && (|acc[31:30])) begin
      result = 16'h7fff;
    end else begin
      result = acc[30:15];
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      result_shift <= result;
    end else begin
      result_shift <= {result_shift[15:8], result_shift[15:8]};
    end
  end

  assign product_byte = result_shift[7:0];

endmodule
