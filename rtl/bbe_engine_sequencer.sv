// Block sequencing and bank addressing for the estimator engine.
module bbe_engine_sequencer #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BLOCK START AND SETUP
  input  logic        start,
  input  logic        start_buffer,
  input  logic        setup_valid,
  input  logic [87:0] cand_vec,

  // PASS BOUNDARIES
  input  logic        next_pass,          // issue the next readback pass now
  input  logic        final_pass,         // pass counter is on the last pass
  input  logic        finish,             // mask of the last pass is being loaded

  // RESULT HANDSHAKE
  input  logic        result_ready,
  output logic        result_valid,
  output logic        idle,
  output logic        near_done,
  output logic        window_phase,

  // WINDOW BANKS
  output logic        w_read,
  output logic [7:0]  w_addr0,
  output logic [7:0]  w_addr1,
  output logic [7:0]  w_addr2,
  output logic [7:0]  w_addr3,

  // ERROR BANKS
  output logic        e_enable,
  output logic        e_write,
  output logic [5:0]  e_addr,

  // LINE BAY CONTROL
  output logic [3:0]  preamble_load,      // current block row pair arriving
  output logic        match_valid,        // a matching read is at the banks
  output logic [2:0]  match_shift,
  output logic        match_word_odd,
  output logic [2:0]  match_row_even,     // block row served by the even bay
  output logic [2:0]  match_row_odd,      // block row served by the odd bay
  output logic        match_half,

  // ACCUMULATOR INPUT
  output logic        word_valid,
  output logic [2:0]  word_candidate,
  output logic [1:0]  word_pair,
  output logic [3:0]  word_select,        // one-hot: match straight, match swapped, read straight, read swapped
  output logic        word_pass_last
);

  localparam bit HALF_ROWS = (LANES == 8);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PREAMBLE,
    PHASE_MATCH,
    PHASE_GAP,
    PHASE_READ
  } phase_t;

  // KIND OF ISSUED TOKEN
  localparam logic [1:0] KIND_NONE     = 2'd0;
  localparam logic [1:0] KIND_PREAMBLE = 2'd1;
  localparam logic [1:0] KIND_MATCH    = 2'd2;
  localparam logic [1:0] KIND_READ     = 2'd3;

  // CANDIDATE TABLES
  logic       setup_clk;
  logic [5:0] base_even_q [8];            // offset of the even bay's line, odd-word bank
  logic [5:0] base_odd_q  [8];            // offset of the odd bay's line, odd-word bank
  logic [2:0] shift_q     [8];
  logic       word_odd_q  [8];
  logic       dy_odd_q    [8];
  logic       tables_ready_q;

  bbe_clock_gate u_setup_gate (
    .clk     (clk),
    .enable  (setup_valid),
    .scan_en (scan_en),
    .gclk    (setup_clk)
  );

  for (genvar k = 0; k < 8; k++) begin : g_table
    logic [5:0] dx;
    logic [4:0] dy;
    logic [5:0] column;
    logic [3:0] line_odd;
    logic [3:0] line_even;
    logic [5:0] segment_odd;

    assign dx          = cand_vec[11*k +: 6];
    assign dy          = cand_vec[11*k+6 +: 5];
    assign column      = dx + 6'd16;
    assign line_odd    = dy[4:1] + 4'd4;
    assign line_even   = line_odd + {3'd0, dy[0]};
    assign segment_odd = {4'd0, column[5:4]};

    always_ff @(posedge setup_clk) begin
      base_even_q[k] <= {1'b0, line_even, 1'b0} + {2'd0, line_even} + segment_odd;
      base_odd_q[k]  <= {1'b0, line_odd, 1'b0} + {2'd0, line_odd} + segment_odd;
      shift_q[k]     <= column[2:0];
      word_odd_q[k]  <= column[3];
      dy_odd_q[k]    <= dy[0];
    end
  end

  // SEQUENCE STATE
  phase_t     phase_q;
  phase_t     phase_d;
  logic       buffer_q;
  logic [2:0] candidate_q;
  logic [2:0] candidate_d;
  logic [1:0] pair_q;
  logic [1:0] pair_d;
  logic       half_q;
  logic       half_d;

  // NEXT TOKEN
  logic       block_start;
  logic       transfer;
  logic [1:0] kind_d;
  logic [2:0] token_candidate;
  logic [1:0] token_pair;
  logic       token_half;
  logic       token_last;
  logic       token_read;
  logic       token_last_read;

  assign block_start = start && (phase_q == PHASE_IDLE);

  always_comb begin
    phase_d         = phase_q;
    candidate_d     = candidate_q;
    pair_d          = pair_q;
    half_d          = half_q;
    kind_d          = KIND_NONE;
    token_candidate = candidate_q;
    token_pair      = pair_q;
    token_half      = half_q;
    token_last      = 1'b0;

    case (phase_q)
      PHASE_IDLE: begin
        if (block_start) begin
          kind_d      = KIND_PREAMBLE;
          token_pair  = 2'd0;
          pair_d      = 2'd1;
          phase_d     = PHASE_PREAMBLE;
        end
      end

      PHASE_PREAMBLE: begin
        kind_d = KIND_PREAMBLE;
        pair_d = pair_q + 2'd1;
        if (pair_q == 2'd3) begin
          phase_d     = PHASE_MATCH;
          candidate_d = 3'd0;
          half_d      = 1'b0;
        end
      end

      PHASE_MATCH: begin
        // Matching waits for the candidate tables when setup comes late.
        if (tables_ready_q) begin
          kind_d     = KIND_MATCH;
          token_last = (candidate_q == 3'd7) && (pair_q == 2'd3) && (half_q || !HALF_ROWS);
          if (HALF_ROWS && !half_q) begin
            half_d = 1'b1;
          end else begin
            half_d = 1'b0;
            {candidate_d, pair_d} = {candidate_q, pair_q} + 5'd1;
          end
          if (token_last) begin
            phase_d = PHASE_GAP;
          end
        end
      end

      PHASE_GAP: begin
        if (next_pass) begin
          kind_d          = KIND_READ;
          token_candidate = 3'd0;
          token_pair      = 2'd0;
          {candidate_d, pair_d} = 5'd1;
          phase_d         = PHASE_READ;
        end
      end

      PHASE_READ: begin
        kind_d     = KIND_READ;
        token_last = (candidate_q == 3'd7) && (pair_q == 2'd3);
        {candidate_d, pair_d} = {candidate_q, pair_q} + 5'd1;
        if (token_last) begin
          phase_d = PHASE_GAP;
        end
      end

      default: begin
        phase_d = PHASE_IDLE;
      end
    endcase

    // A result is only offered after the last pass, so the transfer never
    // meets a token.
    if (transfer) begin
      phase_d = PHASE_IDLE;
    end

    if (kind_d != KIND_MATCH) begin
      token_half = 1'b0;
    end
  end

  assign token_read      = (kind_d == KIND_PREAMBLE) || ((kind_d == KIND_MATCH) && !token_half);
  assign token_last_read = (kind_d == KIND_MATCH) && (token_candidate == 3'd7) && (token_pair == 2'd3) && !token_half;

  // WINDOW ADDRESSES
  logic [5:0] three_pairs;
  logic [5:0] offset_even_d;
  logic [5:0] offset_odd_d;
  logic       word_odd_d;
  logic [5:0] offset_w0;
  logic [5:0] offset_w1;
  logic [5:0] offset_w2;
  logic [5:0] offset_w3;
  logic       buffer_d;

  assign three_pairs   = {3'd0, token_pair, 1'b0} + {4'd0, token_pair};
  assign offset_even_d = base_even_q[token_candidate] + three_pairs;
  assign offset_odd_d  = base_odd_q[token_candidate] + three_pairs;
  assign word_odd_d    = word_odd_q[token_candidate];
  assign buffer_d      = block_start ? start_buffer : buffer_q;

  always_comb begin
    if (kind_d == KIND_PREAMBLE) begin
      offset_w0 = 6'd36 + {4'd0, token_pair};
      offset_w1 = offset_w0;
      offset_w2 = offset_w0;
      offset_w3 = offset_w0;
    end else begin
      offset_w0 = offset_even_d + {5'd0, word_odd_d};
      offset_w1 = offset_even_d;
      offset_w2 = offset_odd_d + {5'd0, word_odd_d};
      offset_w3 = offset_odd_d;
    end
  end

  always_ff @(posedge clk) begin
    w_addr0 <= {1'b0, buffer_d, offset_w0};
    w_addr1 <= {1'b0, buffer_d, offset_w1};
    w_addr2 <= {1'b0, buffer_d, offset_w2};
    w_addr3 <= {1'b0, buffer_d, offset_w3};
  end

  // ISSUED TOKEN
  logic [1:0] issue_kind_q;
  logic [2:0] issue_candidate_q;
  logic [1:0] issue_pair_q;
  logic       issue_half_q;
  logic       issue_last_q;
  logic       issue_last_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q           <= PHASE_IDLE;
      buffer_q          <= 1'b0;
      candidate_q       <= 3'd0;
      pair_q            <= 2'd0;
      half_q            <= 1'b0;
      issue_kind_q      <= KIND_NONE;
      issue_candidate_q <= 3'd0;
      issue_pair_q      <= 2'd0;
      issue_half_q      <= 1'b0;
      issue_last_q      <= 1'b0;
      issue_last_read_q <= 1'b0;
      w_read            <= 1'b0;
    end else begin
      phase_q           <= phase_d;
      buffer_q          <= buffer_d;
      candidate_q       <= candidate_d;
      pair_q            <= pair_d;
      half_q            <= half_d;
      issue_kind_q      <= kind_d;
      issue_candidate_q <= token_candidate;
      issue_pair_q      <= token_pair;
      issue_half_q      <= token_half;
      issue_last_q      <= token_last;
      issue_last_read_q <= token_last_read;
      w_read            <= token_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tables_ready_q <= 1'b0;
    end else if (setup_valid) begin
      tables_ready_q <= 1'b1;
    end else if (block_start) begin
      tables_ready_q <= 1'b0;
    end
  end

  // MATCH TOKEN PIPELINE
  // Stage 1 is the bank access, stage 2 the alignment, stage 3 the lanes'
  // error and stage 4 the error word at the bay outputs.
  logic [1:0] stage_kind_q      [1:3];
  logic [2:0] stage_candidate_q [1:3];
  logic [1:0] stage_pair_q      [1:3];
  logic       stage_half_q      [1:3];
  logic       stage_last_q      [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        stage_kind_q[s]      <= KIND_NONE;
        stage_candidate_q[s] <= 3'd0;
        stage_pair_q[s]      <= 2'd0;
        stage_half_q[s]      <= 1'b0;
        stage_last_q[s]      <= 1'b0;
      end
    end else begin
      stage_kind_q[1]      <= issue_kind_q;
      stage_candidate_q[1] <= issue_candidate_q;
      stage_pair_q[1]      <= issue_pair_q;
      stage_half_q[1]      <= issue_half_q;
      stage_last_q[1]      <= issue_last_q;
      for (int s = 2; s <= 3; s++) begin
        stage_kind_q[s]      <= stage_kind_q[s-1];
        stage_candidate_q[s] <= stage_candidate_q[s-1];
        stage_pair_q[s]      <= stage_pair_q[s-1];
        stage_half_q[s]      <= stage_half_q[s-1];
        stage_last_q[s]      <= stage_last_q[s-1];
      end
    end
  end

  // LINE BAY CONTROL
  // Each bay registers its own copy, since the selects fan out to every lane.
  logic match_dy_odd;
  logic align_dy_odd_q;

  assign match_valid    = (stage_kind_q[1] == KIND_MATCH);
  assign match_shift    = shift_q[stage_candidate_q[1]];
  assign match_word_odd = word_odd_q[stage_candidate_q[1]];
  assign match_dy_odd   = dy_odd_q[stage_candidate_q[1]];
  assign match_row_even = {stage_pair_q[1], match_dy_odd};
  assign match_row_odd  = {stage_pair_q[1], !match_dy_odd};
  assign match_half     = stage_half_q[1];

  always_ff @(posedge clk) begin
    align_dy_odd_q <= match_dy_odd;
  end

  for (genvar t = 0; t < 4; t++) begin : g_preamble
    assign preamble_load[t] = (stage_kind_q[2] == KIND_PREAMBLE) && (stage_pair_q[2] == t[1:0]);
  end

  // ERROR BANK CONTROL
  // Matching writes end before the first readback of pass 2 is issued, so
  // the two never meet on the single port.
  logic match_write_d;
  logic read_d;

  assign match_write_d = (stage_kind_q[3] == KIND_MATCH) && (stage_half_q[3] || !HALF_ROWS);
  assign read_d        = (kind_d == KIND_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_enable <= 1'b0;
      e_write  <= 1'b0;
    end else begin
      e_enable <= match_write_d || read_d;
      e_write  <= match_write_d;
    end
  end

  always_ff @(posedge clk) begin
    if (match_write_d) begin
      e_addr <= {1'b0, stage_candidate_q[3], stage_pair_q[3]};
    end else begin
      e_addr <= {1'b0, token_candidate, token_pair};
    end
  end

  // READBACK TOKEN PIPELINE
  logic       read_valid_q     [1:2];
  logic [2:0] read_candidate_q [1:2];
  logic [1:0] read_pair_q      [1:2];
  logic       read_last_q      [1:2];
  logic       read_dy_odd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 2; s++) begin
        read_valid_q[s]     <= 1'b0;
        read_candidate_q[s] <= 3'd0;
        read_pair_q[s]      <= 2'd0;
        read_last_q[s]      <= 1'b0;
      end
      read_dy_odd_q       <= 1'b0;
    end else begin
      read_valid_q[1]     <= (issue_kind_q == KIND_READ);
      read_candidate_q[1] <= issue_candidate_q;
      read_pair_q[1]      <= issue_pair_q;
      read_last_q[1]      <= issue_last_q;
      read_dy_odd_q       <= dy_odd_q[issue_candidate_q];
      read_valid_q[2]     <= read_valid_q[1];
      read_candidate_q[2] <= read_candidate_q[1];
      read_pair_q[2]      <= read_pair_q[1];
      read_last_q[2]      <= read_last_q[1];
    end
  end

  // ACCUMULATOR INPUT TOKEN
  // The word selects are decoded a cycle early because each drives the
  // 128 row multiplexers in front of the accumulator.
  logic       error_dy_odd_q;
  logic       match_word_q;
  logic [2:0] match_candidate_q;
  logic [1:0] match_pair_q;
  logic       match_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_dy_odd_q    <= 1'b0;
      match_word_q      <= 1'b0;
      match_candidate_q <= 3'd0;
      match_pair_q      <= 2'd0;
      match_last_q      <= 1'b0;
      word_select       <= 4'd0;
    end else begin
      error_dy_odd_q    <= align_dy_odd_q;
      word_select[0]    <= match_write_d && !error_dy_odd_q;
      word_select[1]    <= match_write_d && error_dy_odd_q;
      word_select[2]    <= read_valid_q[1] && !read_dy_odd_q;
      word_select[3]    <= read_valid_q[1] && read_dy_odd_q;
      match_word_q      <= match_write_d;
      match_candidate_q <= stage_candidate_q[3];
      match_pair_q      <= stage_pair_q[3];
      match_last_q      <= stage_last_q[3];
    end
  end

  assign word_valid     = match_word_q || read_valid_q[2];
  assign word_candidate = read_valid_q[2] ? read_candidate_q[2] : match_candidate_q;
  assign word_pair      = read_valid_q[2] ? read_pair_q[2] : match_pair_q;
  assign word_pass_last = read_valid_q[2] ? read_last_q[2] : match_last_q;

  // WINDOW PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_phase <= 1'b0;
    end else if (block_start) begin
      window_phase <= 1'b1;
    end else if (w_read && issue_last_read_q) begin
      window_phase <= 1'b0;
    end
  end

  // RESULT AND IDLE
  assign transfer = result_valid && result_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      idle         <= 1'b1;
    end else begin
      if (finish) begin
        result_valid <= 1'b1;
      end else if (transfer) begin
        result_valid <= 1'b0;
      end
      if (block_start) begin
        idle <= 1'b0;
      end else if (transfer) begin
        idle <= 1'b1;
      end
    end
  end

  // NEAR DONE
  // The countdown is loaded with the cycles from the final token's issue to
  // result_valid, so near_done leads result_valid by exactly eight cycles.
  localparam logic [3:0] TAIL_MATCH = 4'd10;
  localparam logic [3:0] TAIL_READ  = 4'd8;

  logic [3:0] tail_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count_q <= 4'd0;
    end else if (token_last && final_pass) begin
      tail_count_q <= (kind_d == KIND_READ) ? TAIL_READ : TAIL_MATCH;
    end else if (tail_count_q != 4'd0) begin
      tail_count_q <= tail_count_q - 4'd1;
    end
  end

  assign near_done = idle || result_valid || ((tail_count_q != 4'd0) && (tail_count_q <= 4'd8));

endmodule
