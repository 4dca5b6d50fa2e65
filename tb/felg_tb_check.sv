`timescale 1ns/1ps

// Expected antenna samples from the slots' rotator streams
module felg_tb_check;

  localparam int STREAMS = 5;
  localparam int FRAMES = 1 << 16;
  localparam int LIVES = 32;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam int MAX_PRINTS = 12;

  // rotator output r[k] = {Q[17:0], I[17:0]}, stream s from s * FRAMES
  logic [35:0] stream [STREAMS * FRAMES];
  int stream_frames [STREAMS];

  // A life runs from one enable of a slot, with k = 0 at its START_FRAME. Its
  // stream is known for k < limit, and the slot gives zero from k = zero_from on.
  int life_count = 0;
  int life_slot [LIVES];
  int life_era [LIVES];
  int life_stream [LIVES];
  longint life_start [LIVES];
  longint life_limit [LIVES];
  longint life_zero [LIVES];
  logic [31:0] life_gain [LIVES];
  logic [1:0] life_route [LIVES];
  longint life_checked [LIVES];

  longint checked [2];
  longint nonzero [2];
  longint mismatches [2];
  int prints = 0;
  bit hinted = 0;

  // Loop bounds are variables, so that Verilator keeps the loops rolled.
  int slots = 3;
  int antennas = 2;

  initial begin
    for (int a = 0; a < 2; a++) begin
      checked[a] = 0;
      nonzero[a] = 0;
      mismatches[a] = 0;
    end
  end

  task automatic load(int index, string path, int frames);
    $readmemh(path, stream, index * FRAMES);
    stream_frames[index] = frames;
  endtask

  function automatic int add_life(int slot, int era, int index, longint start, longint limit,
                                  longint zero_from, logic [31:0] gain, logic [1:0] route);
    int id;
    id = life_count;
    if (id >= LIVES)
      return -1;
    life_slot[id] = slot;
    life_era[id] = era;
    life_stream[id] = index;
    life_start[id] = start;
    life_limit[id] = limit;
    life_zero[id] = zero_from;
    life_gain[id] = gain;
    life_route[id] = route;
    life_checked[id] = 0;
    life_count++;
    return id;
  endfunction

  function automatic void cut_life(int id, longint limit, longint zero_from);
    if (limit < life_limit[id])
      life_limit[id] = limit;
    if (zero_from < life_zero[id])
      life_zero[id] = zero_from;
  endfunction

  // the life of a slot in force at a frame, or -1 before its first one
  function automatic int life_at(int slot, int era, longint frame);
    int found;
    found = -1;
    for (int id = 0; id < life_count; id++)
      if (life_slot[id] == slot && life_era[id] == era && life_start[id] <= frame)
        if (found < 0 || life_start[id] > life_start[found])
          found = id;
    return found;
  endfunction

  function automatic logic [15:0] sat16(longint value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  // expected sample {Q, I} of an antenna, and whether it is known
  function automatic bit expected(int era, longint frame, int antenna, output logic [31:0] value,
                                  output bit is_nonzero);
    longint acc_i;
    longint acc_q;
    acc_i = 0;
    acc_q = 0;
    value = '0;
    is_nonzero = 0;
    for (int slot = 0; slot < slots; slot++) begin
      int id;
      longint k;
      logic [35:0] r;
      longint gain;
      id = life_at(slot, era, frame);
      if (id >= 0 && life_route[id][antenna]) begin
        k = frame - life_start[id];
        if (k < life_limit[id] && k < stream_frames[life_stream[id]]) begin
          r = stream[life_stream[id] * FRAMES + int'(k)];
          gain = antenna == 0 ? longint'(life_gain[id][15:0]) : longint'(life_gain[id][31:16]);
          acc_i += longint'($signed(r[17:0])) * gain;
          acc_q += longint'($signed(r[35:18])) * gain;
        end else if (k < life_zero[id]) begin
          return 0;
        end
      end
    end
    value = {sat16((acc_q + 8192) >>> 14), sat16((acc_i + 8192) >>> 14)};
    is_nonzero = value != 0;
    return 1;
  endfunction

  function automatic void count_lives(int era, longint frame, int antenna);
    for (int slot = 0; slot < slots; slot++) begin
      int id;
      id = life_at(slot, era, frame);
      if (id >= 0 && life_route[id][antenna] && frame - life_start[id] < life_limit[id])
        life_checked[id]++;
    end
  endfunction

  function automatic string iq(logic [31:0] value);
    return $sformatf("I %0d Q %0d", $signed(value[15:0]), $signed(value[31:16]));
  endfunction

  // For the first mismatch, look for the frame that the sample does match.
  function automatic void hint(int era, longint frame, int antenna, logic [31:0] got);
    logic [31:0] value;
    bit is_nonzero;
    for (longint offset = -64; offset <= 64; offset++) begin
      if (offset != 0 && frame + offset >= 0)
        if (expected(era, frame + offset, antenna, value, is_nonzero))
          if (is_nonzero && value == got) begin
            $display("         the sample received matches frame %0d", frame + offset);
            return;
          end
    end
  endfunction

  function automatic void compare(int era, longint frame, logic [31:0] got0, logic [31:0] got1);
    for (int antenna = 0; antenna < antennas; antenna++) begin
      logic [31:0] value;
      logic [31:0] got;
      bit is_nonzero;
      got = antenna == 0 ? got0 : got1;
      if (expected(era, frame, antenna, value, is_nonzero)) begin
        checked[antenna]++;
        if (is_nonzero)
          nonzero[antenna]++;
        count_lives(era, frame, antenna);
        if (got !== value) begin
          mismatches[antenna]++;
          prints++;
          if (prints <= MAX_PRINTS)
            $display("mismatch: antenna %0d frame %0d (reset era %0d): expected %s, got %s",
                     antenna, frame, era, iq(value), iq(got));
          if (!hinted) begin
            hinted = 1;
            hint(era, frame, antenna, got);
          end
        end
      end
    end
  endfunction

endmodule
