// Block start, candidate and first-mask setup, line write-back and output.
module bbe_result (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_valid,
  input  logic [1:0]   cfg_passes,
  input  logic [7:0]   cfg_clip,
  input  logic [63:0]  cfg_default_mask,

  input  logic         window_ready,
  input  logic         window_buffer,
  input  logic [89:0]  head_data,     // descriptor queue head
  output logic         launch,
  output logic         start,
  output logic         start_buffer,

  input  logic         idle,
  output logic         setup_valid,
  output logic [87:0]  cand_vec,
  output logic [63:0]  init_mask,
  output logic [63:0]  default_mask,
  output logic [7:0]   clip,
  output logic [1:0]   passes,

  input  logic         result_valid,
  output logic         result_ready,
  input  logic [10:0]  fg_vec,
  input  logic [10:0]  bg_vec,
  input  logic [2:0]   fg_index,
  input  logic [2:0]   bg_index,
  input  logic [63:0]  mask,
  input  logic [1:0]   passes_run,

  output logic         line_enable,
  output logic         line_write,
  output logic [7:0]   line_addr,
  output logic [63:0]  mask_wdata,
  output logic [47:0]  vector_wdata,
  input  logic [63:0]  mask_rdata,
  input  logic [29:0]  vector_rdata,

  output logic         out_valid,
  output logic [111:0] out_data,
  input  logic         out_ready,

  output logic         ev_block
);

  localparam int unsigned COLUMNS = 240;

  // Vectors are {dy[4:0], dx[5:0]}; dx is limited to -16..16, dy to -8..8.
  function automatic logic [10:0] clamp_vector(input logic [10:0] vector);
    logic [5:0] dx;
    logic [4:0] dy;
    dx = vector[5:0];
    dy = vector[10:6];
    if (~dx[5] & dx[4] & (|dx[3:0])) begin
      dx = 6'b010000;
    end else if (dx[5] & ~dx[4]) begin
      dx = 6'b110000;
    end
    if (~dy[4] & dy[3] & (|dy[2:0])) begin
      dy = 5'b01000;
    end else if (dy[4] & ~dy[3]) begin
      dy = 5'b11000;
    end
    return {dy, dx};
  endfunction

  // START
  logic         start_q;
  logic         transfer;

  assign transfer = result_valid & result_ready;
  assign launch = window_ready & idle & cfg_valid & ~start_q;
  assign start = start_q;
  assign start_buffer = window_buffer;

  // BLOCK CONTEXT
  // Captured from the queue head in the start cycle and kept until the
  // block's result has been written back.
  logic [7:0]   row_q;
  logic [7:0]   column_q;
  logic [7:0]   row_above_q;
  logic [65:0]  desc_cand_q;      // candidates 0 to 5, clamped
  logic [63:0]  default_q;
  logic [7:0]   clip_q;
  logic [1:0]   passes_q;

  always_ff @(posedge clk) begin
    if (start_q) begin
      row_q <= head_data[15:8];
      column_q <= head_data[23:16];
      row_above_q <= head_data[15:8] - 8'd1;
      default_q <= cfg_default_mask;
      clip_q <= cfg_clip;
      passes_q <= cfg_passes;
      for (int k = 0; k < 6; k++) begin
        desc_cand_q[11*k +: 11] <= clamp_vector(head_data[24 + 11*k +: 11]);
      end
    end
  end

  // COLUMN-VALID FLAGS
  // The frame compare is registered a cycle ahead of its use at start, to
  // keep the wire from the queue head off the 240 flag clears. The queue head
  // and frame_q hold in the cycle before a start, so the result is exact.
  logic [COLUMNS-1:0] column_valid_q;
  logic         have_frame_q;
  logic [7:0]   frame_q;
  logic         frame_change_q;
  logic         column_exists;
  logic [255:0] column_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_change_q <= 1'b1;
    end else begin
      frame_change_q <= ~have_frame_q | (head_data[7:0] != frame_q);
    end
  end

  assign column_exists = column_q < 8'(COLUMNS);
  assign column_flags = {16'd0, column_valid_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_frame_q <= 1'b0;
      frame_q <= 8'd0;
      column_valid_q <= '0;
    end else begin
      if (start_q) begin
        have_frame_q <= 1'b1;
        frame_q <= head_data[7:0];
      end
      if (start_q & frame_change_q) begin
        column_valid_q <= '0;
      end else if (transfer & column_exists) begin
        column_valid_q[column_q] <= 1'b1;
      end
    end
  end

  // SETUP PIPELINE
  // The line read is issued in the start cycle and its data leaves the
  // wrappers two cycles later; setup follows one cycle after that.
  logic         stage1_q;
  logic         stage2_q;
  logic         setup_valid_q;
  logic [15:0]  flag_group_q;
  logic         flag_above_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
      setup_valid_q <= 1'b0;
    end else begin
      start_q <= launch;
      stage1_q <= start_q;
      stage2_q <= stage1_q;
      setup_valid_q <= stage2_q;
    end
  end

  // The flag lookup is split over two cycles: the group of 16 at start,
  // where a new frame reads as cleared, and the column within it after.
  always_ff @(posedge clk) begin
    if (start_q) begin
      flag_group_q <= frame_change_q ? 16'd0 : column_flags[16*head_data[23:20] +: 16];
    end
    if (stage1_q) begin
      flag_above_q <= flag_group_q[column_q[3:0]];
    end
  end

  // ENTRY ABOVE
  logic         above_valid;
  logic         mask_one_sided;
  logic         use_line_mask;
  logic         above_valid_q;
  logic         from_default_q;
  logic [21:0]  line_cand_q;      // candidates 6 and 7
  logic [63:0]  init_mask_q;

  assign above_valid = flag_above_q & (vector_rdata[7:0] == row_above_q);
  assign mask_one_sided = (&mask_rdata) | ~(|mask_rdata);
  assign use_line_mask = above_valid & ~mask_one_sided;

  always_ff @(posedge clk) begin
    if (stage2_q) begin
      above_valid_q <= above_valid;
      from_default_q <= ~use_line_mask;
      line_cand_q[10:0] <= above_valid ? clamp_vector(vector_rdata[18:8]) : 11'd0;
      line_cand_q[21:11] <= above_valid ? clamp_vector(vector_rdata[29:19]) : 11'd0;
      init_mask_q <= use_line_mask ? mask_rdata : default_q;
    end
  end

  assign setup_valid = setup_valid_q;
  assign cand_vec = {line_cand_q, desc_cand_q};
  assign init_mask = init_mask_q;
  assign default_mask = default_q;
  assign clip = clip_q;
  assign passes = passes_q;

  // LINE WRITE-BACK
  // The write goes out one cycle after the result transfer. The engine is not
  // idle in the transfer cycle, so a start never meets the write.
  logic         write_q;
  logic [7:0]   write_column_q;
  logic [63:0]  mask_wdata_q;
  logic [29:0]  vector_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      write_column_q <= column_q;
      mask_wdata_q <= mask;
      vector_wdata_q <= {bg_vec, fg_vec, row_q};
    end
  end

  assign line_enable = start_q | write_q;
  assign line_write = write_q;
  assign line_addr = write_q ? write_column_q : head_data[23:16];
  assign mask_wdata = mask_wdata_q;
  assign vector_wdata = {18'd0, vector_wdata_q};
  assign ev_block = write_q;

  // OUTPUT
  logic [111:0] result_data;
  logic         full;

  assign result_data = {from_default_q, above_valid_q, bg_index, fg_index, passes_run, column_q, row_q, bg_vec, fg_vec, mask};
  assign result_ready = ~full;

  bbe_output_buffer u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (transfer),
    .push_data (result_data),
    .full      (full),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

endmodule
