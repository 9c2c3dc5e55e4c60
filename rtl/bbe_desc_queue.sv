// Estimator descriptor port register and two-entry queue.
module bbe_desc_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,

  input  logic        me_valid,
  input  logic [89:0] me_data,
  output logic        me_ready,

  input  logic        pop,
  output logic        head_valid,
  output logic [89:0] head_data
);

  logic        ready_q;
  logic        port_valid_q;
  logic [89:0] port_data_q;
  logic        head_valid_q;
  logic [89:0] head_q;
  logic        next_valid_q;      // second entry
  logic [89:0] next_q;

  logic        port_valid_next;
  logic        head_valid_next;
  logic        next_valid_next;
  logic        head_from_next;
  logic        head_from_port;
  logic        next_from_port;
  logic        port_take;
  logic        ready_next;

  assign me_ready = ready_q;
  assign head_valid = head_valid_q;
  assign head_data = head_q;

  // QUEUE CONTROL
  // The port register is the skid entry: it holds its descriptor while both
  // queue entries are full, and me_ready only rises again once it can empty.
  always_comb begin
    head_valid_next = head_valid_q;
    next_valid_next = next_valid_q;
    head_from_next = 1'b0;
    head_from_port = 1'b0;
    next_from_port = 1'b0;
    port_take = 1'b0;

    if (pop) begin
      head_valid_next = next_valid_q;
      head_from_next = next_valid_q;
      next_valid_next = 1'b0;
    end

    if (port_valid_q) begin
      if (!head_valid_next) begin
        head_from_port = 1'b1;
        head_valid_next = 1'b1;
        port_take = 1'b1;
      end else if (!next_valid_next) begin
        next_from_port = 1'b1;
        next_valid_next = 1'b1;
        port_take = 1'b1;
      end
    end
  end

  assign port_valid_next = ready_q ? me_valid : port_valid_q & ~port_take;
  assign ready_next = cfg_valid & ~(port_valid_next & head_valid_next & next_valid_next);

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      port_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      port_valid_q <= port_valid_next;
      head_valid_q <= head_valid_next;
      next_valid_q <= next_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (ready_q) begin
      port_data_q <= me_data;
    end
    if (head_from_next) begin
      head_q <= next_q;
    end else if (head_from_port) begin
      head_q <= port_data_q;
    end
    if (next_from_port) begin
      next_q <= port_data_q;
    end
  end

endmodule
