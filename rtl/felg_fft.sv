// Radix-2 DIF IFFT of one slot, in place in the bank being transformed.
// Each 32-cycle period takes one word pair through eight butterflies, one every four cycles on
// the one real multiplier, and the pair is written back during the next period. We read both
// operand lanes from the bank again for every butterfly, which saves an input buffer, and
// collect the results byte by byte in two shift registers. A ring of eight twiddles is refilled
// from the shared RAM during the last pair of each position.

module felg_fft #(
  parameter int SLOT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         abort,
  input  logic         n2048,
  input  logic [10:0]  scale,
  output logic         busy,
  output logic         done,
  output logic         bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic [255:0] bank_wdata,
  input  logic [255:0] bank_rdata,
  input  logic [1:0]   tw_phase,
  output logic         tw_req,
  output logic [7:0]   tw_addr,
  input  logic [63:0]  tw_rdata
);

  // The schedule is laid out for BANK_LATENCY = 2 and TW_LATENCY = 4. Within the four cycles
  // of a butterfly, reads go out in the first two, writes in the third and twiddle requests in
  // the second. Each stage starts with an empty period, in which the last writes land.

  typedef enum logic [1:0] {
    PERIOD_LEAD,
    PERIOD_GAP,
    PERIOD_PAIR,
    PERIOD_END
  } period_t;

  typedef enum logic [1:0] {
    SPAN_WIDE,
    SPAN_4,
    SPAN_2,
    SPAN_1
  } span_t;

  // lane of the first (second) operand of butterfly b of a period
  function automatic logic [2:0] lane_of(input span_t span, input logic [2:0] b,
                                         input logic second);
    case (span)
      SPAN_WIDE: return b;
      SPAN_4:    return {second, b[1:0]};
      SPAN_2:    return {b[2], second, b[0]};
      default:   return {b[0], b[2], second};
    endcase
  endfunction

  // 1 takes the operand from the second word of the pair
  function automatic logic word_of(input span_t span, input logic [2:1] b, input logic second);
    case (span)
      SPAN_WIDE: return second;
      SPAN_4:    return b[2];
      default:   return b[1];
    endcase
  endfunction

  // Twiddle index k of butterfly b at a word position, halved. Bit 8 is set from k = 512 on, where
  // entry k - 512 is used as (-sin) + j cos, and bits 7:0 give the RAM word.
  function automatic logic [8:0] twiddle_index(input logic [6:0] position, input logic [2:0] b,
                                               input span_t span, input logic [3:0] stride_log);
    logic [2:0] lane_mask;
    logic [9:0] index;
    case (span)
      SPAN_WIDE: lane_mask = 3'd7;
      SPAN_4:    lane_mask = 3'd3;
      SPAN_2:    lane_mask = 3'd1;
      default:   lane_mask = 3'd0;
    endcase
    index = {position, b & lane_mask};
    if (stride_log == 4'd0) begin
      return index[9:1];
    end
    return 9'(index << (stride_log - 4'd1));
  endfunction

  // what a stage needs to know, kept in registers while it runs
  typedef struct packed {
    span_t      span;
    logic [3:0] stride_log;
    logic       split_first;
    logic [2:0] group_bits;
    logic [2:0] position_bits;
    logic       last;
  } stage_plan_t;

  function automatic stage_plan_t plan_of(input logic [3:0] index, input logic wide);
    logic [3:0] span_log;
    stage_plan_t result;
    span_log = (wide ? 4'd10 : 4'd9) - index;
    case (span_log)
      4'd2:    result.span = SPAN_4;
      4'd1:    result.span = SPAN_2;
      4'd0:    result.span = SPAN_1;
      default: result.span = SPAN_WIDE;
    endcase
    result.stride_log  = index + {3'd0, !wide};
    result.split_first = !wide && index == 4'd0;
    if (result.split_first) begin
      result.group_bits    = 3'd1;
      result.position_bits = 3'd6;
    end else if (result.span == SPAN_WIDE) begin
      result.group_bits    = index[2:0];
      result.position_bits = (wide ? 3'd7 : 3'd6) - index[2:0];
    end else begin
      result.group_bits    = wide ? 3'd7 : 3'd6;
      result.position_bits = 3'd0;
    end
    result.last = span_log == 4'd0;
    return result;
  endfunction

  // sequence state
  logic         running;
  logic [4:0]   phase;
  period_t      period;
  logic [3:0]   stage;
  stage_plan_t  plan;
  logic [6:0]   pair;
  logic [1:0]   tw_phase_q;

  always_ff @(posedge clk) begin
    tw_phase_q <= tw_phase;
  end

  logic [6:0] group_mask;
  logic [6:0] position_mask;
  logic       last_pair;
  logic       block_end;

  assign group_mask    = ~(7'h7f << plan.group_bits);
  assign position_mask = ~(7'h7f << plan.position_bits);
  assign last_pair     = pair == {n2048, 6'h3f};
  assign block_end     = (pair & group_mask) == group_mask;

  // Pair c is split into position (high bits) and group (low bits), so each position runs
  // through all its groups on the same eight twiddles. In the first 1,024-point stage the
  // group bit picks position p or p + 32 instead, whose twiddles differ by j.
  logic [7:0] pair_x;
  logic [7:0] pair_y;
  logic [6:0] position;

  always_comb begin
    if (plan.split_first) begin
      pair_x = {2'b00, pair[0], pair[5:1]};
    end else begin
      pair_x = ({1'b0, pair & group_mask} << ({1'b0, plan.position_bits} + 4'd1))
             | {1'b0, pair >> plan.group_bits};
    end
    pair_y   = pair_x | (8'd1 << plan.position_bits);
    position = pair_x[6:0] & position_mask;
  end

  // period sequence
  logic [15:0] scale_wide;
  span_t       work_span;
  logic        work_halve;
  logic        write_pending;
  logic [7:0]  write_x;
  logic [7:0]  write_y;

  assign scale_wide = {5'd0, scale};

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      running       <= 1'b0;
      done          <= 1'b0;
      phase         <= 5'd0;
      period        <= PERIOD_LEAD;
      stage         <= 4'd0;
      plan          <= '0;
      pair          <= 7'd0;
      write_pending <= 1'b0;
      work_span     <= SPAN_WIDE;
      work_halve    <= 1'b0;
    end else if (!running) begin
      done <= 1'b0;
      if (start) begin
        // Phase 1 of every butterfly must fall on this slot's turn at the twiddle RAM, so
        // the lead-in starts at 27 to 30 (tw_phase_q is a cycle old).
        running       <= 1'b1;
        phase         <= 5'd27 + {3'd0, tw_phase_q - 2'(SLOT)};
        period        <= PERIOD_LEAD;
        stage         <= 4'd0;
        plan          <= plan_of(4'd0, n2048);
        pair          <= 7'd0;
        write_pending <= 1'b0;
      end
    end else begin
      phase <= phase + 5'd1;

      if (phase == 5'd30) begin
        write_pending <= period == PERIOD_PAIR;
        write_x       <= pair_x;
        write_y       <= pair_y;
        case (period)
          PERIOD_LEAD: begin
            period <= PERIOD_GAP;
          end
          PERIOD_GAP: begin
            period     <= PERIOD_PAIR;
            pair       <= 7'd0;
            work_span  <= plan.span;
            work_halve <= scale_wide[stage];
          end
          PERIOD_PAIR: begin
            if (!last_pair) begin
              pair <= pair + 7'd1;
            end else if (!plan.last) begin
              period <= PERIOD_GAP;
              stage  <= stage + 4'd1;
              plan   <= plan_of(stage + 4'd1, n2048);
            end else begin
              period <= PERIOD_END;
            end
          end
          default: begin
          end
        endcase
      end

      // the last write lands at the end of phase 11
      if (period == PERIOD_END && phase == 5'd11) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  assign busy = running;

  // bank requests
  logic [2:1] read_butterfly;
  logic       read_second;
  logic       bank_ce_q;
  logic       bank_we_q;
  logic       write_second;

  assign read_butterfly = phase[4:3] + {1'b0, phase[2] && phase[1:0] == 2'd3};
  assign read_second    = phase[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (rst || abort || !running) begin
      bank_ce_q    <= 1'b0;
      bank_we_q    <= 1'b0;
      bank_addr    <= 8'd0;
      write_second <= 1'b0;
    end else begin
      bank_ce_q <= 1'b0;
      bank_we_q <= 1'b0;
      if (period == PERIOD_PAIR && (phase[1:0] == 2'd3 || phase[1:0] == 2'd0)) begin
        bank_ce_q <= 1'b1;
        bank_addr <= word_of(plan.span, read_butterfly, read_second) ? pair_y : pair_x;
      end
      if (write_pending && (phase == 5'd5 || phase == 5'd9)) begin
        bank_ce_q    <= 1'b1;
        bank_we_q    <= 1'b1;
        bank_addr    <= phase[3] ? write_y : write_x;
        write_second <= phase[3];
      end
    end
  end

  // nothing more reaches the bank from the abort cycle on
  assign bank_ce = bank_ce_q && !abort;
  assign bank_we = bank_we_q && !abort;

  // operand lanes, first operand a cycle ahead of the second
  logic [255:0] read_word;
  logic [2:0]   lane_select;
  logic [31:0]  lane_b;
  logic [31:0]  lane_a;

  always_ff @(posedge clk) begin
    read_word   <= bank_rdata;
    lane_select <= lane_of(work_span, phase[4:2], phase[0]);
    lane_b      <= read_word[32*lane_select +: 32];
    lane_a      <= lane_b;
  end

  // In phase 0 of a butterfly the twiddle index gives the refill address, in phase 1 the
  // upper half flag of the butterfly itself.
  logic [6:0] fetch_position;
  logic [8:0] butterfly_index;

  assign fetch_position  = period == PERIOD_GAP ? 7'd0 : position + 7'd1;
  assign butterfly_index = twiddle_index(phase[0] ? position : fetch_position, phase[4:2],
                                         plan.span, plan.stride_log);

  // upper half flag, kept per butterfly
  logic upper_token;
  logic upper_product;
  logic upper_sum;

  always_ff @(posedge clk) begin
    if (phase[1:0] == 2'd1) begin
      upper_token   <= butterfly_index[8];
      upper_product <= upper_token;
    end
    if (phase[1:0] == 2'd2) begin
      upper_sum <= upper_product;
    end
  end

  // twiddle fetch
  logic       fetching;
  logic       fetch_both;
  logic       tw_both;
  logic [felg_pkg::TW_LATENCY-1:0] fill_delay;
  logic [felg_pkg::TW_LATENCY-1:0] both_delay;

  assign fetching   = period == PERIOD_GAP || (period == PERIOD_PAIR && block_end && !last_pair);
  assign fetch_both = plan.stride_log == 4'd0;

  always_ff @(posedge clk) begin
    if (rst || abort || !running) begin
      tw_req       <= 1'b0;
      tw_addr      <= 8'd0;
      tw_both      <= 1'b0;
      fill_delay   <= '0;
      both_delay   <= '0;
    end else begin
      // a word of two entries is requested by the butterfly of its odd entry
      tw_req <= 1'b0;
      if (phase[1:0] == 2'd0 && fetching && !(fetch_both && !phase[2])) begin
        tw_req  <= 1'b1;
        tw_addr <= butterfly_index[7:0];
        tw_both <= fetch_both;
      end
      fill_delay <= {fill_delay[felg_pkg::TW_LATENCY-2:0], tw_req};
      both_delay <= {both_delay[felg_pkg::TW_LATENCY-2:0], tw_req && tw_both};
    end
  end

  // datapath
  logic [7:0]  sum_byte;
  logic [7:0]  product_byte;
  logic [15:0] diff_part;
  logic [15:0] twiddle_part;

  felg_fft_butterfly u_butterfly (
    .clk       (clk),
    .lane_a    (lane_a),
    .lane_b    (lane_b),
    .halve     (work_halve),
    .load      (phase[1:0] == 2'd1),
    .sum_byte  (sum_byte),
    .diff_part (diff_part)
  );

  felg_fft_twiddle_cache u_twiddle_cache (
    .clk          (clk),
    .tw_rdata     (tw_rdata),
    .fill         (fill_delay[felg_pkg::TW_LATENCY-1]),
    .fill_both    (both_delay[felg_pkg::TW_LATENCY-1]),
    .capture      (phase[1:0] == 2'd1),
    .upper        (upper_token),
    .advance      (phase[1:0] != 2'd3),
    .twiddle_part (twiddle_part)
  );

  felg_fft_cmul u_cmul (
    .clk          (clk),
    .diff_part    (diff_part),
    .twiddle_part (twiddle_part),
    .step         (phase[1:0] + 2'd1),
    .upper        (upper_sum),
    .product_byte (product_byte)
  );

  // Result words build up a byte a cycle. In the span-1 stage every odd butterfly swaps the two
  // streams, so that each word gets its own eight positions in order. Odd bytes are held
  // inverted, so that the shift needs no inverters between flops.
  localparam logic [255:0] ODD_BYTES = {16{16'hff00}};

  logic         swap;
  logic [255:0] x_held;
  logic [255:0] y_held;
  logic [255:0] x_word;
  logic [255:0] y_word;

  assign swap   = work_span == SPAN_1 && phase[2:0] inside {3'd2, 3'd3, 3'd4, 3'd5};
  assign x_word = x_held ^ ODD_BYTES;
  assign y_word = y_held ^ ODD_BYTES;

  always_ff @(posedge clk) begin
    x_held <= {(swap ? product_byte : sum_byte), x_word[255:8]} ^ ODD_BYTES;
    y_held <= {(swap ? sum_byte : product_byte), y_word[255:8]} ^ ODD_BYTES;
  end

  assign bank_wdata = write_second ? y_word : x_word;

  // own turn at the twiddle RAM, no requests while idle, latencies the schedule was laid out for
  assert property (@(posedge clk) disable iff (rst !== 1'b0) tw_req |-> tw_phase == 2'(SLOT));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !busy |-> !bank_ce && !tw_req);
  assert property (@(posedge clk) felg_pkg::BANK_LATENCY == 2 && felg_pkg::TW_LATENCY == 4);

endmodule
