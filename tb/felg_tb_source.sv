`timescale 1ns/1ps

// Subcarrier source, one channel per slot and one spare
module felg_tb_source (
  input  logic        clk,
  output logic [63:0] sc_data,
  output logic [1:0]  sc_slot,
  output logic        sc_sos,
  output logic        sc_valid,
  input  logic        sc_ready
);

  localparam int STREAMS = 5;
  localparam int DEPTH = 8192;
  localparam int CHANNELS = 5;

  // beats of every stream, stream s from s * DEPTH
  logic [63:0] beats [STREAMS * DEPTH];

  bit active    [CHANNELS];
  int ch_slot   [CHANNELS];
  int ch_first  [CHANNELS];
  int ch_count  [CHANNELS];
  int ch_sent   [CHANNELS];
  bit ch_sos    [CHANNELS];
  int ch_gap    [CHANNELS];
  int ch_hold   [CHANNELS];

  int current = -1;
  int last = 0;
  int taken = 0;
  int waiting = 0;

  initial begin
    sc_data = '0;
    sc_slot = '0;
    sc_sos = 1'b0;
    sc_valid = 1'b0;
    for (int c = 0; c < CHANNELS; c++)
      active[c] = 0;
  end

  task automatic load(int stream, string path);
    $readmemh(path, beats, stream * DEPTH);
  endtask

  // first < 0 sends random data
  task automatic send(int channel, int slot, int first, int count, bit sos, int gap);
    if (active[channel])
      waiting--;
    ch_slot[channel] = slot;
    ch_first[channel] = first;
    ch_count[channel] = count;
    ch_sent[channel] = 0;
    ch_sos[channel] = sos;
    ch_gap[channel] = gap;
    ch_hold[channel] = 0;
    active[channel] = count > 0;
    if (active[channel])
      waiting++;
  endtask

  task automatic finish(int channel);
    while (active[channel])
      @(posedge clk);
  endtask

  task automatic abort(int channel);
    if (active[channel])
      waiting--;
    active[channel] = 0;
  endtask

  function automatic int sent(int channel);
    return ch_sent[channel];
  endfunction

  function automatic logic [63:0] beat_data(int channel);
    if (ch_first[channel] < 0)
      return {$urandom(), $urandom()};
    return beats[ch_first[channel] + ch_sent[channel]];
  endfunction

  // A beat stays on the port until it is taken. Channels take turns beat by beat.
  task automatic step();
    int pick;

    if (current >= 0 && sc_valid && sc_ready === 1'b1) begin
      if (active[current]) begin
        ch_sent[current]++;
        if (ch_sent[current] == ch_count[current]) begin
          active[current] = 0;
          waiting--;
        end
        ch_hold[current] = ch_gap[current];
      end
      taken++;
      current = -1;
    end else if (current >= 0 && !active[current]) begin
      current = -1;
    end

    for (int c = 0; c < CHANNELS; c++)
      if (ch_hold[c] > 0 && c != current)
        ch_hold[c]--;

    if (current < 0) begin
      pick = -1;
      for (int offset = 1; offset <= CHANNELS; offset++) begin
        int c;
        c = (last + offset) % CHANNELS;
        if (pick < 0 && active[c] && ch_hold[c] == 0)
          pick = c;
      end
      if (pick >= 0) begin
        current = pick;
        last = pick;
        sc_data <= beat_data(pick);
        sc_slot <= 2'(ch_slot[pick]);
        sc_sos <= ch_sos[pick] && ch_sent[pick] == 0;
        sc_valid <= 1'b1;
      end else begin
        sc_valid <= 1'b0;
        sc_sos <= 1'b0;
      end
    end
  endtask

  always @(posedge clk)
    if (waiting > 0 || current >= 0 || sc_valid)
      step();

endmodule
