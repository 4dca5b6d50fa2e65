// Converter interface: sample FIFO, serializer and DDR launch stage.
//
// The crossbar writes one entry {Q1, I1, Q0, I0} per frame into felg_fifo in core_clk.
// In dac_clk the serializer stays idle with lanes and frames low until the FIFO first
// holds a few entries, then sends one entry every two cycles as four bit times (I high
// byte, I low byte, Q high byte, Q low byte). A sample that finds the FIFO empty goes
// out as zero and sets the sticky underflow flag. Each output leaves through a
// falling-edge flop (shown while dac_clk is high), a rising-edge flop (shown while it
// is low) and the output stage of its antenna, selected by the dac_clk pin ahead of
// the scan mux.
module felg_dac (
  input logic core_clk,
  input logic core_rst,
  input logic scan_en,
  input logic fifo_write,
  input logic [63:0] fifo_data,
  output logic [4:0] fifo_space,
  output logic fifo_ready,

  input logic dac_clk,
  input logic dac_rst,
  input logic dac_clk_pin,
  output logic [7:0] dac0_lane,
  output logic dac0_frame,
  output logic [7:0] dac1_lane,
  output logic dac1_frame,
  output logic [1:0] fwd_clk,
  output logic underflow
);

  // FIFO
  logic read_enable;
  logic [63:0] read_data;
  logic empty;
  logic [4:0] read_count;
  logic read_hold;

  felg_fifo u_fifo (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .fifo_write(fifo_write),
    .fifo_data(fifo_data),
    .fifo_space(fifo_space),
    .fifo_ready(fifo_ready),
    .dac_clk(dac_clk),
    .dac_rst(dac_rst),
    .read_enable(read_enable),
    .read_data(read_data),
    .empty(empty),
    .read_count(read_count),
    .read_hold(read_hold)
  );

  // Serializer. It waits for four entries before it starts. Frames arrive only 2%
  // faster than samples leave, and the write pointer reaches dac_clk with a cycle of
  // jitter, which could leave the second sample missing if we started on the first.
  localparam int START_LEVEL = 4;

  logic started_q;
  logic phase_q;
  logic sample_due;
  logic [63:0] sample_q;
  logic underflow_q;

  assign sample_due = started_q ? phase_q : (read_count >= 5'(START_LEVEL));
  assign read_enable = sample_due;

  always_ff @(posedge dac_clk) begin
    if (read_hold) begin
      started_q <= 1'b0;
      phase_q <= 1'b0;
      sample_q <= '0;
    end else if (sample_due) begin
      if (!empty) begin
        sample_q <= read_data;
        started_q <= 1'b1;
        phase_q <= 1'b0;
      end else begin
        sample_q <= '0;
        phase_q <= 1'b0;
      end
    end else if (started_q) begin
      phase_q <= 1'b1;
    end
  end

  always_ff @(posedge dac_clk) begin
    if (dac_rst) begin
      underflow_q <= 1'b0;
    end else if (!read_hold && started_q && phase_q && empty) begin
      underflow_q <= 1'b1;
    end
  end

  assign underflow = underflow_q;

  // Launch data, I half while phase_q is low
  logic [7:0] lane0_rise_d;
  logic [7:0] lane0_fall_d;
  logic [7:0] lane1_rise_d;
  logic [7:0] lane1_fall_d;
  logic frame_d;

  assign lane0_fall_d = phase_q ? sample_q[31:24] : sample_q[15:8];
  assign lane0_rise_d = phase_q ? sample_q[23:16] : sample_q[7:0];
  assign lane1_fall_d = phase_q ? sample_q[63:56] : sample_q[47:40];
  assign lane1_rise_d = phase_q ? sample_q[55:48] : sample_q[39:32];
  assign frame_d = started_q & ~phase_q;

  // Launch flops. Their resets come from a local flop, because a reset straight from
  // the domain reset would be a half-cycle path into the falling-edge flops.
  logic launch_hold_q;
  logic fwd_run_q;
  logic [7:0] lane0_rise_q;
  logic [7:0] lane0_fall_q;
  logic [7:0] lane1_rise_q;
  logic [7:0] lane1_fall_q;
  logic [1:0] frame_rise_q;
  logic [1:0] frame_fall_q;
  logic [1:0] fwd_rise_q;
  logic [1:0] fwd_fall_q;

  always_ff @(posedge dac_clk) begin
    launch_hold_q <= read_hold;
    fwd_run_q <= ~dac_rst;
  end

  always_ff @(posedge dac_clk) begin
    if (launch_hold_q) begin
      lane0_rise_q <= '0;
      lane1_rise_q <= '0;
      frame_rise_q <= '0;
    end else begin
      lane0_rise_q <= lane0_rise_d;
      lane1_rise_q <= lane1_rise_d;
      frame_rise_q <= {2{frame_d}};
    end
  end

  always_ff @(negedge dac_clk) begin
    if (launch_hold_q) begin
      lane0_fall_q <= '0;
      lane1_fall_q <= '0;
      frame_fall_q <= '0;
    end else begin
      lane0_fall_q <= lane0_fall_d;
      lane1_fall_q <= lane1_fall_d;
      frame_fall_q <= {2{frame_d}};
    end
  end

  // The forwarded clocks keep a launch pair of their own, the rising flop always low,
  // so that they leave through the same flops and mux cells as their lanes.
  always_ff @(posedge dac_clk) begin
    fwd_rise_q <= 2'b00;
  end

  always_ff @(negedge dac_clk) begin
    fwd_fall_q <= {2{fwd_run_q}};
  end

  // Output stages, one per antenna, the forwarded clock in the top bit
  felg_ddr_out #(
    .WIDTH(10)
  ) u_out0 (
    .sel(dac_clk_pin),
    .d_rise({fwd_rise_q[0], frame_rise_q[0], lane0_rise_q}),
    .d_fall({fwd_fall_q[0], frame_fall_q[0], lane0_fall_q}),
    .q({fwd_clk[0], dac0_frame, dac0_lane})
  );

  felg_ddr_out #(
    .WIDTH(10)
  ) u_out1 (
    .sel(dac_clk_pin),
    .d_rise({fwd_rise_q[1], frame_rise_q[1], lane1_rise_q}),
    .d_fall({fwd_fall_q[1], frame_fall_q[1], lane1_fall_q}),
    .q({fwd_clk[1], dac1_frame, dac1_lane})
  );

endmodule
