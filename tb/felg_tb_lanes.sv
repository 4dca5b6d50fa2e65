`timescale 1ns/1ps

// Converter lane receiver for both antennas
module felg_tb_lanes (
  input logic       tick,
  input logic       dac_clk,
  input logic       dac_rst_n,
  input logic [7:0] lane0,
  input logic       frame0,
  input logic [7:0] lane1,
  input logic       frame1,
  input logic [1:0] fwd_clk
);

  localparam int DEPTH = 1 << 21;
  localparam int EPOCHS = 16;
  localparam int MAX_PRINTS = 20;

  // The lanes change with the forwarded clock. Each bit is taken at the first
  // tick (every core_clk edge) after the dac_clk edge that starts it, 1 to
  // 500 ps into the bit time. The bench keeps the two sets of edges an odd
  // number of picoseconds apart, so they never fall in the same time step,
  // and no time step is spent on the receiver alone.
  localparam real DAC_PERIOD = 2.0345;

  // received samples {Q, I}, numbered from the first one after power-up
  logic [31:0] rx0 [DEPTH];
  logic [31:0] rx1 [DEPTH];
  int count = 0;

  // a new epoch starts each time the serializer starts from idle
  int epochs = 0;
  int epoch_first [EPOCHS];
  realtime epoch_time [EPOCHS];

  bit armed = 0;
  bit allow_stop = 0;
  int errors = 0;
  int stops = 0;

  bit running = 0;
  int bit_time = 0;
  logic [7:0] part0 [3];
  logic [7:0] part1 [3];
  realtime reset_edge = 0;

  task automatic report(string message);
    errors++;
    if (errors <= MAX_PRINTS)
      $display("%t lanes: %s", $realtime, message);
  endtask

  always @(posedge dac_rst_n or negedge dac_rst_n)
    reset_edge = $realtime;

  task automatic stop(string why);
    if (running) begin
      stops++;
      if (!allow_stop)
        report($sformatf("serializer stopped (%s) after sample %0d", why, count));
    end
    running = 0;
    bit_time = 0;
  endtask

  logic last_level = 1'b0;

  always @(tick) begin
    logic level;
    bit settled;
    bit expect_frame;

    if (dac_clk !== last_level) begin
      last_level = dac_clk;
      level = dac_clk;
      settled = $realtime - reset_edge > 4 * DAC_PERIOD;

      if (armed && settled) begin
        if (dac_rst_n === 1'b0) begin
          if (fwd_clk !== 2'b00 || lane0 !== 8'h00 || lane1 !== 8'h00 || frame0 !== 1'b0 || frame1 !== 1'b0)
            report($sformatf("converter outputs not low %0.1f ns into dac_rst_n", $realtime - reset_edge));
        end else if (fwd_clk !== {level, level}) begin
          report($sformatf("forwarded clocks %b with dac_clk at %b", fwd_clk, level));
        end
        if (frame0 !== frame1)
          report("frame lanes of the two antennas differ");
        if ($isunknown({lane0, lane1, frame0, frame1}))
          report("unknown value on a lane");
      end

      if (dac_rst_n !== 1'b1) begin
        stop("dac_rst_n");
      end else if (!running) begin
        if (frame0 === 1'b1 && level) begin
          if (epochs < EPOCHS) begin
            epoch_first[epochs] = count;
            epoch_time[epochs] = $realtime;
          end
          epochs++;
          running = 1;
          part0[0] = lane0;
          part1[0] = lane1;
          bit_time = 1;
        end else if (armed && settled) begin
          if (frame0 === 1'b1)
            report("frame lane rises in the low dac_clk phase");
          else if (lane0 !== 8'h00 || lane1 !== 8'h00)
            report("lanes not low while the serializer is idle");
        end
      end else begin
        expect_frame = bit_time < 2;
        if (bit_time == 0 && frame0 === 1'b0) begin
          stop("frame lane low");
          if (lane0 !== 8'h00 || lane1 !== 8'h00)
            report("lanes not low after the serializer stopped");
        end else if (frame0 !== expect_frame || level !== (bit_time % 2 == 0)) begin
          if (!allow_stop)
            report($sformatf("frame lane %b in bit time %0d", frame0, bit_time));
          stop("frame pattern");
        end else if (bit_time < 3) begin
          part0[bit_time] = lane0;
          part1[bit_time] = lane1;
          bit_time++;
        end else begin
          if (count < DEPTH) begin
            rx0[count] = {part0[2], lane0, part0[0], part0[1]};
            rx1[count] = {part1[2], lane1, part1[0], part1[1]};
          end else if (count == DEPTH) begin
            report("sample store full");
          end
          count++;
          bit_time = 0;
        end
      end
    end
  end

endmodule
