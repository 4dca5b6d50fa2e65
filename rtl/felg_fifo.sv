// Asynchronous FIFO of sixteen {Q1, I1, Q0, I0} entries from core_clk to dac_clk.
//
// Entries sit in core_clk flops, each behind its own clock gate, and the dac_clk side
// reads them through a mux behind Gray pointers that cross in felg_sync. A reset of
// either domain holds both sides through a request and acknowledge in each direction.
// A side clears its pointer only while the other side is known to be held, so an
// active side never sees a pointer jump.
module felg_fifo (
  input logic core_clk,
  input logic core_rst,
  input logic scan_en,
  input logic fifo_write,
  input logic [63:0] fifo_data,
  output logic [4:0] fifo_space,
  output logic fifo_ready,

  input logic dac_clk,
  input logic dac_rst,
  input logic read_enable,
  output logic [63:0] read_data,
  output logic empty,
  output logic [4:0] read_count,
  output logic read_hold
);

  localparam int DEPTH = felg_pkg::FIFO_DEPTH;

  // crossings
  logic core_req_q;
  logic core_release_q;
  logic core_ack_q;
  logic core_ack_seen;
  logic [1:0] core_ack_count_q;
  logic core_req_seen;
  logic dac_req_q;
  logic dac_release_q;
  logic dac_ack_q;
  logic dac_ack_seen;
  logic [1:0] dac_ack_count_q;
  logic dac_req_seen;
  logic [4:0] write_gray_q;
  logic [4:0] write_gray_seen;
  logic [4:0] read_gray_q;
  logic [4:0] read_gray_seen;

  felg_sync u_sync_core_req (
    .clk(dac_clk),
    .d(core_req_q),
    .q(core_req_seen)
  );

  felg_sync u_sync_core_ack (
    .clk(core_clk),
    .d(core_ack_q),
    .q(core_ack_seen)
  );

  felg_sync u_sync_dac_req (
    .clk(core_clk),
    .d(dac_req_q),
    .q(dac_req_seen)
  );

  felg_sync u_sync_dac_ack (
    .clk(dac_clk),
    .d(dac_ack_q),
    .q(dac_ack_seen)
  );

  felg_sync #(
    .WIDTH(5)
  ) u_sync_write_gray (
    .clk(dac_clk),
    .d(write_gray_q),
    .q(write_gray_seen)
  );

  felg_sync #(
    .WIDTH(5)
  ) u_sync_read_gray (
    .clk(core_clk),
    .d(read_gray_q),
    .q(read_gray_seen)
  );

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Reset request, core side. The request drops only after the acknowledge has been
  // seen for four cycles, so that the cleared write pointer reaches dac_clk more than a
  // dac_clk period ahead of the drop.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_req_q <= 1'b1;
      core_release_q <= 1'b0;
      core_ack_count_q <= '0;
    end else if (core_req_q) begin
      if (!core_ack_seen) begin
        core_ack_count_q <= '0;
      end else if (core_ack_count_q != 2'd3) begin
        core_ack_count_q <= core_ack_count_q + 2'd1;
      end else begin
        core_req_q <= 1'b0;
        core_release_q <= 1'b1;
      end
    end else if (core_release_q) begin
      if (!core_ack_seen) begin
        core_release_q <= 1'b0;
      end
    end
  end

  // Reset request, dac side
  always_ff @(posedge dac_clk) begin
    if (dac_rst) begin
      dac_req_q <= 1'b1;
      dac_release_q <= 1'b0;
      dac_ack_count_q <= '0;
    end else if (dac_req_q) begin
      if (!dac_ack_seen) begin
        dac_ack_count_q <= '0;
      end else if (dac_ack_count_q != 2'd3) begin
        dac_ack_count_q <= dac_ack_count_q + 2'd1;
      end else begin
        dac_req_q <= 1'b0;
        dac_release_q <= 1'b1;
      end
    end else if (dac_release_q) begin
      if (!dac_ack_seen) begin
        dac_release_q <= 1'b0;
      end
    end
  end

  // Acknowledges
  always_ff @(posedge core_clk) begin
    dac_ack_q <= dac_req_seen;
  end

  always_ff @(posedge dac_clk) begin
    core_ack_q <= core_req_seen;
  end

  // Write side. Frames that started before a reset still write for a while after
  // the handshake ends. We hold the write side until fifo_write has been quiet for
  // fifteen cycles, which drops them, so the stream restarts without a gap that the
  // serializer would see as an underflow.
  localparam int QUIET_CYCLES = 15;

  logic handshake_hold;
  logic [3:0] quiet_count_q;
  logic write_hold;
  logic write_clear;
  logic write_accept;
  logic [4:0] write_binary_q;
  logic [4:0] write_binary_next;
  logic [4:0] read_binary_seen;
  logic [4:0] write_used;
  logic [63:0] entry [DEPTH];

  assign handshake_hold = core_rst | core_req_q | core_release_q | dac_req_seen;
  assign write_hold = handshake_hold | (quiet_count_q != 4'(QUIET_CYCLES));
  assign write_clear = (core_req_q & core_ack_seen) | dac_req_seen;
  assign write_accept = fifo_write & ~write_hold;
  assign write_binary_next = write_binary_q + {4'd0, write_accept};
  assign read_binary_seen = gray_to_binary(read_gray_seen);
  assign write_used = write_binary_q + {4'd0, fifo_write} - read_binary_seen;

  always_ff @(posedge core_clk) begin
    if (handshake_hold) begin
      quiet_count_q <= '0;
    end else if (fifo_write) begin
      if (quiet_count_q != 4'(QUIET_CYCLES)) begin
        quiet_count_q <= '0;
      end
    end else if (quiet_count_q != 4'(QUIET_CYCLES)) begin
      quiet_count_q <= quiet_count_q + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_clear) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_hold) begin
      fifo_space <= '0;
      fifo_ready <= 1'b0;
    end else begin
      fifo_space <= 5'(DEPTH) - write_used;
      fifo_ready <= 1'b1;
    end
  end

  // Storage, one clock gate per entry. The core reset opens every gate, as it does
  // elsewhere in the domain.
  logic [DEPTH-1:0] entry_clk;

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic entry_enable;
    logic [63:0] entry_q;

    assign entry_enable = (write_accept && write_binary_q[3:0] == 4'(e)) || core_rst;

    felg_clock_gate u_gate (
      .clk(core_clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= fifo_data;
    end

    assign entry[e] = entry_q;
  end

  // Read side
  logic read_clear;
  logic [4:0] read_binary_q;
  logic [4:0] read_binary_next;

  assign read_hold = dac_rst | dac_req_q | dac_release_q | core_req_seen;
  assign read_clear = (dac_req_q & dac_ack_seen) | core_req_seen;
  assign empty = read_gray_q == write_gray_seen;
  assign read_count = gray_to_binary(write_gray_seen) - read_binary_q;
  assign read_binary_next = read_binary_q + {4'd0, read_enable & ~empty & ~read_hold};
  assign read_data = entry[read_binary_q[3:0]];

  always_ff @(posedge dac_clk) begin
    if (read_clear) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // The frames must never write into a full FIFO
  assert property (@(posedge core_clk) disable iff (write_hold)
    fifo_write |-> (write_binary_q - read_binary_seen) < 5'(DEPTH));

endmodule
