// Selector: keeps the best foreground and background candidates of a pass.
module bbe_selector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SETUP
  input  logic        setup_valid,
  input  logic [87:0] cand_vec,

  // COMPLETE SUMS
  input  logic        sum_valid,
  input  logic [2:0]  sum_candidate,
  input  logic [13:0] inside_sum,
  input  logic [13:0] outside_sum,

  // WINNER COPY
  output logic        copy_foreground,
  output logic        copy_background,
  output logic        copy_source,
  output logic        same_candidate,

  // RESULT
  input  logic        result_load,
  output logic [10:0] fg_vec,
  output logic [10:0] bg_vec,
  output logic [2:0]  fg_index,
  output logic [2:0]  bg_index
);

  // CANDIDATE VECTORS
  logic        vector_clk;
  logic [10:0] vector_q [8];

  bbe_clock_gate u_vector_gate (
    .clk     (clk),
    .enable  (setup_valid),
    .scan_en (scan_en),
    .gclk    (vector_clk)
  );

  for (genvar k = 0; k < 8; k++) begin : g_vector
    always_ff @(posedge vector_clk) begin
      vector_q[k] <= cand_vec[11*k +: 11];
    end
  end

  // COMPARE
  // Candidates arrive in index order and only a strictly lower sum wins, so
  // ties go to the lower index.
  logic [13:0] best_inside_q;
  logic [13:0] best_outside_q;
  logic [2:0]  best_foreground_q;
  logic [2:0]  best_background_q;
  logic        new_foreground;
  logic        new_background;

  assign new_foreground = sum_valid && ((sum_candidate == 3'd0) || (inside_sum < best_inside_q));
  assign new_background = sum_valid && ((sum_candidate == 3'd0) || (outside_sum < best_outside_q));

  always_ff @(posedge clk) begin
    if (new_foreground) begin
      best_inside_q <= inside_sum;
    end
    if (new_background) begin
      best_outside_q <= outside_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_foreground_q <= 3'd0;
      best_background_q <= 3'd0;
      copy_foreground   <= 1'b0;
      copy_background   <= 1'b0;
      copy_source       <= 1'b0;
      same_candidate    <= 1'b0;
    end else begin
      if (new_foreground) begin
        best_foreground_q <= sum_candidate;
      end
      if (new_background) begin
        best_background_q <= sum_candidate;
      end
      copy_foreground <= new_foreground;
      copy_background <= new_background;
      copy_source     <= sum_candidate[0];
      same_candidate  <= (best_foreground_q == best_background_q);
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fg_vec   <= 11'd0;
      bg_vec   <= 11'd0;
      fg_index <= 3'd0;
      bg_index <= 3'd0;
    end else if (result_load) begin
      fg_vec   <= vector_q[best_foreground_q];
      bg_vec   <= vector_q[best_background_q];
      fg_index <= best_foreground_q;
      bg_index <= best_background_q;
    end
  end

endmodule
