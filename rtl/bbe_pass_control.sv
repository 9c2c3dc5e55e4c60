// Pass counter: runs one to three passes of the masked search.
module bbe_pass_control (
  input  logic       clk,
  input  logic       rst_n,

  // SETUP
  input  logic       setup_valid,
  input  logic [1:0] passes,

  // PASS BOUNDARIES
  input  logic       pass_end,            // last sums of a pass at the selector
  output logic       next_pass,
  output logic       final_pass,
  output logic       assign_enable,
  output logic       finish,
  output logic [1:0] passes_run
);

  logic [1:0] total_q;
  logic [1:0] pass_q;
  logic       pass_end_q;

  // The next pass is decided when the last sums reach the selector, two
  // cycles before the mask loads. The engine issues its first read a cycle
  // later, so that its first sums meet the registered copy of the new mask.
  assign final_pass = (pass_q == total_q);
  assign next_pass  = pass_end && !final_pass;
  assign finish     = assign_enable && final_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_q       <= 2'd1;
      pass_q        <= 2'd1;
      pass_end_q    <= 1'b0;
      assign_enable <= 1'b0;
      passes_run    <= 2'd1;
    end else begin
      pass_end_q    <= pass_end;
      assign_enable <= pass_end_q;
      if (setup_valid) begin
        total_q <= (passes == 2'd0) ? 2'd1 : passes;
        pass_q  <= 2'd1;
      end else if (assign_enable) begin
        pass_q     <= pass_q + 2'd1;
        passes_run <= pass_q;
      end
    end
  end

endmodule
