// Line bay: current block copy, alignment shifters and matching lanes of one bank pair.
module bbe_line_bay #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BANK PAIR READ DATA
  input  logic [63:0] even_word,          // even 8-pixel word of the line
  input  logic [63:0] odd_word,           // odd 8-pixel word of the line

  // PREAMBLE
  input  logic [3:0]  preamble_load,

  // MATCHING READ AT THE BANKS
  input  logic        match_valid,
  input  logic [2:0]  match_shift,
  input  logic        match_word_odd,
  input  logic [2:0]  match_row,
  input  logic        match_half,
  input  logic [7:0]  clip,
  output logic [63:0] error_word
);

  localparam bit HALF_ROWS = (LANES == 8);
  localparam int BAY_LANES = LANES / 2;
  localparam int CHOICES   = HALF_ROWS ? 12 : 8;
  localparam int SELECT_W  = $clog2(CHOICES);

  // CURRENT BLOCK COPY
  // Beat t of the current block holds rows 2t and 2t+1, one in each bank.
  logic [63:0] block_row [8];

  for (genvar t = 0; t < 4; t++) begin : g_block
    logic        block_clk;
    logic [63:0] even_row_q;
    logic [63:0] odd_row_q;

    bbe_clock_gate u_block_gate (
      .clk     (clk),
      .enable  (preamble_load[t]),
      .scan_en (scan_en),
      .gclk    (block_clk)
    );

    always_ff @(posedge block_clk) begin
      even_row_q <= even_word;
      odd_row_q  <= odd_word;
    end

    assign block_row[2*t]   = even_row_q;
    assign block_row[2*t+1] = odd_row_q;
  end

  // STAGE CONTROL
  logic       align_valid;
  logic [2:0] align_shift;
  logic       align_word_odd;
  logic [2:0] align_row;
  logic       align_half;
  logic       error_valid;
  logic       error_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_half  <= 1'b0;
      error_valid <= 1'b0;
      error_half  <= 1'b0;
    end else begin
      align_valid <= match_valid;
      align_half  <= match_half;
      error_valid <= align_valid;
      error_half  <= align_half;
    end
  end

  always_ff @(posedge clk) begin
    align_shift    <= match_shift;
    align_word_odd <= match_word_odd;
    align_row      <= match_row;
  end

  // SPAN OF 15 PIXELS
  // With an odd first word the odd-word bank holds the lower half.
  logic [119:0] span;

  assign span = align_word_odd ? {even_word[55:0], odd_word} : {odd_word[55:0], even_word};

  // LANES
  logic                   align_clk;
  logic [63:0]            current_row;
  logic [SELECT_W-1:0]    lane_select;
  logic [8*BAY_LANES-1:0] lane_errors;

  bbe_clock_gate u_align_gate (
    .clk     (clk),
    .enable  (align_valid),
    .scan_en (scan_en),
    .gclk    (align_clk)
  );

  assign current_row = block_row[align_row];

  if (HALF_ROWS) begin : g_half_select
    // Lane c takes column c in the first half and column c+4 in the second.
    assign lane_select = {1'b0, align_shift} + {1'b0, align_half, 2'b00};
  end else begin : g_full_select
    logic unused_half;

    assign lane_select = align_shift;
    assign unused_half = align_half ^ error_half;
  end

  for (genvar c = 0; c < BAY_LANES; c++) begin : g_lane
    logic [7:0] current_pixel;

    if (HALF_ROWS) begin : g_half_pixel
      assign current_pixel = align_half ? current_row[8*(c+4) +: 8] : current_row[8*c +: 8];
    end else begin : g_full_pixel
      assign current_pixel = current_row[8*c +: 8];
    end

    bbe_lane #(
      .CHOICES (CHOICES)
    ) u_lane (
      .align_clk     (align_clk),
      .span          (span[8*c +: 8*CHOICES]),
      .select        (lane_select),
      .current_pixel (current_pixel),
      .clip          (clip),
      .error         (lane_errors[8*c +: 8])
    );
  end

  // ERROR WORD
  if (HALF_ROWS) begin : g_gather
    // Two half rows are gathered so that the error banks see whole rows.
    logic        low_clk;
    logic        high_clk;
    logic [31:0] low_q;
    logic [31:0] high_q;

    bbe_clock_gate u_low_gate (
      .clk     (clk),
      .enable  (error_valid && !error_half),
      .scan_en (scan_en),
      .gclk    (low_clk)
    );

    bbe_clock_gate u_high_gate (
      .clk     (clk),
      .enable  (error_valid && error_half),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= lane_errors;
    end

    always_ff @(posedge high_clk) begin
      high_q <= lane_errors;
    end

    assign error_word = {high_q, low_q};
  end else begin : g_whole
    logic error_clk;

    bbe_clock_gate u_error_gate (
      .clk     (clk),
      .enable  (error_valid),
      .scan_en (scan_en),
      .gclk    (error_clk)
    );

    always_ff @(posedge error_clk) begin
      error_word <= lane_errors;
    end
  end

endmodule
