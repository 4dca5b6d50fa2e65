// One half-band interpolate-by-two stage of felg_interp.
//
// Every frame passes through as an event of two cycles, one per component,
// and STAGE decides whether we push the input and interpolate, copy the
// centre tap as the odd output, or only pass the event on. The result comes
// two cycles after the event. The I and Q histories trade places every cycle,
// so we read taps from hist_a and write through hist_b with no I/Q select,
// and a frame that is not live clears the history within two cycles.
module felg_halfband #(
  parameter int STAGE = 1
) (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic in_q,
  input  logic [2:0] in_frame,
  input  logic in_live,
  input  logic [15:0] in_data,

  output logic out_valid,
  output logic out_q,
  output logic [2:0] out_frame,
  output logic out_live,
  output logic [15:0] out_data
);

  // coefficient pairs a[0 .. K-1] of stages 1 to 3
  localparam int COEF_TABLE [3][6] = '{
    '{20356, -5559, 2205, -809, 230, -39},
    '{19381, -3486, 489, 0, 0, 0},
    '{18503, -2119, 0, 0, 0, 0}
  };
  localparam int K = (STAGE == 1) ? 6 : (STAGE == 2) ? 3 : 2;
  localparam int HIST = 2 * K - 1;

  // frames worked on, frames interpolated
  logic work;
  logic push;
  logic live_now;
  logic stage_live;
  logic shift;

  assign work = (in_frame & 3'((1 << (3 - STAGE)) - 1)) == 3'd0;
  assign push = (in_frame & 3'((1 << (4 - STAGE)) - 1)) == 3'd0;
  assign live_now = in_valid ? in_live : stage_live;
  assign shift = in_valid && work && push;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_live <= 1'b0;
    end else if (in_valid) begin
      stage_live <= in_live;
    end
  end

  // history u[n-1] .. u[n-HIST]
  logic [15:0] hist_a [HIST];
  logic [15:0] hist_b [HIST];

  always_ff @(posedge clk) begin
    for (int j = 0; j < HIST; j++) begin
      hist_a[j] <= hist_b[j];
    end
    if (!live_now) begin
      for (int j = 0; j < HIST; j++) begin
        hist_b[j] <= '0;
      end
    end else if (shift) begin
      hist_b[0] <= in_data;
      for (int j = 1; j < HIST; j++) begin
        hist_b[j] <= hist_a[j-1];
      end
    end else begin
      for (int j = 0; j < HIST; j++) begin
        hist_b[j] <= hist_a[j];
      end
    end
  end

  // Pair sums that do not need u[n] are formed a cycle early, from hist_b,
  // which is what hist_a holds in the event cycle.
  logic signed [16:0] pair [K-1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < K - 1; i++) begin
      pair[i] <= 17'(signed'(hist_b[K-2-i])) + 17'(signed'(hist_b[K-1+i]));
    end
  end

  // The outer pair is split into two products because u[n] only arrives in
  // the event cycle.
  logic signed [31:0] sum_next;
  logic signed [31:0] sum;

  always_comb begin
    sum_next = 32'sd16384;
    for (int i = 0; i < K - 1; i++) begin
      sum_next += 32'(pair[i]) * 32'(COEF_TABLE[STAGE-1][i]);
    end
    sum_next += 32'(signed'(in_data)) * 32'(COEF_TABLE[STAGE-1][K-1]);
    sum_next += 32'(signed'(hist_a[HIST-1])) * 32'(COEF_TABLE[STAGE-1][K-1]);
  end

  always_ff @(posedge clk) begin
    sum <= sum_next;
  end

  // event tags
  logic valid_d;
  logic q_d;
  logic live_d;
  logic work_d;
  logic push_d;
  logic [2:0] frame_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d <= 1'b0;
    end else begin
      valid_d <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    q_d <= in_q;
    live_d <= in_live;
    work_d <= in_valid && in_live && work;
    push_d <= push;
    frame_d <= in_frame;
  end

  // Saturated sum, or the centre tap u[n-K+1] for the odd output. One cycle
  // after the event, hist_b holds the event's component again, and frames
  // four cycles apart leave it unchanged until then.
  logic [16:0] scaled;
  logic [15:0] result;

  assign scaled = 17'(sum >>> 15);

  always_comb begin
    if (!work_d) begin
      result = '0;
    end else if (!push_d) begin
      result = hist_b[K-1];
    end else if (scaled[16] != scaled[15]) begin
      result = scaled[16] ? 16'h8000 : 16'h7fff;
    end else begin
      result = scaled[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_d;
    end
  end

  always_ff @(posedge clk) begin
    out_q <= q_d;
    out_frame <= frame_d;
    out_live <= live_d;
    out_data <= result;
  end

endmodule
