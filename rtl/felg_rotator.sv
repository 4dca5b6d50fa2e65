// Per-slot oscillators and the shared CORDIC that moves each slot to its
// carrier.
//
// We step the oscillators four cycles after frame_go, with the NCO_FREQ taken
// at frame_go and the liveness that the interpolator shows early. The frame's
// phases then go down a short delay line, one slot a cycle, to meet each
// slot's sample, which the interpolator shows from nine cycles after frame_go.
// Slot s leaves the CORDIC 28 + s cycles after frame_go, and a slot that is
// not live goes through as zero at phase zero.
module felg_rotator #(
  parameter int NUM_SLOTS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic frame_go,
  input  logic [1:0] frame_phase,
  input  logic [NUM_SLOTS-1:0][31:0] interp_sample,
  input  logic [NUM_SLOTS-1:0] interp_live,
  input  logic [NUM_SLOTS-1:0][31:0] freq,
  output logic rot_valid,
  output logic [1:0] rot_slot,
  output logic [17:0] rot_i,
  output logic [17:0] rot_q,
  output logic rot_last
);

  // Cycles from frame_go to the oscillator step, and to the read of slot 0's
  // interpolator sample, which must match the interpolator's latency.
  localparam int STEP_DELAY = 4;
  localparam int SAMPLE_DELAY = 9;

  // frame timing
  logic [STEP_DELAY-1:0] go_delay;
  logic [STEP_DELAY:0] slot_valid_delay;
  logic [1:0] slot_delay [STEP_DELAY+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      go_delay <= '0;
      slot_valid_delay <= '0;
    end else begin
      go_delay <= {go_delay[STEP_DELAY-2:0], frame_go};
      slot_valid_delay <= {slot_valid_delay[STEP_DELAY-1:0], frame_go || frame_phase != 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    slot_delay[0] <= frame_phase;
    for (int j = 1; j <= STEP_DELAY; j++) begin
      slot_delay[j] <= slot_delay[j-1];
    end
  end

  // liveness, registered at the input
  logic [3:0] live_in;

  always_ff @(posedge clk) begin
    live_in <= '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      live_in[s] <= interp_live[s];
    end
  end

  // oscillators
  logic [3:0][31:0] freq_held;
  logic [3:0][31:0] accumulator;
  logic [3:0][18:0] frame_phase_held;

  always_ff @(posedge clk) begin
    if (frame_go) begin
      freq_held <= '0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        freq_held[s] <= freq[s];
      end
    end
  end

  // The phase of frame k is the accumulator if the slot is live, and the
  // accumulator then moves on by the frequency of frame k, or goes to zero.
  // The step waits for the liveness, which reaches us two cycles after
  // frame_go, and must come before the next frame_go replaces freq_held.
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= '0;
    end else if (go_delay[STEP_DELAY-1]) begin
      for (int s = 0; s < 4; s++) begin
        accumulator[s] <= live_in[s] ? accumulator[s] + freq_held[s] : 32'd0;
      end
    end
  end

  // live flag over the top 18 bits of the phase
  always_ff @(posedge clk) begin
    if (go_delay[STEP_DELAY-1]) begin
      for (int s = 0; s < 4; s++) begin
        frame_phase_held[s] <= live_in[s] ? {1'b1, accumulator[s][31:14]} : 19'd0;
      end
    end
  end

  // one slot a cycle towards its sample
  localparam int LINE = SAMPLE_DELAY - STEP_DELAY - 1;

  logic line_valid [LINE];
  logic [1:0] line_slot [LINE];
  logic [18:0] line_phase [LINE];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < LINE; j++) begin
        line_valid[j] <= 1'b0;
      end
    end else begin
      line_valid[0] <= slot_valid_delay[STEP_DELAY];
      for (int j = 1; j < LINE; j++) begin
        line_valid[j] <= line_valid[j-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_slot[0] <= slot_delay[STEP_DELAY];
    line_phase[0] <= frame_phase_held[slot_delay[STEP_DELAY]];
    for (int j = 1; j < LINE; j++) begin
      line_slot[j] <= line_slot[j-1];
      line_phase[j] <= line_phase[j-1];
    end
  end

  // The slot's sample is selected straight from the interpolator outputs
  // into the CORDIC input register, which is the far end of their wires.
  logic [3:0][31:0] sample_now;
  logic [1:0] line_end_slot;
  logic [18:0] line_end_phase;

  assign line_end_slot = line_slot[LINE-1];
  assign line_end_phase = line_phase[LINE-1];

  always_comb begin
    sample_now = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      sample_now[s] = interp_sample[s];
    end
  end

  logic cordic_valid;
  logic [1:0] cordic_slot;
  logic [31:0] cordic_sample;
  logic [17:0] cordic_phase;
  logic [1:0] out_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      cordic_valid <= 1'b0;
    end else begin
      cordic_valid <= line_valid[LINE-1];
    end
  end

  always_ff @(posedge clk) begin
    cordic_slot <= line_end_slot;
    cordic_sample <= line_end_phase[18] ? sample_now[line_end_slot] : 32'd0;
    cordic_phase <= line_end_phase[17:0];
  end

  felg_cordic u_cordic (
    .clk(clk),
    .rst(rst),
    .in_valid(cordic_valid),
    .in_slot(cordic_slot),
    .in_i(cordic_sample[15:0]),
    .in_q(cordic_sample[31:16]),
    .in_phase(cordic_phase),
    .out_valid(rot_valid),
    .out_slot(out_slot),
    .out_i(rot_i),
    .out_q(rot_q)
  );

  assign rot_slot = out_slot;
  assign rot_last = out_slot == 2'd3;

  // frames are at least four cycles apart, which the step timing relies on
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    frame_go |-> go_delay[2:0] == 3'd0);

endmodule
