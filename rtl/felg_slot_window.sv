// Windowed overlap-and-add of one output sample.
// In the first W samples of a period the new sample e is weighted with the rise
// coefficient and the stored suffix of the period before with the fall
// coefficient. One multiplier forms the four products (I and Q of both terms)
// on consecutive cycles. The suffix of the playing symbol is shifted into the
// tail registers as it goes by.

module felg_slot_window (
  input  logic clk,
  input  logic rst,
  input  logic [1:0] window,
  input  logic e_valid,
  input  logic [31:0] e,
  input  logic use_window,
  input  logic [3:0] coef_index,
  input  logic capture,
  input  logic tail_clear,
  output logic [31:0] sample,
  output logic sample_valid,
  output logic active
);

  logic [8:1] step;
  logic [14:0] rise;
  logic [14:0] fall;
  logic [31:0] tail [16];
  logic [15:0] tail_i;
  logic [15:0] tail_q;
  logic signed [15:0] multiplicand;
  logic [14:0] coefficient;
  logic signed [19:0] partial_0;
  logic signed [19:0] partial_1;
  logic signed [19:0] partial_2;
  logic signed [18:0] partial_3;
  logic signed [23:0] product_low;
  logic signed [22:0] product_high;
  logic signed [16:0] rounded;
  logic signed [16:0] first_i;
  logic signed [16:0] first_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic [15:0] out_i;
  logic [15:0] out_q;

  function automatic logic [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      sample_valid <= 1'b0;
    end else begin
      step <= {step[7:1], e_valid};
      sample_valid <= step[8];
    end
  end

  assign active = e_valid || (step != '0) || sample_valid;

  // rise coefficients
  always_ff @(posedge clk) begin
    case ({window, coef_index})
      6'h10: rise <= 15'd1247;
      6'h11: rise <= 15'd10114;
      6'h12: rise <= 15'd22654;
      6'h13: rise <= 15'd31521;
      6'h20: rise <= 15'd315;
      6'h21: rise <= 15'd2761;
      6'h22: rise <= 15'd7282;
      6'h23: rise <= 15'd13188;
      6'h24: rise <= 15'd19580;
      6'h25: rise <= 15'd25486;
      6'h26: rise <= 15'd30007;
      6'h27: rise <= 15'd32453;
      6'h30: rise <= 15'd79;
      6'h31: rise <= 15'd705;
      6'h32: rise <= 15'd1935;
      6'h33: rise <= 15'd3719;
      6'h34: rise <= 15'd5990;
      6'h35: rise <= 15'd8661;
      6'h36: rise <= 15'd11628;
      6'h37: rise <= 15'd14778;
      6'h38: rise <= 15'd17990;
      6'h39: rise <= 15'd21140;
      6'h3a: rise <= 15'd24107;
      6'h3b: rise <= 15'd26778;
      6'h3c: rise <= 15'd29049;
      6'h3d: rise <= 15'd30833;
      6'h3e: rise <= 15'd32063;
      6'h3f: rise <= 15'd32689;
      default: rise <= '0;
    endcase
  end

  // fall is 32768 - rise. It fits 15 bits because rise is never zero inside a window.
  always_ff @(posedge clk) begin
    fall <= 15'(16'd32768 - {1'b0, rise});
  end

  // tail registers
  // The suffix enters at entry W-1 and leaves at entry 0, so x[0] comes out
  // first whatever W is. Entries at and above W hold leftovers nobody reads.
  always_ff @(posedge clk) begin
    if ((e_valid && capture) || (step[4] && use_window)) begin
      for (int i = 0; i < 15; i++) begin
        tail[i] <= tail[i + 1];
      end
      tail[15] <= '0;
      if (e_valid && capture) begin
        case (window)
          2'd1: tail[3] <= e;
          2'd2: tail[7] <= e;
          default: tail[15] <= e;
        endcase
      end
    end
  end

  assign tail_i = tail_clear ? 16'd0 : tail[0][15:0];
  assign tail_q = tail_clear ? 16'd0 : tail[0][31:16];

  // multiplier operands
  always_ff @(posedge clk) begin
    if (e_valid) begin
      multiplicand <= e[15:0];
      coefficient <= rise;
    end else if (step[1]) begin
      multiplicand <= e[31:16];
      coefficient <= rise;
    end else if (step[2]) begin
      multiplicand <= tail_i;
      coefficient <= fall;
    end else begin
      multiplicand <= tail_q;
      coefficient <= fall;
    end
  end

  // partial products
  always_ff @(posedge clk) begin
    partial_0 <= multiplicand * $signed({1'b0, coefficient[3:0]});
    partial_1 <= multiplicand * $signed({1'b0, coefficient[7:4]});
    partial_2 <= multiplicand * $signed({1'b0, coefficient[11:8]});
    partial_3 <= multiplicand * $signed({1'b0, coefficient[14:12]});
  end

  // pair sums
  always_ff @(posedge clk) begin
    product_low <= 24'(partial_0) + $signed({partial_1, 4'd0});
    product_high <= 23'(partial_2) + $signed({partial_3, 4'd0});
  end

  // sum and round
  always_ff @(posedge clk) begin
    rounded <= 17'(($signed({product_high, 8'd0}) + 32'(product_low) + 32'sd16384) >>> 15);
  end

  // overlap sums
  always_ff @(posedge clk) begin
    if (step[4]) begin
      first_i <= rounded;
    end
    if (step[5]) begin
      first_q <= rounded;
    end
    if (step[6]) begin
      out_i <= sat16(sum_i);
    end
    if (step[7]) begin
      out_q <= sat16(sum_q);
    end
  end

  assign sum_i = 18'(first_i) + 18'(rounded);
  assign sum_q = 18'(first_q) + 18'(rounded);

  // output sample
  always_ff @(posedge clk) begin
    if (rst) begin
      sample <= '0;
    end else if (step[8]) begin
      sample <= use_window ? {out_q, out_i} : e;
    end
  end

endmodule
