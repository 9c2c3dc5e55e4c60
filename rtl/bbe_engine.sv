// Estimator engine: matching, masked passes, selection and mask assignment for one block at a time.
module bbe_engine #(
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
  input  logic [63:0] init_mask,
  input  logic [63:0] default_mask,
  input  logic [7:0]  clip,
  input  logic [1:0]  passes,

  // STATUS
  output logic        idle,
  output logic        near_done,
  output logic        window_phase,

  // WINDOW BANKS
  output logic        w_read,
  output logic [7:0]  w_addr0,
  output logic [7:0]  w_addr1,
  output logic [7:0]  w_addr2,
  output logic [7:0]  w_addr3,
  input  logic [63:0] w_rdata0,
  input  logic [63:0] w_rdata1,
  input  logic [63:0] w_rdata2,
  input  logic [63:0] w_rdata3,

  // ERROR BANKS
  output logic        e0_enable,
  output logic        e0_write,
  output logic [5:0]  e0_addr,
  output logic [63:0] e0_wdata,
  input  logic [63:0] e0_rdata,
  output logic        e1_enable,
  output logic        e1_write,
  output logic [5:0]  e1_addr,
  output logic [63:0] e1_wdata,
  input  logic [63:0] e1_rdata,

  // RESULT
  output logic        result_valid,
  input  logic        result_ready,
  output logic [10:0] fg_vec,
  output logic [10:0] bg_vec,
  output logic [2:0]  fg_index,
  output logic [2:0]  bg_index,
  output logic [63:0] mask,
  output logic [1:0]  passes_run
);

  // BLOCK SETTINGS
  logic        settings_clk;
  logic [7:0]  clip_q;
  logic [63:0] default_mask_q;

  bbe_clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (setup_valid),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    clip_q         <= clip;
    default_mask_q <= default_mask;
  end

  // SEQUENCER
  // The next pass is issued a cycle after the pass counter asks for it, so
  // that its first word meets the accumulator's registered pass mask.
  logic        next_pass;
  logic        next_pass_q;
  logic        final_pass;
  logic        finish;
  logic        e_enable;
  logic        e_write;
  logic [5:0]  e_addr;
  logic [3:0]  preamble_load;
  logic        match_valid;
  logic [2:0]  match_shift;
  logic        match_word_odd;
  logic [2:0]  match_row_even;
  logic [2:0]  match_row_odd;
  logic        match_half;
  logic        word_valid;
  logic [2:0]  word_candidate;
  logic [1:0]  word_pair;
  logic [3:0]  word_select;
  logic        word_pass_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pass_q <= 1'b0;
    end else begin
      next_pass_q <= next_pass;
    end
  end

  bbe_engine_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .start_buffer   (start_buffer),
    .setup_valid    (setup_valid),
    .cand_vec       (cand_vec),
    .next_pass      (next_pass_q),
    .final_pass     (final_pass),
    .finish         (finish),
    .result_ready   (result_ready),
    .result_valid   (result_valid),
    .idle           (idle),
    .near_done      (near_done),
    .window_phase   (window_phase),
    .w_read         (w_read),
    .w_addr0        (w_addr0),
    .w_addr1        (w_addr1),
    .w_addr2        (w_addr2),
    .w_addr3        (w_addr3),
    .e_enable       (e_enable),
    .e_write        (e_write),
    .e_addr         (e_addr),
    .preamble_load  (preamble_load),
    .match_valid    (match_valid),
    .match_shift    (match_shift),
    .match_word_odd (match_word_odd),
    .match_row_even (match_row_even),
    .match_row_odd  (match_row_odd),
    .match_half     (match_half),
    .word_valid     (word_valid),
    .word_candidate (word_candidate),
    .word_pair      (word_pair),
    .word_select    (word_select),
    .word_pass_last (word_pass_last)
  );

  // LINE BAYS
  logic [63:0] even_errors;
  logic [63:0] odd_errors;

  bbe_line_bay #(
    .LANES (LANES)
  ) u_bay_even (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .even_word      (w_rdata0),
    .odd_word       (w_rdata1),
    .preamble_load  (preamble_load),
    .match_valid    (match_valid),
    .match_shift    (match_shift),
    .match_word_odd (match_word_odd),
    .match_row      (match_row_even),
    .match_half     (match_half),
    .clip           (clip_q),
    .error_word     (even_errors)
  );

  bbe_line_bay #(
    .LANES (LANES)
  ) u_bay_odd (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .even_word      (w_rdata2),
    .odd_word       (w_rdata3),
    .preamble_load  (preamble_load),
    .match_valid    (match_valid),
    .match_shift    (match_shift),
    .match_word_odd (match_word_odd),
    .match_row      (match_row_odd),
    .match_half     (match_half),
    .clip           (clip_q),
    .error_word     (odd_errors)
  );

  // ERROR BANKS
  assign e0_enable = e_enable;
  assign e0_write  = e_write;
  assign e0_addr   = e_addr;
  assign e0_wdata  = even_errors;
  assign e1_enable = e_enable;
  assign e1_write  = e_write;
  assign e1_addr   = e_addr;
  assign e1_wdata  = odd_errors;

  // ACCUMULATOR
  logic [127:0] pair_errors;
  logic         sum_valid;
  logic [2:0]   sum_candidate;
  logic         sum_pass_last;
  logic [13:0]  inside_sum;
  logic [13:0]  outside_sum;

  bbe_accumulator u_accumulator (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid     (word_valid),
    .word_candidate (word_candidate),
    .word_pair      (word_pair),
    .word_select    (word_select),
    .word_pass_last (word_pass_last),
    .match_even     (even_errors),
    .match_odd      (odd_errors),
    .read_even      (e0_rdata),
    .read_odd       (e1_rdata),
    .mask           (mask),
    .default_mask   (default_mask_q),
    .pair_errors    (pair_errors),
    .sum_valid      (sum_valid),
    .sum_candidate  (sum_candidate),
    .sum_pass_last  (sum_pass_last),
    .inside_sum     (inside_sum),
    .outside_sum    (outside_sum)
  );

  // CANDIDATE BUFFERS
  logic         copy_source;
  logic [511:0] copy_errors;

  bbe_candidate_buffer u_candidates (
    .clk            (clk),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_buffer    (word_candidate[0]),
    .word_pair      (word_pair),
    .pair_errors    (pair_errors),
    .copy_source    (copy_source),
    .copy_errors    (copy_errors)
  );

  // SELECTOR
  logic copy_foreground;
  logic copy_background;
  logic same_candidate;
  logic assign_enable;

  bbe_selector u_selector (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .setup_valid     (setup_valid),
    .cand_vec        (cand_vec),
    .sum_valid       (sum_valid),
    .sum_candidate   (sum_candidate),
    .inside_sum      (inside_sum),
    .outside_sum     (outside_sum),
    .copy_foreground (copy_foreground),
    .copy_background (copy_background),
    .copy_source     (copy_source),
    .same_candidate  (same_candidate),
    .result_load     (assign_enable),
    .fg_vec          (fg_vec),
    .bg_vec          (bg_vec),
    .fg_index        (fg_index),
    .bg_index        (bg_index)
  );

  // ASSIGNMENT
  bbe_assign u_assign (
    .clk             (clk),
    .scan_en         (scan_en),
    .copy_foreground (copy_foreground),
    .copy_background (copy_background),
    .copy_errors     (copy_errors),
    .same_candidate  (same_candidate),
    .assign_enable   (assign_enable),
    .setup_valid     (setup_valid),
    .init_mask       (init_mask),
    .mask_q          (mask)
  );

  // PASS COUNTER
  bbe_pass_control u_pass (
    .clk           (clk),
    .rst_n         (rst_n),
    .setup_valid   (setup_valid),
    .passes        (passes),
    .pass_end      (sum_valid && sum_pass_last),
    .next_pass     (next_pass),
    .final_pass    (final_pass),
    .assign_enable (assign_enable),
    .finish        (finish),
    .passes_run    (passes_run)
  );

endmodule
