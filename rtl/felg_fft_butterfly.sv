// Sum and difference half of a butterfly, with the stage halving and saturation.

module felg_fft_butterfly (
  input  logic        clk,
  input  logic [31:0] lane_a,
  input  logic [31:0] lane_b,
  input  logic        halve,
  input  logic        load,
  output logic [7:0]  sum_byte,
  output logic [15:0] diff_part
);

  function automatic logic [15:0] clamp(input logic [17:0] value);
    if (value[17] && !(&value[16:15])) begin
      return 16'h8000;
    end
    if (!value[17] && (|value[16:15])) begin
      return 16'h7fff;
    end
    return value[15:0];
  endfunction

  // (x + 1) >> 1 for a halving stage, x otherwise, then saturate
  function automatic logic [15:0] top(input logic [15:0] a, input logic [15:0] b,
                                      input logic half);
    logic [16:0] sum;
    sum = {a[15], a} + {b[15], b} + {16'd0, half};
    if (half) begin
      return sum[16:1];
    end
    return clamp({sum[16], sum});
  endfunction

  function automatic logic [15:0] bottom(input logic [15:0] a, input logic [15:0] b,
                                         input logic half);
    logic [17:0] diff;
    diff = {{2{a[15]}}, a} - {{2{b[15]}}, b} + {17'd0, half};
    if (half) begin
      return clamp({diff[17], diff[17:1]});
    end
    return clamp(diff);
  endfunction

  // The top result goes out a byte a cycle, the bottom one turns between I and Q for the
  // multiplier.
  logic [31:0] top_shift;
  logic [31:0] bottom_turn;

  always_ff @(posedge clk) begin
    if (load) begin
      top_shift   <= {top(lane_a[31:16], lane_b[31:16], halve),
                      top(lane_a[15:0], lane_b[15:0], halve)};
      bottom_turn <= {bottom(lane_a[31:16], lane_b[31:16], halve),
                      bottom(lane_a[15:0], lane_b[15:0], halve)};
    end else begin
      top_shift   <= {top_shift[31:24], top_shift[31:8]};
      bottom_turn <= {bottom_turn[15:0], bottom_turn[31:16]};
    end
  end

  assign sum_byte  = top_shift[7:0];
  assign diff_part = bottom_turn[15:0];

endmodule
