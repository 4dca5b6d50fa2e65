// Slot engine of one carrier: bank roles, symbol timing and playout.
// While one bank plays a period, the other is loaded by the input and
// transformed in place by the IFFT. At each period boundary the transformed
// bank starts to play and the one that played opens for the next symbol, or
// the period plays zeros if no symbol is ready. After a disable the slot
// finishes its period, plays the windowed suffix and 32 zeros, and goes idle.

module felg_slot #(
  parameter int SLOT = 0
) (
  input  logic clk,
  input  logic rst,
  // only enable, mode, window and scale are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  felg_pkg::slot_cfg_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic busy,
  input  logic frame_go,
  input  logic sample_tick,
  input  logic [31:0] frame_count,
  input  logic load_we,
  input  logic [7:0] load_addr,
  input  logic [255:0] load_data,
  input  logic load_done,
  output logic load_open,
  output logic load_abort,
  output logic cfg_n2048,
  input  logic [1:0] tw_phase,
  output logic tw_req,
  output logic [7:0] tw_addr,
  input  logic [63:0] tw_rdata,
  output logic [31:0] play_sample,
  output logic play_live,
  output felg_pkg::slot_status_t status,
  output logic underrun_event
);

  // A discarded bank opens again only after this many cycles, so that words of
  // the dropped symbol still on their way from the input find it closed.
  localparam logic [2:0] OPEN_GUARD = 3'd7;

  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_WAIT,
    SLOT_RUN,
    SLOT_DRAIN
  } slot_state_t;

  typedef enum logic [1:0] {
    WORK_FREE,
    WORK_LOAD,
    WORK_TRANSFORM,
    WORK_READY
  } work_state_t;

  // configuration
  logic enable;
  logic n2048;
  logic [1:0] mode;
  logic [1:0] window;
  logic [10:0] scale;
  logic [4:0] window_length;
  logic [11:0] symbol_length;
  logic [10:0] symbol_mask;

  // inputs taken at the edge
  logic take;
  logic load_done_q;

  // slot and bank roles
  slot_state_t state;
  logic stopping;
  logic staged;
  logic work_bank;
  work_state_t work;
  logic play_held;
  logic open_pending;
  logic [2:0] open_wait;

  // decisions
  logic ready;
  logic begin_first;
  logic advance;
  logic stop_now;
  logic to_period;
  logic to_drain;
  logic underrun;
  logic swap;
  logic cancel;
  logic stop_request;
  logic discard;
  logic drain_done;

  // staged sample
  logic stage_first;
  logic stage_period;
  logic stage_drain;
  logic stage_next;
  logic stage_zero;
  logic [1:0] step;
  logic new_period;
  logic [11:0] sample_index;
  logic [9:0] prefix;
  logic [10:0] symbol_index;
  logic [11:0] period_last;
  logic [3:0] period_phase;
  logic [15:0] period_number;
  logic period_zero;
  logic period_first;
  logic opens_period;
  logic opens_drain;
  logic last_of_period;
  logic last_of_drain;
  logic [10:0] position;

  // status
  logic [15:0] count;
  logic playing;
  logic [1:0] bank_a_state;
  logic [1:0] bank_b_state;
  logic [31:0] start_frame;

  // playout job
  logic job_go;
  logic job_read;
  logic [7:0] job_word;
  logic [2:0] job_lane;
  logic job_window;
  logic [3:0] job_coef;
  logic job_capture;
  logic job_tail_clear;
  logic sample_valid;
  logic playout_active;

  // transform
  logic fft_start;
  logic fft_abort;
  logic fft_busy;
  logic fft_done;
  logic fft_ce;
  logic fft_we;
  logic [7:0] fft_addr;
  logic [255:0] fft_wdata;
  logic [255:0] fft_rdata;

  // banks
  logic play_ce;
  logic [7:0] play_addr;
  logic a_load;
  logic a_transform;
  logic a_play;
  logic b_load;
  logic b_transform;
  logic b_play;
  logic [255:0] work_wdata;
  logic a_ce;
  logic a_we;
  logic [7:0] a_addr;
  logic [255:0] read_a;
  logic b_ce;
  logic b_we;
  logic [7:0] b_addr;
  logic [255:0] read_b;

  function automatic logic [9:0] prefix_length(input logic [1:0] slot_mode, input logic [3:0] phase);
    case (slot_mode)
      felg_pkg::MODE_LTE_EXTENDED: return 10'd512;
      felg_pkg::MODE_NR_30K: return (phase == 4'd0) ? 10'd88 : 10'd72;
      default: return (phase == 4'd0 || phase == 4'd7) ? 10'd160 : 10'd144;
    endcase
  endfunction

  function automatic logic [10:0] bit_reverse(input logic [10:0] index, input logic wide);
    logic [10:0] result;
    for (int i = 0; i < 11; i++) begin
      result[i] = index[10 - i];
    end
    return wide ? result : {1'b0, result[10:1]};
  endfunction

  function automatic logic [1:0] work_code(input work_state_t value);
    case (value)
      WORK_LOAD: return felg_pkg::BANK_LOAD;
      WORK_TRANSFORM: return felg_pkg::BANK_XFORM;
      WORK_READY: return felg_pkg::BANK_XFORM;
      default: return felg_pkg::BANK_FREE;
    endcase
  endfunction

  // configuration copy
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      n2048 <= 1'b1;
      mode <= felg_pkg::MODE_LTE_NORMAL;
      window <= '0;
      scale <= '0;
    end else begin
      enable <= cfg.enable;
      n2048 <= (cfg.mode != felg_pkg::MODE_NR_30K);
      mode <= cfg.mode;
      window <= cfg.window;
      scale <= cfg.scale;
    end
  end

  assign cfg_n2048 = n2048;

  always_comb begin
    case (window)
      2'd1: window_length = 5'd4;
      2'd2: window_length = 5'd8;
      2'd3: window_length = 5'd16;
      default: window_length = 5'd0;
    endcase
  end

  assign symbol_length = n2048 ? 12'd2048 : 12'd1024;
  assign symbol_mask = n2048 ? 11'h7ff : 11'h3ff;

  // tick and load handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      take <= 1'b0;
      load_done_q <= 1'b0;
    end else begin
      take <= sample_tick && play_live;
      load_done_q <= load_done;
    end
  end

  // decisions of this cycle
  // The next period is settled when the last sample of a period is taken, one
  // sample ahead of its start, because its first sample must be ready by then.
  assign ready = (work == WORK_READY);
  assign begin_first = (state == SLOT_WAIT) && enable && !staged && ready;
  assign advance = take && (state != SLOT_IDLE);
  assign stop_now = stopping || !enable;
  assign to_period = advance && last_of_period && !stop_now;
  assign to_drain = advance && last_of_period && stop_now;
  assign underrun = to_period && !ready;
  assign swap = begin_first || (to_period && ready);
  assign cancel = (state == SLOT_WAIT) && !enable && !play_live && !take;
  assign stop_request = !enable && !stopping && ((state == SLOT_RUN) || (state == SLOT_WAIT && take));
  assign discard = cancel || stop_request || underrun;
  assign drain_done = advance && (state == SLOT_DRAIN) && last_of_drain;

  // slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SLOT_IDLE;
      stopping <= 1'b0;
      staged <= 1'b0;
    end else begin
      case (state)
        SLOT_IDLE: begin
          if (enable) begin
            state <= SLOT_WAIT;
          end
          stopping <= 1'b0;
          staged <= 1'b0;
        end
        SLOT_WAIT: begin
          if (take) begin
            state <= SLOT_RUN;
          end else if (cancel) begin
            state <= SLOT_IDLE;
          end
        end
        SLOT_RUN: begin
          if (to_drain) begin
            state <= SLOT_DRAIN;
          end
        end
        default: begin
          if (drain_done) begin
            state <= SLOT_IDLE;
          end
        end
      endcase

      if (begin_first) begin
        staged <= 1'b1;
      end
      if (stop_request) begin
        stopping <= 1'b1;
      end
    end
  end

  // Live rises as soon as the first sample is ready. A disable before period 0
  // drops it again, unless a tick takes the sample in that very cycle, in
  // which case period 0 has started and plays out.
  always_ff @(posedge clk) begin
    if (rst) begin
      play_live <= 1'b0;
    end else if (state == SLOT_WAIT) begin
      if (!enable && !take) begin
        play_live <= play_live && sample_tick;
      end else if (enable && staged && sample_valid) begin
        play_live <= 1'b1;
      end
    end else if (drain_done || state == SLOT_IDLE) begin
      play_live <= 1'b0;
    end
  end

  // bank roles
  always_ff @(posedge clk) begin
    if (rst) begin
      work_bank <= 1'b0;
      work <= WORK_FREE;
      play_held <= 1'b0;
      open_pending <= 1'b0;
      open_wait <= '0;
      load_open <= 1'b0;
      load_abort <= 1'b0;
      fft_start <= 1'b0;
      fft_abort <= 1'b0;
    end else begin
      load_open <= 1'b0;
      load_abort <= 1'b0;
      fft_start <= 1'b0;
      fft_abort <= 1'b0;

      if (state == SLOT_IDLE) begin
        work_bank <= 1'b0;
      end else if (swap) begin
        work_bank <= !work_bank;
      end

      if (state == SLOT_IDLE || cancel || underrun || to_drain) begin
        play_held <= 1'b0;
      end else if (swap) begin
        play_held <= 1'b1;
      end

      if (discard && work == WORK_LOAD) begin
        load_abort <= 1'b1;
      end
      if (discard && work == WORK_TRANSFORM && !fft_done) begin
        fft_abort <= 1'b1;
      end

      if (state == SLOT_IDLE) begin
        work <= WORK_FREE;
        open_pending <= enable;
        open_wait <= '0;
      end else if (discard) begin
        work <= WORK_FREE;
        open_pending <= underrun;
        open_wait <= OPEN_GUARD;
      end else if (swap) begin
        work <= WORK_FREE;
        open_pending <= 1'b1;
        open_wait <= '0;
      end else if (open_pending) begin
        if (open_wait == '0) begin
          work <= WORK_LOAD;
          load_open <= 1'b1;
          open_pending <= 1'b0;
        end else begin
          open_wait <= open_wait - 3'd1;
        end
      end else if (load_done_q && work == WORK_LOAD) begin
        work <= WORK_TRANSFORM;
        fft_start <= 1'b1;
      end else if (fft_done && work == WORK_TRANSFORM) begin
        work <= WORK_READY;
      end
    end
  end

  // staging of the next sample
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_first <= 1'b0;
      stage_period <= 1'b0;
      stage_drain <= 1'b0;
      stage_next <= 1'b0;
      stage_zero <= 1'b0;
    end else begin
      stage_first <= begin_first;
      stage_period <= to_period;
      stage_drain <= to_drain;
      stage_next <= advance && !last_of_period && !drain_done;
      stage_zero <= underrun;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      new_period <= 1'b0;
      period_zero <= 1'b0;
      period_first <= 1'b0;
      opens_period <= 1'b0;
      opens_drain <= 1'b0;
      last_of_period <= 1'b0;
      last_of_drain <= 1'b0;
      job_go <= 1'b0;
    end else begin
      job_go <= 1'b0;
      if (stage_first || stage_period || stage_drain || stage_next) begin
        opens_period <= stage_first || stage_period;
        opens_drain <= stage_drain;
        new_period <= stage_first || stage_period;
        step <= 2'd1;
      end else if (step == 2'd3) begin
        job_go <= 1'b1;
        last_of_period <= (state != SLOT_DRAIN) && (sample_index == period_last);
        last_of_drain <= (state == SLOT_DRAIN) && (sample_index == 12'(window_length) + 12'd31);
        step <= '0;
      end else if (step != '0) begin
        step <= step + 2'd1;
      end

      if (stage_first || stage_period) begin
        period_zero <= stage_zero;
        period_first <= stage_first;
      end
    end
  end

  // timeline and job words
  // Stage events and staging steps never meet, so each word has its own enable.
  always_ff @(posedge clk) begin
    if (stage_first || stage_period || stage_drain) begin
      sample_index <= '0;
    end else if (stage_next) begin
      sample_index <= sample_index + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_next) begin
      symbol_index <= (symbol_index + 11'd1) & symbol_mask;
    end else if (step == 2'd2 && new_period) begin
      symbol_index <= 11'(symbol_length - 12'(prefix));
    end
  end

  always_ff @(posedge clk) begin
    if (step == 2'd1 && new_period) begin
      prefix <= prefix_length(mode, period_phase);
    end
    if (step == 2'd2 && new_period) begin
      period_last <= 12'(prefix) + symbol_length - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step == 2'd3) begin
      job_read <= (state != SLOT_DRAIN) && !period_zero;
      job_word <= position[10:3];
      job_lane <= position[2:0];
      job_window <= (sample_index < 12'(window_length));
      job_coef <= sample_index[3:0];
      job_capture <= (state != SLOT_DRAIN) && (symbol_index < 11'(window_length));
      job_tail_clear <= (state != SLOT_DRAIN) && period_first;
    end
  end

  // period count and prefix phase
  always_ff @(posedge clk) begin
    if (stage_first) begin
      period_number <= '0;
      period_phase <= '0;
    end else if (stage_period) begin
      period_number <= period_number + 16'd1;
      period_phase <= (period_phase == 4'd13) ? 4'd0 : period_phase + 4'd1;
    end
  end

  assign position = bit_reverse(symbol_index, n2048);

  // status
  // busy is a cycle late on purpose. The clock gate closes only after it falls,
  // so the last change of every register, status included, still gets an edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      underrun_event <= 1'b0;
      count <= '0;
      playing <= 1'b0;
      bank_a_state <= felg_pkg::BANK_FREE;
      bank_b_state <= felg_pkg::BANK_FREE;
      start_frame <= '0;
    end else begin
      busy <= (state != SLOT_IDLE)
              || open_pending
              || load_open
              || load_abort
              || fft_start
              || fft_abort
              || underrun_event
              || fft_busy
              || playout_active
              || (step != '0)
              || job_go;
      bank_a_state <= work_bank ? (play_held ? felg_pkg::BANK_PLAY : felg_pkg::BANK_FREE) : work_code(work);
      bank_b_state <= work_bank ? work_code(work) : (play_held ? felg_pkg::BANK_PLAY : felg_pkg::BANK_FREE);
      underrun_event <= 1'b0;
      if (state == SLOT_IDLE && enable) begin
        count <= '0;
      end
      if (advance && opens_period) begin
        count <= period_number;
        playing <= 1'b1;
        underrun_event <= period_zero;
      end
      if (advance && opens_drain) begin
        playing <= 1'b0;
      end
      if (state == SLOT_WAIT && play_live && sample_tick) begin
        start_frame <= frame_count;
      end
    end
  end

  assign status.count = count;
  assign status.busy = busy;
  assign status.playing = playing;
  assign status.bank_a = bank_a_state;
  assign status.bank_b = bank_b_state;
  assign status.start_frame = start_frame;

  // transform
  felg_fft #(
    .SLOT(SLOT)
  ) u_fft (
    .clk(clk),
    .rst(rst),
    .start(fft_start),
    .abort(fft_abort),
    .n2048(n2048),
    .scale(scale),
    .busy(fft_busy),
    .done(fft_done),
    .bank_ce(fft_ce),
    .bank_we(fft_we),
    .bank_addr(fft_addr),
    .bank_wdata(fft_wdata),
    .bank_rdata(fft_rdata),
    .tw_phase(tw_phase),
    .tw_req(tw_req),
    .tw_addr(tw_addr),
    .tw_rdata(tw_rdata)
  );

  assign fft_rdata = work_bank ? read_b : read_a;

  // playout
  felg_slot_playout u_playout (
    .clk(clk),
    .rst(rst),
    .window(window),
    .job_go(job_go),
    .job_read(job_read),
    .job_word(job_word),
    .job_lane(job_lane),
    .job_window(job_window),
    .job_coef(job_coef),
    .job_capture(job_capture),
    .job_tail_clear(job_tail_clear),
    .play_bank(!work_bank),
    .play_ce(play_ce),
    .play_addr(play_addr),
    .read_a(read_a),
    .read_b(read_b),
    .sample(play_sample),
    .sample_valid(sample_valid),
    .active(playout_active)
  );

  // bank requests by role
  // Only the work bank is ever written, so both banks share one write word.
  assign work_wdata = (work == WORK_TRANSFORM) ? fft_wdata : load_data;

  assign a_load = !work_bank && (work == WORK_LOAD);
  assign a_transform = !work_bank && (work == WORK_TRANSFORM);
  assign a_play = work_bank && play_held;
  assign b_load = work_bank && (work == WORK_LOAD);
  assign b_transform = work_bank && (work == WORK_TRANSFORM);
  assign b_play = !work_bank && play_held;

  assign a_ce = (a_load && load_we) || (a_transform && fft_ce) || (a_play && play_ce);
  assign a_we = (a_load && load_we) || (a_transform && fft_we);
  assign a_addr = a_transform ? fft_addr : (a_load ? load_addr : play_addr);

  assign b_ce = (b_load && load_we) || (b_transform && fft_ce) || (b_play && play_ce);
  assign b_we = (b_load && load_we) || (b_transform && fft_we);
  assign b_addr = b_transform ? fft_addr : (b_load ? load_addr : play_addr);

  felg_bank u_bank_a (
    .clk(clk),
    .rst(rst),
    .ce(a_ce),
    .we(a_we),
    .addr(a_addr),
    .wdata(work_wdata),
    .rdata(read_a)
  );

  felg_bank u_bank_b (
    .clk(clk),
    .rst(rst),
    .ce(b_ce),
    .we(b_we),
    .addr(b_addr),
    .wdata(work_wdata),
    .rdata(read_b)
  );

  // a sample tick always starts a frame
  assert property (@(posedge clk) disable iff (rst !== 1'b0) sample_tick |-> frame_go);

  // the staged sample is complete before the next tick can take it
  assert property (@(posedge clk) disable iff (rst !== 1'b0) take |-> (step == '0) && !job_go && !playout_active);

endmodule
