// APB register file and the pclk side of the configuration handshake.
module bbe_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [7:0]  apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        cfg_req,
  output logic [74:0] cfg_hold,     // {clear, default mask, clip, passes}
  input  logic        cfg_ack,
  input  logic [95:0] status_hold   // {desc drops, win drops, blocks}
);

  localparam logic [31:0] MASK_RESET = 32'h0F0F0F0F;

  // REGISTER MAP
  localparam logic [5:0] CTRL       = 6'd0;
  localparam logic [5:0] THRESH     = 6'd1;
  localparam logic [5:0] DEFMASK_LO = 6'd2;
  localparam logic [5:0] DEFMASK_HI = 6'd3;
  localparam logic [5:0] BLOCKS     = 6'd4;
  localparam logic [5:0] WIN_DROPS  = 6'd5;
  localparam logic [5:0] DESC_DROPS = 6'd6;

  logic [1:0]  passes;
  logic [7:0]  clip;
  logic [31:0] mask_low_staged;
  logic [63:0] default_mask;
  logic        clear_pending;
  logic [31:0] blocks;
  logic [31:0] win_drops;
  logic [31:0] desc_drops;

  // APB DECODE
  // The outputs are registered, so a transfer is decoded in the cycle before
  // its access phase. A transfer held in the access phase through a reset is
  // picked up the same way.
  logic [5:0]  index;
  logic        mapped;
  logic        decode;
  logic        complete;
  logic [31:0] read_data;

  assign index = apb_addr[7:2];
  assign mapped = index <= DESC_DROPS;
  assign decode = apb_sel & ~apb_ready;
  assign complete = apb_sel & apb_enable & apb_ready;

  always_comb begin
    case (index)
      CTRL:       read_data = {30'd0, passes};
      THRESH:     read_data = {24'd0, clip};
      DEFMASK_LO: read_data = default_mask[31:0];
      DEFMASK_HI: read_data = default_mask[63:32];
      BLOCKS:     read_data = blocks;
      WIN_DROPS:  read_data = win_drops;
      DESC_DROPS: read_data = desc_drops;
      default:    read_data = 32'd0;
    endcase
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end else begin
      apb_ready <= decode;
      apb_slverr <= decode & ~mapped;
      apb_rdata <= (decode & ~apb_write) ? read_data : 32'd0;
    end
  end

  // REGISTER WRITES
  logic write;
  logic write_ctrl;
  logic write_thresh;
  logic write_mask_low;
  logic write_mask_high;
  logic round_start;

  assign write = complete & apb_write;
  assign write_ctrl = write & (index == CTRL);
  assign write_thresh = write & (index == THRESH);
  assign write_mask_low = write & (index == DEFMASK_LO);
  assign write_mask_high = write & (index == DEFMASK_HI);

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      passes <= 2'd3;
      clip <= 8'd255;
      mask_low_staged <= MASK_RESET;
      default_mask <= {MASK_RESET, MASK_RESET};
    end else begin
      if (write_ctrl) begin
        passes <= apb_wdata[1:0];
      end
      if (write_thresh) begin
        clip <= apb_wdata[7:0];
      end
      if (write_mask_low) begin
        mask_low_staged <= apb_wdata;
      end
      if (write_mask_high) begin
        default_mask <= {apb_wdata, mask_low_staged};
      end
    end
  end

  // A CLEAR write stays pending until a round carries it, so every write
  // clears the counters exactly once.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= (write_ctrl & apb_wdata[3]) | (clear_pending & ~round_start);
    end
  end

  // HANDSHAKE
  logic       ack_sync;
  logic [1:0] settle;     // cycles since reset release
  logic       settled;
  logic       round_end;

  bbe_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (cfg_ack),
    .q     (ack_sync)
  );

  // After a reset the synchronizer holds its reset value for two cycles, so
  // no round starts before it shows a sample of cfg_ack taken after release.
  // By then the clk side has answered any request that the reset cut short,
  // because it does so within four clk cycles.
  assign settled = settle == 2'd3;
  assign round_start = settled & ~cfg_req & ~ack_sync;
  assign round_end = cfg_req & ack_sync;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
    end else if (round_start) begin
      cfg_req <= 1'b1;
    end else if (round_end) begin
      cfg_req <= 1'b0;
    end
  end

  // HOLDING REGISTER
  // Not reset, so a reset of this domain leaves a copy in flight intact.
  logic hold_clk;

  bbe_clock_gate u_hold_gate (
    .clk     (pclk),
    .enable  (round_start),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    cfg_hold <= {clear_pending, default_mask, clip, passes};
  end

  // COUNTER COPIES
  logic status_clk;

  bbe_clock_gate u_status_gate (
    .clk     (pclk),
    .enable  (round_end),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks <= 32'd0;
      win_drops <= 32'd0;
      desc_drops <= 32'd0;
    end else begin
      {desc_drops, win_drops, blocks} <= status_hold;
    end
  end

endmodule
