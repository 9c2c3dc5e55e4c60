// Candidate buffers: the errors of the last two candidates, for the winner copy.
module bbe_candidate_buffer (
  input  logic         clk,
  input  logic         scan_en,

  // WRITE, ONE ROW PAIR PER WORD
  input  logic         word_valid,
  input  logic         word_buffer,        // candidate index parity
  input  logic [1:0]   word_pair,
  input  logic [127:0] pair_errors,

  // READ FOR THE WINNER COPY
  input  logic         copy_source,        // buffer of the candidate being copied
  output logic [511:0] copy_errors         // pixel n in [8n+7:8n]
);

  // Candidates alternate between the two buffers, so a candidate's errors
  // stay in place until the selector has decided on it.
  logic [127:0] slot [2][4];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar p = 0; p < 4; p++) begin : g_slot
      logic         slot_enable;
      logic         slot_clk;
      logic [127:0] slot_q;

      assign slot_enable = word_valid && (word_buffer == b[0]) && (word_pair == p[1:0]);

      bbe_clock_gate u_slot_gate (
        .clk     (clk),
        .enable  (slot_enable),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= pair_errors;
      end

      assign slot[b][p] = slot_q;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_copy
    assign copy_errors[128*p +: 128] = copy_source ? slot[1][p] : slot[0][p];
  end

endmodule
