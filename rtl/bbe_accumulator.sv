// Masked accumulator: sums each candidate's errors inside and outside the mask.
module bbe_accumulator (
  input  logic         clk,
  input  logic         rst_n,

  // ERROR WORDS
  input  logic         word_valid,
  input  logic [2:0]   word_candidate,
  input  logic [1:0]   word_pair,
  input  logic [3:0]   word_select,        // one-hot: match straight, match swapped, read straight, read swapped
  input  logic         word_pass_last,
  input  logic [63:0]  match_even,         // line bay outputs
  input  logic [63:0]  match_odd,
  input  logic [63:0]  read_even,          // error bank read data
  input  logic [63:0]  read_odd,

  // MASK
  input  logic [63:0]  mask,
  input  logic [63:0]  default_mask,

  // ROW PAIR IN BLOCK ORDER
  output logic [127:0] pair_errors,

  // COMPLETE SUMS
  output logic         sum_valid,
  output logic [2:0]   sum_candidate,
  output logic         sum_pass_last,
  output logic [13:0]  inside_sum,
  output logic [13:0]  outside_sum
);

  // BLOCK ORDER
  // The even bay serves row 2p+1 when dy is odd, so its word is swapped into place.
  logic [63:0] row_even;
  logic [63:0] row_odd;

  assign row_even = ({64{word_select[0]}} & match_even) | ({64{word_select[1]}} & match_odd)
                  | ({64{word_select[2]}} & read_even)  | ({64{word_select[3]}} & read_odd);
  assign row_odd  = ({64{word_select[0]}} & match_odd)  | ({64{word_select[1]}} & match_even)
                  | ({64{word_select[2]}} & read_odd)   | ({64{word_select[3]}} & read_even);

  assign pair_errors = {row_odd, row_even};

  // PASS MASK
  // A one-sided mask never starts a pass and is replaced by the default mask.
  // The pass mask is a registered copy of the mask register beside the stage 1
  // adders, because the mask register also drives the result bay. It loads
  // from the register's output, off the mask update path, so the engine issues
  // each later pass a cycle late to meet it.
  logic        one_sided;
  logic [63:0] pass_mask_q;
  logic [15:0] pair_mask;

  assign one_sided = (&mask) || !(|mask);

  always_ff @(posedge clk) begin
    pass_mask_q <= one_sided ? default_mask : mask;
  end

  assign pair_mask = pass_mask_q[16*word_pair +: 16];

  // STAGE 1: MASK AND PAIRS
  logic [8:0] inside_pair_q  [8];
  logic [8:0] outside_pair_q [8];

  for (genvar i = 0; i < 8; i++) begin : g_pair
    logic [7:0] inside_a;
    logic [7:0] inside_b;
    logic [7:0] outside_a;
    logic [7:0] outside_b;

    assign inside_a  = pair_mask[2*i]   ? pair_errors[16*i +: 8]     : 8'd0;
    assign inside_b  = pair_mask[2*i+1] ? pair_errors[16*i+8 +: 8]   : 8'd0;
    assign outside_a = pair_mask[2*i]   ? 8'd0 : pair_errors[16*i +: 8];
    assign outside_b = pair_mask[2*i+1] ? 8'd0 : pair_errors[16*i+8 +: 8];

    always_ff @(posedge clk) begin
      inside_pair_q[i]  <= {1'b0, inside_a} + {1'b0, inside_b};
      outside_pair_q[i] <= {1'b0, outside_a} + {1'b0, outside_b};
    end
  end

  // STAGE 2: QUADS
  logic [10:0] inside_quad_q  [2];
  logic [10:0] outside_quad_q [2];

  for (genvar i = 0; i < 2; i++) begin : g_quad
    always_ff @(posedge clk) begin
      inside_quad_q[i]  <= {2'd0, inside_pair_q[4*i]} + {2'd0, inside_pair_q[4*i+1]}
                         + {2'd0, inside_pair_q[4*i+2]} + {2'd0, inside_pair_q[4*i+3]};
      outside_quad_q[i] <= {2'd0, outside_pair_q[4*i]} + {2'd0, outside_pair_q[4*i+1]}
                         + {2'd0, outside_pair_q[4*i+2]} + {2'd0, outside_pair_q[4*i+3]};
    end
  end

  // TOKEN
  logic       stage_valid_q     [1:3];
  logic       stage_first_q     [1:3];
  logic       stage_last_q      [1:3];
  logic [2:0] stage_candidate_q [1:3];
  logic       stage_pass_last_q [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        stage_valid_q[s]     <= 1'b0;
        stage_first_q[s]     <= 1'b0;
        stage_last_q[s]      <= 1'b0;
        stage_candidate_q[s] <= 3'd0;
        stage_pass_last_q[s] <= 1'b0;
      end
    end else begin
      stage_valid_q[1]     <= word_valid;
      stage_first_q[1]     <= (word_pair == 2'd0);
      stage_last_q[1]      <= (word_pair == 2'd3);
      stage_candidate_q[1] <= word_candidate;
      stage_pass_last_q[1] <= word_pass_last;
      for (int s = 2; s <= 3; s++) begin
        stage_valid_q[s]     <= stage_valid_q[s-1];
        stage_first_q[s]     <= stage_first_q[s-1];
        stage_last_q[s]      <= stage_last_q[s-1];
        stage_candidate_q[s] <= stage_candidate_q[s-1];
        stage_pass_last_q[s] <= stage_pass_last_q[s-1];
      end
    end
  end

  // STAGE 3: CANDIDATE SUMS
  logic [13:0] inside_base;
  logic [13:0] outside_base;

  assign inside_base  = stage_first_q[2] ? 14'd0 : inside_sum;
  assign outside_base = stage_first_q[2] ? 14'd0 : outside_sum;

  always_ff @(posedge clk) begin
    if (stage_valid_q[2]) begin
      inside_sum  <= inside_base + {3'd0, inside_quad_q[0]} + {3'd0, inside_quad_q[1]};
      outside_sum <= outside_base + {3'd0, outside_quad_q[0]} + {3'd0, outside_quad_q[1]};
    end
  end

  assign sum_valid     = stage_valid_q[3] && stage_last_q[3];
  assign sum_candidate = stage_candidate_q[3];
  assign sum_pass_last = stage_pass_last_q[3];

endmodule
