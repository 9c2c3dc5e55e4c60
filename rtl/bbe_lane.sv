// One matching lane: pixel alignment, absolute error and clip.
module bbe_lane #(
  parameter int CHOICES = 8
) (
  input  logic                         align_clk,
  input  logic [8*CHOICES-1:0]         span,           // window pixels the lane can take, lowest first
  input  logic [$clog2(CHOICES)-1:0]   select,
  input  logic [7:0]                   current_pixel,
  input  logic [7:0]                   clip,
  output logic [7:0]                   error
);

  // ALIGNMENT SHIFTER
  logic [7:0] window_q;
  logic [7:0] current_q;

  always_ff @(posedge align_clk) begin
    window_q  <= span[8*select +: 8];
    current_q <= current_pixel;
  end

  // ABSOLUTE ERROR
  logic [8:0] forward;
  logic [7:0] backward;
  logic [7:0] difference;

  assign forward    = {1'b0, window_q} - {1'b0, current_q};
  assign backward   = current_q - window_q;
  assign difference = forward[8] ? backward : forward[7:0];

  // CLIP
  assign error = (difference > clip) ? clip : difference;

endmodule
