// Gain, routing, sum and saturation of the rotated slots for both antennas.
//
// We take the gains and routes once per frame, as its first slot arrives
// (28 cycles after its frame_go), so that a frame never mixes two settings.
// Each slot is multiplied by both gains in two halves of eight gain bits, and
// the four sums start from the rounding constant. The FIFO entry is written
// seven cycles after the frame's first slot.
module felg_crossbar #(
  parameter int NUM_SLOTS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic rot_valid,
  input  logic [1:0] rot_slot,
  input  logic [17:0] rot_i,
  input  logic [17:0] rot_q,
  input  logic rot_last,
  input  logic [NUM_SLOTS-1:0][15:0] gain0,
  input  logic [NUM_SLOTS-1:0][15:0] gain1,
  input  logic [NUM_SLOTS-1:0][1:0] route,
  output logic fifo_write,
  output logic [63:0] fifo_data
);

  // Settings of the frame, taken with its first slot. That slot reads the
  // inputs directly and the later ones read the copy.
  logic [3:0][1:0][15:0] gain_frame;
  logic [3:0][1:0][15:0] gain_now;

  always_comb begin
    gain_now = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      gain_now[s][0] = route[s][0] ? gain0[s] : 16'd0;
      gain_now[s][1] = route[s][1] ? gain1[s] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rot_valid && rot_slot == 2'd0) begin
      gain_frame <= gain_now;
    end
  end

  // rotated sample and its gains
  logic sample_valid;
  logic sample_first;
  logic sample_last;
  logic signed [17:0] sample [2];
  logic [15:0] sample_gain [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= rot_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_first <= rot_slot == 2'd0;
    sample_last <= rot_last;
    sample[0] <= rot_i;
    sample[1] <= rot_q;
    for (int a = 0; a < 2; a++) begin
      sample_gain[a] <= (rot_slot == 2'd0) ? gain_now[0][a] : gain_frame[rot_slot][a];
    end
  end

  // partial products [antenna][component]: gain bits 7:0 and 15:8
  logic product_valid;
  logic product_first;
  logic product_last;
  logic signed [26:0] product_low [2][2];
  logic signed [26:0] product_high [2][2];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= sample_first;
    product_last <= sample_last;
    for (int a = 0; a < 2; a++) begin
      for (int c = 0; c < 2; c++) begin
        product_low[a][c] <= 27'(sample[c]) * 27'(signed'({1'b0, sample_gain[a][7:0]}));
        product_high[a][c] <= 27'(sample[c]) * 27'(signed'({1'b0, sample_gain[a][15:8]}));
      end
    end
  end

  // sums over the frame, with 2^13 for rounding
  logic sum_done;
  logic signed [35:0] sum [2][2];

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= product_valid && product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      for (int a = 0; a < 2; a++) begin
        for (int c = 0; c < 2; c++) begin
          sum[a][c] <= (product_first ? 36'sd8192 : sum[a][c])
            + (36'(product_high[a][c]) <<< 8) + 36'(product_low[a][c]);
        end
      end
    end
  end

  // shift by 14 and saturate into {Q1, I1, Q0, I0}
  logic [15:0] saturated [2][2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int c = 0; c < 2; c++) begin
        if (sum[a][c][35:29] == 7'h00 || sum[a][c][35:29] == 7'h7f) begin
          saturated[a][c] = sum[a][c][29:14];
        end else begin
          saturated[a][c] = sum[a][c][35] ? 16'h8000 : 16'h7fff;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= 1'b0;
    end else begin
      fifo_write <= sum_done;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_done) begin
      fifo_data <= {saturated[1][1], saturated[1][0], saturated[0][1], saturated[0][0]};
    end
  end

endmodule
