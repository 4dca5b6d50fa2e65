// Fetches one extended sample per job from the playing bank and windows it.
// The job names the word and lane of x[(t - L) mod N] and how the window
// applies. The read request goes out in the cycle of job_go, the whole word is
// registered straight off the bank, and the lane is picked a cycle later.

module felg_slot_playout (
  input  logic clk,
  input  logic rst,
  input  logic [1:0] window,
  input  logic job_go,
  input  logic job_read,
  input  logic [7:0] job_word,
  input  logic [2:0] job_lane,
  input  logic job_window,
  input  logic [3:0] job_coef,
  input  logic job_capture,
  input  logic job_tail_clear,
  input  logic play_bank,
  output logic play_ce,
  output logic [7:0] play_addr,
  input  logic [255:0] read_a,
  input  logic [255:0] read_b,
  output logic [31:0] sample,
  output logic sample_valid,
  output logic active
);

  logic [felg_pkg::BANK_LATENCY:0] fetch;
  logic [255:0] word;
  logic [31:0] e;
  logic e_valid;
  logic window_active;

  // read request
  assign play_ce = job_go && job_read;
  assign play_addr = job_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch <= '0;
      e_valid <= 1'b0;
    end else begin
      fetch <= {fetch[felg_pkg::BANK_LATENCY - 1:0], job_go};
      e_valid <= fetch[felg_pkg::BANK_LATENCY];
    end
  end

  // bank word
  // It is taken every cycle, so that the bank output sees one select and no
  // enable before its flop. Only the copy of the cycle after the read is used.
  always_ff @(posedge clk) begin
    word <= play_bank ? read_b : read_a;
  end

  // lane select
  always_ff @(posedge clk) begin
    if (fetch[felg_pkg::BANK_LATENCY]) begin
      e <= job_read ? word[32 * job_lane +: 32] : '0;
    end
  end

  felg_slot_window u_window (
    .clk(clk),
    .rst(rst),
    .window(window),
    .e_valid(e_valid),
    .e(e),
    .use_window(job_window),
    .coef_index(job_coef),
    .capture(job_capture),
    .tail_clear(job_tail_clear),
    .sample(sample),
    .sample_valid(sample_valid),
    .active(window_active)
  );

  assign active = job_go || (fetch != '0) || window_active;

endmodule
