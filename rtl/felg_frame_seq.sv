// Frame sequencer, frame counter and sample ticks.
//
// We start a frame only if the free entries that the FIFO reports exceed the
// frames still in flight, so the FIFO never overflows, and while there is room
// the frames follow every four cycles. A frame stays in flight from its
// frame_go until its write shows in fifo_space, which SPACE_LAG covers.
module felg_frame_seq #(
  // Cycles from fifo_write at this input to the write showing in fifo_space
  // at this input. A larger value is safe and only lowers the FIFO level.
  parameter int SPACE_LAG = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic [4:0] fifo_space,
  input  logic fifo_ready,
  input  logic fifo_write,
  output logic frame_go,
  output logic sample_tick,
  output logic [31:0] frame_count,
  output logic [1:0] frame_phase
);

  // FIFO side, registered at the input
  logic [4:0] space;
  logic ready;
  logic [SPACE_LAG-1:0] write_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      space <= '0;
      ready <= 1'b0;
      write_delay <= '0;
    end else begin
      space <= fifo_space;
      ready <= fifo_ready;
      write_delay <= {write_delay[SPACE_LAG-2:0], fifo_write};
    end
  end

  // frames in flight
  logic [4:0] in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 5'(frame_go) - 5'(write_delay[SPACE_LAG-1]);
    end
  end

  // The count moves on in the cycle after frame_go, so it shows each frame's
  // own index in its frame_go cycle, and the next index when we decide.
  logic frame_free;
  logic start;

  assign frame_free = frame_phase == 2'd3 || (frame_phase == 2'd0 && !frame_go);
  assign start = ready && frame_free && space > in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_go <= 1'b0;
      sample_tick <= 1'b0;
      frame_phase <= 2'd0;
      frame_count <= '0;
    end else begin
      frame_go <= start;
      sample_tick <= start && frame_count[2:0] == 3'd0;
      frame_phase <= (frame_go || frame_phase != 2'd0) ? frame_phase + 2'd1 : 2'd0;
      frame_count <= frame_count + 32'(frame_go);
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    in_flight <= 5'(felg_pkg::FIFO_DEPTH));

endmodule
