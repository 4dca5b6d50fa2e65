// Subcarrier input: capture at the west pins, slot steering and bank word packing.
//
// Every sc_* pin goes straight into a flop, and one more stage steers the beat to
// its slot. Each slot waits for sc_sos after load_open, then writes four beats at
// a time into its open bank as one 256-bit word and raises load_done with the last
// word. The input is never held back, so beats that no open bank can take are
// dropped and counted.
module felg_input #(
  parameter int NUM_SLOTS = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic [63:0] sc_data,
  input  logic [1:0] sc_slot,
  input  logic sc_sos,
  input  logic sc_valid,
  output logic sc_ready,

  output logic [NUM_SLOTS-1:0] load_we,
  output logic [NUM_SLOTS-1:0][7:0] load_addr,
  output logic [NUM_SLOTS-1:0][255:0] load_data,
  output logic [NUM_SLOTS-1:0] load_done,
  input  logic [NUM_SLOTS-1:0] load_open,
  input  logic [NUM_SLOTS-1:0] load_abort,
  input  logic [NUM_SLOTS-1:0] cfg_n2048,

  output logic [NUM_SLOTS-1:0][7:0] drop_count,
  output logic [NUM_SLOTS-1:0] drop_flag,
  output logic bad_slot_flag,
  input  logic [NUM_SLOTS-1:0] clear_drop,
  input  logic clear_bad_slot
);

  // Pin capture
  logic [63:0] pin_data_q;
  logic [1:0] pin_slot_q;
  logic pin_sos_q;
  logic pin_valid_q;
  logic pin_ready_q;

  always_ff @(posedge clk) begin
    pin_data_q <= sc_data;
    pin_slot_q <= sc_slot;
    pin_sos_q <= sc_sos;
    pin_valid_q <= sc_valid;
  end

  // sc_ready and the copy of it that qualifies the captured beat
  always_ff @(posedge clk) begin
    if (rst) begin
      sc_ready <= 1'b0;
      pin_ready_q <= 1'b0;
    end else begin
      sc_ready <= 1'b1;
      pin_ready_q <= sc_ready;
    end
  end

  // Slot steering
  logic pin_beat;
  logic [NUM_SLOTS-1:0] pin_match;

  assign pin_beat = pin_valid_q & pin_ready_q;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      pin_match[s] = pin_slot_q == 2'(s);
    end
  end

  logic [63:0] beat_data_q;
  logic beat_sos_q;
  logic [NUM_SLOTS-1:0] beat_hit_q;
  logic beat_bad_q;

  always_ff @(posedge clk) begin
    beat_data_q <= pin_data_q;
    beat_sos_q <= pin_sos_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_hit_q <= '0;
      beat_bad_q <= 1'b0;
    end else begin
      beat_hit_q <= pin_match & {NUM_SLOTS{pin_beat}};
      beat_bad_q <= pin_beat & ~|pin_match;
    end
  end

  // Bad slot flag
  always_ff @(posedge clk) begin
    if (rst) begin
      bad_slot_flag <= 1'b0;
    end else if (beat_bad_q) begin
      bad_slot_flag <= 1'b1;
    end else if (clear_bad_slot) begin
      bad_slot_flag <= 1'b0;
    end
  end

  // Per-slot load control and packer
  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_WAIT,
    LOAD_RUN
  } load_state_t;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    load_state_t state_q;
    logic [9:0] beat_count_q;
    logic n2048_q;
    logic accept;
    logic take;
    logic drop;
    logic [9:0] position;
    logic last_beat;

    always_ff @(posedge clk) begin
      if (rst) begin
        n2048_q <= 1'b1;
      end else begin
        n2048_q <= cfg_n2048[s];
      end
    end

    // A load_open or load_abort in the same cycle wins over the beat, so no write
    // reaches the slot after the cycle in which it closed or reopened its bank. The
    // packer itself ignores both, which keeps these late inputs off its 256 enables.
    assign accept = beat_hit_q[s] & (state_q == LOAD_RUN | (state_q == LOAD_WAIT & beat_sos_q));
    assign take = accept & ~load_open[s] & ~load_abort[s];
    assign drop = beat_hit_q[s] & ~take;

    assign position = beat_sos_q ? 10'd0 : beat_count_q;
    assign last_beat = &position[8:0] & (position[9] | ~n2048_q);

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q <= LOAD_IDLE;
        beat_count_q <= '0;
      end else if (load_open[s]) begin
        state_q <= LOAD_WAIT;
        beat_count_q <= '0;
      end else if (load_abort[s]) begin
        state_q <= LOAD_IDLE;
      end else if (take) begin
        state_q <= last_beat ? LOAD_IDLE : LOAD_RUN;
        beat_count_q <= position + 10'd1;
      end
    end

    // Beat b goes to bits 64 (b mod 4) + 63 : 64 (b mod 4) of word b / 4
    for (genvar p = 0; p < 4; p++) begin : g_part
      always_ff @(posedge clk) begin
        if (accept && position[1:0] == 2'(p)) begin
          load_data[s][64*p +: 64] <= beat_data_q;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        load_we[s] <= 1'b0;
        load_done[s] <= 1'b0;
        load_addr[s] <= '0;
      end else begin
        load_we[s] <= take & (&position[1:0]);
        load_done[s] <= take & last_beat;
        if (take && &position[1:0]) begin
          load_addr[s] <= position[9:2];
        end
      end
    end

    // Drop count and flag
    always_ff @(posedge clk) begin
      if (rst) begin
        drop_count[s] <= '0;
        drop_flag[s] <= 1'b0;
      end else if (clear_drop[s]) begin
        drop_count[s] <= {7'd0, drop};
        drop_flag[s] <= drop;
      end else if (drop) begin
        drop_count[s] <= drop_count[s] + {7'd0, ~&drop_count[s]};
        drop_flag[s] <= 1'b1;
      end
    end
  end

endmodule
