// Configuration copy and event counters on the clk side of the APB handshake.
module bbe_config_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic [74:0] cfg_hold,     // {clear, default mask, clip, passes}
  output logic        cfg_ack,
  output logic [95:0] status_hold,  // {desc drops, win drops, blocks}

  output logic        cfg_valid,
  output logic [1:0]  cfg_passes,
  output logic [7:0]  cfg_clip,
  output logic [63:0] cfg_default_mask,

  input  logic        ev_block,
  input  logic        ev_win_drop,
  input  logic        ev_desc_drop
);

  localparam logic [63:0] MASK_RESET = 64'h0F0F0F0F0F0F0F0F;

  // HANDSHAKE
  // The request synchronizer and cfg_ack are kept out of rst_n. A reset of
  // this domain alone then never drops an acknowledge that the pclk side is
  // about to act on, nor takes a stale request for a new round. They settle
  // from cfg_req, which the pclk reset clears, within three cycles.
  logic req_sync;
  logic copy;

  bbe_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_req),
    .q     (req_sync)
  );

  assign copy = req_sync & ~cfg_ack;

  always_ff @(posedge clk) begin
    cfg_ack <= req_sync;
  end

  // CONFIGURATION COPY AND STATUS
  logic        copy_clk;
  logic [1:0]  passes_copy;
  logic [7:0]  clip_copy;
  logic [63:0] mask_copy;
  logic        clear_copy;
  logic [31:0] blocks;
  logic [31:0] win_drops;
  logic [31:0] desc_drops;

  bbe_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (copy),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      passes_copy <= 2'd3;
      clip_copy <= 8'd255;
      mask_copy <= MASK_RESET;
      clear_copy <= 1'b0;
    end else begin
      {clear_copy, mask_copy, clip_copy, passes_copy} <= cfg_hold;
    end
  end

  // Not reset by rst_n, so a round in progress never samples a torn value.
  always_ff @(posedge copy_clk) begin
    status_hold <= {desc_drops, win_drops, blocks};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (copy) begin
      cfg_valid <= 1'b1;
    end
  end

  assign cfg_passes = passes_copy;
  assign cfg_clip = clip_copy;
  assign cfg_default_mask = (&mask_copy || ~|mask_copy) ? MASK_RESET : mask_copy;

  // COUNTERS
  // The clear acts in the cycle after its copy, and an event in that cycle
  // counts after it. The clear and the events select after the increment,
  // so neither passes through a carry tree.
  logic copied;
  logic clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copied <= 1'b0;
    end else begin
      copied <= copy;
    end
  end

  assign clear = copied & clear_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks <= 32'd0;
      win_drops <= 32'd0;
      desc_drops <= 32'd0;
    end else begin
      if (clear) begin
        blocks <= {31'd0, ev_block};
      end else if (ev_block) begin
        blocks <= blocks + 32'd1;
      end

      if (clear) begin
        win_drops <= {31'd0, ev_win_drop};
      end else if (ev_win_drop) begin
        win_drops <= win_drops + 32'd1;
      end

      if (clear) begin
        desc_drops <= {31'd0, ev_desc_drop};
      end else if (ev_desc_drop) begin
        desc_drops <= desc_drops + 32'd1;
      end
    end
  end

endmodule
