// Boundary-block estimator top level.
module bbe_top #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  input  logic         win_valid,
  input  logic         win_last,
  input  logic [23:0]  win_tag,
  input  logic [127:0] win_data,
  output logic         win_ready,

  input  logic         me_valid,
  input  logic [89:0]  me_data,
  output logic         me_ready,

  output logic         out_valid,
  output logic [111:0] out_data,
  input  logic         out_ready,

  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [7:0]   apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,       // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  assign scan_out = 9'd0;

  // RESETS
  logic         clk_rst_n;
  logic         pclk_rst_n;

  bbe_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  bbe_reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (pclk_rst_n)
  );

  // REGISTERS AND CONFIGURATION
  logic         cfg_req;
  logic [74:0]  cfg_hold;
  logic         cfg_ack;
  logic [95:0]  status_hold;
  logic         cfg_valid;
  logic [1:0]   cfg_passes;
  logic [7:0]   cfg_clip;
  logic [63:0]  cfg_default_mask;
  logic         ev_block;
  logic         ev_win_drop;
  logic         ev_desc_drop;

  bbe_apb_regs u_regs (
    .pclk        (pclk),
    .rst_n       (pclk_rst_n),
    .scan_en     (scan_en),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .cfg_req     (cfg_req),
    .cfg_hold    (cfg_hold),
    .cfg_ack     (cfg_ack),
    .status_hold (status_hold)
  );

  bbe_config_sync u_config (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req),
    .cfg_hold         (cfg_hold),
    .cfg_ack          (cfg_ack),
    .status_hold      (status_hold),
    .cfg_valid        (cfg_valid),
    .cfg_passes       (cfg_passes),
    .cfg_clip         (cfg_clip),
    .cfg_default_mask (cfg_default_mask),
    .ev_block         (ev_block),
    .ev_win_drop      (ev_win_drop),
    .ev_desc_drop     (ev_desc_drop)
  );

  // INPUT STREAMS
  logic         head_valid;
  logic [89:0]  head_data;
  logic         desc_drop;
  logic         launch;
  logic         start;
  logic         window_ready;
  logic         window_buffer;
  logic [3:0]   load_write;
  logic [7:0]   load_addr;
  logic [127:0] load_wdata;
  logic         window_phase;
  logic         near_done;

  bbe_window_loader u_loader (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .cfg_valid     (cfg_valid),
    .win_valid     (win_valid),
    .win_last      (win_last),
    .win_tag       (win_tag),
    .win_data      (win_data),
    .win_ready     (win_ready),
    .head_valid    (head_valid),
    .head_tag      (head_data[23:0]),
    .desc_drop     (desc_drop),
    .window_phase  (window_phase),
    .near_done     (near_done),
    .launch        (launch),
    .start         (start),
    .bank_write    (load_write),
    .bank_addr     (load_addr),
    .bank_wdata    (load_wdata),
    .window_ready  (window_ready),
    .window_buffer (window_buffer),
    .ev_win_drop   (ev_win_drop),
    .ev_desc_drop  (ev_desc_drop)
  );

  bbe_desc_queue u_desc (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .cfg_valid  (cfg_valid),
    .me_valid   (me_valid),
    .me_data    (me_data),
    .me_ready   (me_ready),
    .pop        (start | desc_drop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  // ENGINE
  logic         start_buffer;
  logic         setup_valid;
  logic [87:0]  cand_vec;
  logic [63:0]  init_mask;
  logic [63:0]  default_mask;
  logic [7:0]   clip;
  logic [1:0]   passes;
  logic         idle;
  logic         w_read;
  logic [7:0]   w_addr0;
  logic [7:0]   w_addr1;
  logic [7:0]   w_addr2;
  logic [7:0]   w_addr3;
  logic [63:0]  w_rdata0;
  logic [63:0]  w_rdata1;
  logic [63:0]  w_rdata2;
  logic [63:0]  w_rdata3;
  logic         e0_enable;
  logic         e0_write;
  logic [5:0]   e0_addr;
  logic [63:0]  e0_wdata;
  logic [63:0]  e0_rdata;
  logic         e1_enable;
  logic         e1_write;
  logic [5:0]   e1_addr;
  logic [63:0]  e1_wdata;
  logic [63:0]  e1_rdata;
  logic         result_valid;
  logic         result_ready;
  logic [10:0]  fg_vec;
  logic [10:0]  bg_vec;
  logic [2:0]   fg_index;
  logic [2:0]   bg_index;
  logic [63:0]  result_mask;
  logic [1:0]   passes_run;

  bbe_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .start_buffer (start_buffer),
    .setup_valid  (setup_valid),
    .cand_vec     (cand_vec),
    .init_mask    (init_mask),
    .default_mask (default_mask),
    .clip         (clip),
    .passes       (passes),
    .idle         (idle),
    .near_done    (near_done),
    .window_phase (window_phase),
    .w_read       (w_read),
    .w_addr0      (w_addr0),
    .w_addr1      (w_addr1),
    .w_addr2      (w_addr2),
    .w_addr3      (w_addr3),
    .w_rdata0     (w_rdata0),
    .w_rdata1     (w_rdata1),
    .w_rdata2     (w_rdata2),
    .w_rdata3     (w_rdata3),
    .e0_enable    (e0_enable),
    .e0_write     (e0_write),
    .e0_addr      (e0_addr),
    .e0_wdata     (e0_wdata),
    .e0_rdata     (e0_rdata),
    .e1_enable    (e1_enable),
    .e1_write     (e1_write),
    .e1_addr      (e1_addr),
    .e1_wdata     (e1_wdata),
    .e1_rdata     (e1_rdata),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .fg_vec       (fg_vec),
    .bg_vec       (bg_vec),
    .fg_index     (fg_index),
    .bg_index     (bg_index),
    .mask         (result_mask),
    .passes_run   (passes_run)
  );

  // RESULT
  logic         line_enable;
  logic         line_write;
  logic [7:0]   line_addr;
  logic [63:0]  mask_wdata;
  logic [47:0]  vector_wdata;
  logic [63:0]  mask_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]  vector_rdata;     // bits 47:30 are written as zero and never read
  /* verilator lint_on UNUSEDSIGNAL */

  bbe_result u_result (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_passes       (cfg_passes),
    .cfg_clip         (cfg_clip),
    .cfg_default_mask (cfg_default_mask),
    .window_ready     (window_ready),
    .window_buffer    (window_buffer),
    .head_data        (head_data),
    .launch           (launch),
    .start            (start),
    .start_buffer     (start_buffer),
    .idle             (idle),
    .setup_valid      (setup_valid),
    .cand_vec         (cand_vec),
    .init_mask        (init_mask),
    .default_mask     (default_mask),
    .clip             (clip),
    .passes           (passes),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .fg_vec           (fg_vec),
    .bg_vec           (bg_vec),
    .fg_index         (fg_index),
    .bg_index         (bg_index),
    .mask             (result_mask),
    .passes_run       (passes_run),
    .line_enable      (line_enable),
    .line_write       (line_write),
    .line_addr        (line_addr),
    .mask_wdata       (mask_wdata),
    .vector_wdata     (vector_wdata),
    .mask_rdata       (mask_rdata),
    .vector_rdata     (vector_rdata[29:0]),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_ready        (out_ready),
    .ev_block         (ev_block)
  );

  // WINDOW BANKS
  // The engine's reads take the banks whenever w_read is high; the loader
  // never writes in those cycles.
  bbe_sram_256x64 u_bank_w0 (
    .clk    (clk),
    .enable (w_read | load_write[0]),
    .write  (~w_read),
    .addr   (w_read ? w_addr0 : load_addr),
    .wdata  (load_wdata[63:0]),
    .rdata  (w_rdata0)
  );

  bbe_sram_256x64 u_bank_w1 (
    .clk    (clk),
    .enable (w_read | load_write[1]),
    .write  (~w_read),
    .addr   (w_read ? w_addr1 : load_addr),
    .wdata  (load_wdata[127:64]),
    .rdata  (w_rdata1)
  );

  bbe_sram_256x64 u_bank_w2 (
    .clk    (clk),
    .enable (w_read | load_write[2]),
    .write  (~w_read),
    .addr   (w_read ? w_addr2 : load_addr),
    .wdata  (load_wdata[63:0]),
    .rdata  (w_rdata2)
  );

  bbe_sram_256x64 u_bank_w3 (
    .clk    (clk),
    .enable (w_read | load_write[3]),
    .write  (~w_read),
    .addr   (w_read ? w_addr3 : load_addr),
    .wdata  (load_wdata[127:64]),
    .rdata  (w_rdata3)
  );

  // ERROR BANKS
  bbe_sram_64x64 u_bank_e0 (
    .clk    (clk),
    .enable (e0_enable),
    .write  (e0_write),
    .addr   (e0_addr),
    .wdata  (e0_wdata),
    .rdata  (e0_rdata)
  );

  bbe_sram_64x64 u_bank_e1 (
    .clk    (clk),
    .enable (e1_enable),
    .write  (e1_write),
    .addr   (e1_addr),
    .wdata  (e1_wdata),
    .rdata  (e1_rdata)
  );

  // LINE MEMORIES
  bbe_sram_256x64 u_line_m (
    .clk    (clk),
    .enable (line_enable),
    .write  (line_write),
    .addr   (line_addr),
    .wdata  (mask_wdata),
    .rdata  (mask_rdata)
  );

  bbe_sram_256x48 u_line_v (
    .clk    (clk),
    .enable (line_enable),
    .write  (line_write),
    .addr   (line_addr),
    .wdata  (vector_wdata),
    .rdata  (vector_rdata)
  );

endmodule
