// Three half-band stages that take one slot from 30.72 to 245.76 Msps.
//
// We take the input at a sample tick and run each frame through the stages as
// an event of two cycles, one per component. A frame's sample shows on
// interp_sample nine cycles after its frame_go and holds until the same point
// of the next frame, where the rotator reads it. interp_live is not delayed,
// so that the rotator can step its oscillator before the sample arrives.
module felg_interp (
  input  logic clk,
  input  logic rst,
  input  logic frame_go,
  input  logic sample_tick,
  input  logic [31:0] play_sample,
  input  logic play_live,
  output logic [31:0] interp_sample,
  output logic interp_live
);

  // frame position and liveness
  logic [2:0] frame_index;
  logic [31:0] sample;
  logic go_delay [2];
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_index <= '0;
      interp_live <= 1'b0;
      go_delay[0] <= 1'b0;
      go_delay[1] <= 1'b0;
      phase <= 1'b0;
    end else begin
      phase <= !phase;

      // A frame_go on the first edge after the slot's clock gate reopens can
      // fall right behind the first half of an event from before the gap,
      // which would then end in another frame. That frame is dropped, event
      // and count. The gate closes only while the interpolator carries no
      // sample, and the next sample tick sets the count again.
      if (frame_go && !go_delay[0]) begin
        frame_index <= sample_tick ? 3'd0 : frame_index + 3'd1;
      end
      if (sample_tick) begin
        interp_live <= play_live;
      end
      go_delay[0] <= frame_go && !go_delay[0];
      go_delay[1] <= go_delay[0];
    end
  end

  always_ff @(posedge clk) begin
    if (sample_tick && play_live) begin
      sample <= play_sample;
    end
  end

  // stage chain
  logic valid [4];
  logic q [4];
  logic [2:0] frame [4];
  logic live [4];
  logic [15:0] data [4];

  // The stages trade I and Q every cycle, so an event must start with the
  // component that their hist_a holds then (Q while phase is high). The
  // two-cycle stage latency keeps all three stages in step.
  assign valid[0] = go_delay[0] || go_delay[1];
  assign q[0] = phase;
  assign frame[0] = frame_index;
  assign live[0] = interp_live;
  assign data[0] = phase ? sample[31:16] : sample[15:0];

  felg_halfband #(.STAGE(1)) u_stage1 (
    .clk(clk),
    .rst(rst),
    .in_valid(valid[0]),
    .in_q(q[0]),
    .in_frame(frame[0]),
    .in_live(live[0]),
    .in_data(data[0]),
    .out_valid(valid[1]),
    .out_q(q[1]),
    .out_frame(frame[1]),
    .out_live(live[1]),
    .out_data(data[1])
  );

  felg_halfband #(.STAGE(2)) u_stage2 (
    .clk(clk),
    .rst(rst),
    .in_valid(valid[1]),
    .in_q(q[1]),
    .in_frame(frame[1]),
    .in_live(live[1]),
    .in_data(data[1]),
    .out_valid(valid[2]),
    .out_q(q[2]),
    .out_frame(frame[2]),
    .out_live(live[2]),
    .out_data(data[2])
  );

  felg_halfband #(.STAGE(3)) u_stage3 (
    .clk(clk),
    .rst(rst),
    .in_valid(valid[2]),
    .in_q(q[2]),
    .in_frame(frame[2]),
    .in_live(live[2]),
    .in_data(data[2]),
    .out_valid(valid[3]),
    .out_q(q[3]),
    .out_frame(frame[3]),
    .out_live(live[3]),
    .out_data(data[3])
  );

  // both halves change together
  logic second;
  logic [15:0] first_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      second <= 1'b0;
    end else begin
      second <= valid[3] && !second;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[3] && !second) begin
      first_data <= data[3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      interp_sample <= '0;
    end else if (valid[3] && second) begin
      interp_sample <= q[3] ? {data[3], first_data} : {first_data, data[3]};
    end
  end

  // output rules
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    valid[3] && !live[3] |-> data[3] == '0);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    valid[3] && second |-> $past(valid[3]) && $past(q[3]) != q[3] && $past(frame[3]) == frame[3]);

endmodule
