// Register file, core end: answers the requests of the hclk end and keeps the core
// copy of the configuration.
//
// On each request toggle we sample all held registers into a staging copy and the
// command word, wait a few cycles to be sure that no hclk reset changed them under
// us, then carry out the command and toggle ack. The configuration outputs follow
// the staging copy under the rules of the crossing: mode, window and scale only
// while the slot is idle, frequency, gains and route only at a frame boundary, and
// after an hclk reset a busy slot takes only enable = 0 until it is idle.
module felg_regs_core
  import felg_pkg::*;
#(
  parameter int NUM_SLOTS = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic host_up,
  input  logic host_live,
  input  logic req,
  input  slot_cfg_t [NUM_SLOTS-1:0] host_cfg,
  input  logic [1:0] cmd_kind,
  input  logic [8:0] cmd_index,
  input  logic [31:0] cmd_wdata,
  input  logic [NUM_SLOTS-1:0] cmd_clear_drop,
  input  logic cmd_clear_bad_slot,
  input  logic [NUM_SLOTS-1:0] cmd_clear_underrun,

  output logic core_live,
  output logic core_resetting,
  output logic ack,
  output logic [31:0] answer,
  output logic [NUM_SLOTS-1:0] drop_level,
  output logic bad_slot_level,
  output logic [NUM_SLOTS-1:0] underrun_level,
  output logic [NUM_SLOTS-1:0] busy_level,

  output slot_cfg_t [NUM_SLOTS-1:0] cfg,
  input  slot_status_t [NUM_SLOTS-1:0] status,
  input  logic [NUM_SLOTS-1:0] underrun_event,
  input  logic [31:0] frame_count,
  input  logic frame_go,
  input  logic [NUM_SLOTS-1:0][7:0] drop_count,
  input  logic [NUM_SLOTS-1:0] drop_flag,
  input  logic bad_slot_flag,
  output logic [NUM_SLOTS-1:0] clear_drop,
  output logic clear_bad_slot,

  output logic access_req,
  output logic access_write,
  output logic [8:0] access_entry,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata
);

  localparam slot_cfg_t CFG_RESET = '{
    enable: 1'b0,
    route: 2'd0,
    mode: MODE_LTE_NORMAL,
    window: 2'd2,
    scale: 11'h7ff,
    freq: 32'd0,
    gain0: 16'h26dd,
    gain1: 16'h26dd
  };

  localparam logic [1:0] CMD_STATUS = 2'd1;
  localparam logic [1:0] CMD_TW_READ = 2'd2;
  localparam logic [1:0] CMD_TW_WRITE = 2'd3;

  // Cycles between sampling the held registers and acting on them. An hclk reset
  // that changed them before the sample shows on host_up_s within three cycles.
  localparam int SETTLE_CYCLES = 4;

  // Synchronizers
  logic host_up_s;
  logic host_live_s;
  logic req_s;

  felg_sync #(.WIDTH(3)) u_sync_link (
    .clk(clk),
    .d({host_up, host_live, req}),
    .q({host_up_s, host_live_s, req_s})
  );

  // Link state. core_live rises only after the hclk end was seen down with req at 0,
  // so both ends of the handshake have been through reset together.
  logic link_down;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_live <= 1'b0;
      core_resetting <= 1'b1;
    end else begin
      core_live <= host_up_s & (core_live | (~host_live_s & ~req_s));
      if (core_live) begin
        core_resetting <= 1'b0;
      end
    end
  end

  assign link_down = rst | ~core_live | ~host_up_s;

  // Requests
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_SETTLE,
    CORE_START,
    CORE_ACCESS
  } core_state_t;

  core_state_t core_state_q;
  logic last_req_q;
  logic [2:0] settle_q;
  logic new_request;
  logic execute;
  logic act;
  logic access_finish;
  logic [1:0] command_kind_q;
  logic [8:0] command_index_q;
  logic [31:0] command_wdata_q;
  logic [NUM_SLOTS-1:0] command_clear_drop_q;
  logic command_clear_bad_slot_q;
  logic [NUM_SLOTS-1:0] command_clear_underrun_q;
  logic access_busy_q;
  logic [31:0] status_answer;

  assign new_request = core_state_q == CORE_IDLE && req_s != last_req_q;
  assign execute = core_state_q == CORE_SETTLE && settle_q == 3'd0;
  assign act = execute & ~link_down;
  assign access_finish = ~link_down & (core_state_q == CORE_ACCESS) & access_done;

  always_ff @(posedge clk) begin
    if (link_down) begin
      core_state_q <= CORE_IDLE;
      last_req_q <= 1'b0;
      settle_q <= '0;
      access_req <= 1'b0;
    end else begin
      access_req <= 1'b0;
      case (core_state_q)
        CORE_IDLE: begin
          if (new_request) begin
            core_state_q <= CORE_SETTLE;
            last_req_q <= req_s;
            settle_q <= 3'(SETTLE_CYCLES);
          end
        end
        CORE_SETTLE: begin
          settle_q <= settle_q - 3'd1;
          if (execute) begin
            if (command_kind_q == CMD_TW_READ || command_kind_q == CMD_TW_WRITE) begin
              core_state_q <= CORE_START;
            end else begin
              core_state_q <= CORE_IDLE;
            end
          end
        end
        CORE_START: begin
          if (!access_busy_q) begin
            core_state_q <= CORE_ACCESS;
            access_req <= 1'b1;
          end
        end
        default: begin
          if (access_done) begin
            core_state_q <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // ack returns to 0 only once the hclk end is seen down. An earlier change could
  // look like the answer to a request that it still waits for.
  always_ff @(posedge clk) begin
    if (!core_live && !host_live_s) begin
      ack <= 1'b0;
    end else if ((act && !command_kind_q[1]) || access_finish) begin
      ack <= ~ack;
    end
  end

  // Held values are sampled once, when the request is seen
  slot_cfg_t [NUM_SLOTS-1:0] staging_q;
  logic apply_hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_kind_q <= '0;
      command_index_q <= '0;
      command_wdata_q <= '0;
      command_clear_drop_q <= '0;
      command_clear_bad_slot_q <= 1'b0;
      command_clear_underrun_q <= '0;
    end else if (new_request && !link_down) begin
      command_kind_q <= cmd_kind;
      command_index_q <= cmd_index;
      command_wdata_q <= cmd_wdata;
      command_clear_drop_q <= cmd_clear_drop;
      command_clear_bad_slot_q <= cmd_clear_bad_slot;
      command_clear_underrun_q <= cmd_clear_underrun;
    end
  end

  assign access_write = command_kind_q == CMD_TW_WRITE;
  assign access_entry = command_index_q;
  assign access_wdata = command_wdata_q;

  always_ff @(posedge clk) begin
    if (new_request && !link_down) begin
      staging_q <= host_cfg;
    end
  end

  // The staging copy stays out of use from its sample until the request is carried
  // out, and after a core reset until the first full copy. A request cut short by a
  // link reset leaves it out of use until the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      apply_hold_q <= 1'b1;
    end else if (new_request && !link_down) begin
      apply_hold_q <= 1'b1;
    end else if (act) begin
      apply_hold_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_busy_q <= 1'b0;
    end else if (access_req) begin
      access_busy_q <= 1'b1;
    end else if (access_done) begin
      access_busy_q <= 1'b0;
    end
  end

  // Answers
  always_comb begin
    status_answer = frame_count;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (command_index_q[6] && command_index_q[4:3] == 2'(s)) begin
        if (command_index_q[0]) begin
          status_answer = status[s].start_frame;
        end else begin
          status_answer = {drop_count[s], 2'b00, status[s].bank_b, status[s].bank_a,
                           status[s].playing, status[s].busy, status[s].count};
        end
      end
    end
  end

  // No reset here: a core reset just after an answer must not clear it before the
  // hclk end, which may already have seen ack, takes it. Nor does the link state
  // gate it, because without ack the value is never read.
  always_ff @(posedge clk) begin
    if (execute && command_kind_q == CMD_STATUS) begin
      answer <= status_answer;
    end else if (core_state_q == CORE_ACCESS && access_done) begin
      answer <= access_rdata;
    end
  end

  // Sticky flags and clears
  // The first copy after an hclk reset clears them, as the reset does on the hclk side
  logic [NUM_SLOTS-1:0] underrun_q;
  logic after_host_reset_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_drop <= '0;
      clear_bad_slot <= 1'b0;
    end else begin
      clear_drop <= (command_clear_drop_q | {NUM_SLOTS{after_host_reset_q}}) & {NUM_SLOTS{act}};
      clear_bad_slot <= (command_clear_bad_slot_q | after_host_reset_q) & act;
    end
  end

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_flag
    always_ff @(posedge clk) begin
      if (rst) begin
        underrun_q[s] <= 1'b0;
      end else if (underrun_event[s]) begin
        underrun_q[s] <= 1'b1;
      end else if (act && (command_clear_underrun_q[s] || after_host_reset_q)) begin
        underrun_q[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_level <= '0;
      bad_slot_level <= 1'b0;
      busy_level <= '0;
    end else begin
      drop_level <= drop_flag;
      bad_slot_level <= bad_slot_flag;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        busy_level[s] <= status[s].busy;
      end
    end
  end

  assign underrun_level = underrun_q;

  // Frame boundary. A change made at this edge is first seen in the next cycle,
  // which must not be the second, third or fourth cycle of a frame.
  logic [1:0] frame_go_q;
  logic frame_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_go_q <= '0;
    end else begin
      frame_go_q <= {frame_go_q[0], frame_go};
    end
  end

  assign frame_free = ~frame_go & ~|frame_go_q;

  // After an hclk reset

  always_ff @(posedge clk) begin
    if (rst) begin
      after_host_reset_q <= 1'b0;
    end else if (!host_up_s) begin
      after_host_reset_q <= 1'b1;
    end else if (act) begin
      after_host_reset_q <= 1'b0;
    end
  end

  // Core copy
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_copy
    logic deferred_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        deferred_q <= 1'b0;
      end else if (act && after_host_reset_q && busy_level[s]) begin
        deferred_q <= 1'b1;
      end else if (!busy_level[s]) begin
        deferred_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        cfg[s] <= CFG_RESET;
      end else if (!apply_hold_q) begin
        cfg[s].enable <= staging_q[s].enable & ~deferred_q;
        if (!busy_level[s] && !deferred_q) begin
          cfg[s].mode <= staging_q[s].mode;
          cfg[s].window <= staging_q[s].window;
          cfg[s].scale <= staging_q[s].scale;
        end
        if (frame_free && !deferred_q) begin
          cfg[s].route <= staging_q[s].route;
          cfg[s].freq <= staging_q[s].freq;
          cfg[s].gain0 <= staging_q[s].gain0;
          cfg[s].gain1 <= staging_q[s].gain1;
        end
      end
    end
  end

endmodule
