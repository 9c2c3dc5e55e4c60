// Assignment: winner errors, per-pixel compare, 3x3 majority and the mask register.
module bbe_assign (
  input  logic         clk,
  input  logic         scan_en,

  // WINNER COPY
  input  logic         copy_foreground,
  input  logic         copy_background,
  input  logic [511:0] copy_errors,

  // MASK UPDATE
  input  logic         same_candidate,
  input  logic         assign_enable,
  input  logic         setup_valid,
  input  logic [63:0]  init_mask,
  output logic [63:0]  mask_q
);

  // WINNER ERRORS
  logic         foreground_clk;
  logic         background_clk;
  logic [511:0] foreground_error_q;
  logic [511:0] background_error_q;

  bbe_clock_gate u_foreground_gate (
    .clk     (clk),
    .enable  (copy_foreground),
    .scan_en (scan_en),
    .gclk    (foreground_clk)
  );

  bbe_clock_gate u_background_gate (
    .clk     (clk),
    .enable  (copy_background),
    .scan_en (scan_en),
    .gclk    (background_clk)
  );

  always_ff @(posedge foreground_clk) begin
    foreground_error_q <= copy_errors;
  end

  always_ff @(posedge background_clk) begin
    background_error_q <= copy_errors;
  end

  // PIXEL COMPARE AND TIE RULE
  (* keep *) logic [63:0] pixel_less;
  (* keep *) logic [63:0] pixel_equal;
  (* keep *) logic [63:0] pixel_foreground;

  for (genvar n = 0; n < 64; n++) begin : g_pixel
    assign pixel_less[n]       = foreground_error_q[8*n +: 8] < background_error_q[8*n +: 8];
    assign pixel_equal[n]      = foreground_error_q[8*n +: 8] == background_error_q[8*n +: 8];
    assign pixel_foreground[n] = pixel_less[n] | pixel_equal[n];
  end

  // 3X3 MAJORITY
  // Rows and columns past the block edge repeat the edge pixel.
  logic [63:0] smoothed;

  for (genvar r = 0; r < 8; r++) begin : g_row
    for (genvar c = 0; c < 8; c++) begin : g_column
      localparam int UP    = (r > 0) ? r - 1 : 0;
      localparam int DOWN  = (r < 7) ? r + 1 : 7;
      localparam int LEFT  = (c > 0) ? c - 1 : 0;
      localparam int RIGHT = (c < 7) ? c + 1 : 7;

      bbe_majority u_majority (
        .votes    ({pixel_foreground[8*UP + LEFT],   pixel_foreground[8*UP + c],   pixel_foreground[8*UP + RIGHT],
                    pixel_foreground[8*r + LEFT],    pixel_foreground[8*r + c],    pixel_foreground[8*r + RIGHT],
                    pixel_foreground[8*DOWN + LEFT], pixel_foreground[8*DOWN + c], pixel_foreground[8*DOWN + RIGHT]}),
        .majority (smoothed[8*r + c])
      );
    end
  end

  // MASK REGISTER
  // The block's first mask is loaded at setup, so every pass reads its mask here.
  logic        mask_clk;
  logic [63:0] mask_d;

  bbe_clock_gate u_mask_gate (
    .clk     (clk),
    .enable  (assign_enable || setup_valid),
    .scan_en (scan_en),
    .gclk    (mask_clk)
  );

  assign mask_d = setup_valid ? init_mask : (smoothed | {64{same_candidate}});

  always_ff @(posedge mask_clk) begin
    mask_q <= mask_d;
  end

endmodule
