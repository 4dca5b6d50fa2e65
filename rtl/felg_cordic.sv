// Pipelined CORDIC of the rotator: one sample a cycle, 18 cycles deep.
module felg_cordic (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic [1:0] in_slot,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [17:0] in_phase,

  output logic out_valid,
  output logic [1:0] out_slot,
  output logic [17:0] out_i,
  output logic [17:0] out_q
);

  // atan(2^-i) in turns times 2^18
  localparam int ATAN [16] = '{
    32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
    163, 81, 41, 20, 10, 5, 3, 1
  };

  // Width of z before each iteration. Each range is at most the previous
  // angle, so the arithmetic can wrap at these widths and stay exact.
  localparam int Z_WIDTH [16] = '{
    16, 16, 16, 15, 14, 13, 12, 11,
    10, 9, 8, 7, 6, 5, 4, 3
  };

  // quadrant pre-rotation, times 4
  logic [1:0] quadrant;
  logic signed [19:0] i_wide;
  logic signed [19:0] q_wide;
  logic signed [19:0] x_turned;
  logic signed [19:0] y_turned;

  assign quadrant = in_phase[17:16] + {1'b0, in_phase[15]};
  assign i_wide = 20'(signed'(in_i));
  assign q_wide = 20'(signed'(in_q));

  always_comb begin
    case (quadrant)
      2'd0: begin
        x_turned = i_wide;
        y_turned = q_wide;
      end
      2'd1: begin
        x_turned = -q_wide;
        y_turned = i_wide;
      end
      2'd2: begin
        x_turned = -i_wide;
        y_turned = -q_wide;
      end
      default: begin
        x_turned = q_wide;
        y_turned = -i_wide;
      end
    endcase
  end

  logic start_valid;
  logic [1:0] start_slot;
  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic signed [15:0] start_z;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_slot <= in_slot;
    start_x <= x_turned <<< 2;
    start_y <= y_turned <<< 2;
    start_z <= signed'(in_phase[15:0]);
  end

  // iterations, one a cycle
  for (genvar i = 0; i < 16; i++) begin : iteration
    localparam int W = Z_WIDTH[i];

    logic prev_valid;
    logic [1:0] prev_slot;
    logic signed [19:0] prev_x;
    logic signed [19:0] prev_y;
    logic signed [W-1:0] prev_z;

    if (i == 0) begin : first
      assign prev_valid = start_valid;
      assign prev_slot = start_slot;
      assign prev_x = start_x;
      assign prev_y = start_y;
      assign prev_z = start_z;
    end else begin : chain
      assign prev_valid = iteration[i-1].valid;
      assign prev_slot = iteration[i-1].slot;
      assign prev_x = iteration[i-1].x;
      assign prev_y = iteration[i-1].y;
      assign prev_z = iteration[i-1].angle.z;
    end

    logic up;
    logic valid;
    logic [1:0] slot;
    logic signed [19:0] x;
    logic signed [19:0] y;

    assign up = !prev_z[W-1];

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= prev_valid;
      end
    end

    always_ff @(posedge clk) begin
      slot <= prev_slot;
      if (up) begin
        x <= prev_x - (prev_y >>> i);
        y <= prev_y + (prev_x >>> i);
      end else begin
        x <= prev_x + (prev_y >>> i);
        y <= prev_y - (prev_x >>> i);
      end
    end

    // the angle after the last iteration is not needed
    if (i < 15) begin : angle
      localparam int W_NEXT = Z_WIDTH[i+1];

      logic signed [W_NEXT-1:0] z;

      always_ff @(posedge clk) begin
        if (up) begin
          z <= W_NEXT'(prev_z - W'(ATAN[i]));
        end else begin
          z <= W_NEXT'(prev_z + W'(ATAN[i]));
        end
      end
    end
  end

  // (x + 2) >> 2
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= iteration[15].valid;
    end
  end

  always_ff @(posedge clk) begin
    out_slot <= iteration[15].slot;
    out_i <= 18'((iteration[15].x + 20'sd2) >>> 2);
    out_q <= 18'((iteration[15].y + 20'sd2) >>> 2);
  end

endmodule
