// Two-entry output buffer whose head drives the output stream.
module bbe_output_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [111:0] push_data,
  output logic         full,

  output logic         out_valid,
  output logic [111:0] out_data,
  input  logic         out_ready
);

  logic         head_valid_q;
  logic [111:0] head_q;
  logic         tail_valid_q;
  logic [111:0] tail_q;

  logic         pop;
  logic         head_free;
  logic         head_load;
  logic         tail_load;

  // out_ready acts in its own cycle and only enables the head register. The
  // head is reset so that out_data is defined from reset on.
  assign pop = head_valid_q & out_ready;
  assign head_free = pop | ~head_valid_q;
  assign head_load = head_free & (tail_valid_q | push);
  assign tail_load = push & ~head_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      head_q <= '0;
    end else begin
      if (head_load) begin
        head_q <= tail_valid_q ? tail_q : push_data;
      end
      if (head_free) begin
        head_valid_q <= tail_valid_q | push;
      end
      if (tail_valid_q) begin
        tail_valid_q <= ~pop;
      end else begin
        tail_valid_q <= tail_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail_load) begin
      tail_q <= push_data;
    end
  end

  assign full = tail_valid_q;
  assign out_valid = head_valid_q;
  assign out_data = head_q;

endmodule
