// Window stream loader: framing, tag pairing and window bank writes.
module bbe_window_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_valid,

  input  logic         win_valid,
  input  logic         win_last,
  input  logic [23:0]  win_tag,
  input  logic [127:0] win_data,
  output logic         win_ready,

  input  logic         head_valid,    // descriptor queue head
  input  logic [23:0]  head_tag,
  output logic         desc_drop,     // pops the queue head, a cycle after the decision

  input  logic         window_phase,
  input  logic         near_done,
  input  logic         launch,        // start in the next cycle
  input  logic         start,

  output logic [3:0]   bank_write,
  output logic [7:0]   bank_addr,
  output logic [127:0] bank_wdata,

  output logic         window_ready,
  output logic         window_buffer,

  output logic         ev_win_drop,
  output logic         ev_desc_drop
);

  localparam int unsigned BEATS = 76;
  localparam int unsigned BLOCK_BEAT = 72;

  // Relation of the window's tag to the queue head's tag
  localparam int unsigned EQUAL = 0;
  localparam int unsigned WINDOW_OLDER = 1;
  localparam int unsigned DESC_OLDER = 2;
  localparam int unsigned GAP = 3;

  // Frames compare modulo 256, then (row, column) within a frame.
  function automatic logic [3:0] relate(input logic [23:0] window, input logic [23:0] desc);
    logic [7:0]  frame_delta;
    logic [15:0] window_place;
    logic [15:0] desc_place;
    logic [3:0]  relation;
    frame_delta = window[7:0] - desc[7:0];
    window_place = {window[15:8], window[23:16]};
    desc_place = {desc[15:8], desc[23:16]};
    relation = 4'b0000;
    if (frame_delta == 8'd0) begin
      relation[EQUAL] = window_place == desc_place;
      relation[WINDOW_OLDER] = window_place < desc_place;
      relation[DESC_OLDER] = window_place > desc_place;
    end else if (frame_delta == 8'hFF) begin
      relation[WINDOW_OLDER] = 1'b1;
    end else if (frame_delta == 8'h01) begin
      relation[DESC_OLDER] = 1'b1;
    end else begin
      relation[GAP] = 1'b1;
    end
    return relation;
  endfunction

  // PORT REGISTER AND SKID ENTRY
  logic         ready_q;
  logic         port_valid_q;
  logic         port_last_q;
  logic [23:0]  port_tag_q;
  logic [127:0] port_data_q;
  logic         skid_valid_q;
  logic         skid_select_q;    // copy of skid_valid_q for the tag and data paths
  logic         skid_last_q;
  logic [23:0]  skid_tag_q;
  logic [127:0] skid_data_q;

  logic         beat_valid;
  logic         beat_last;
  logic [23:0]  beat_tag;
  logic [127:0] beat_data;
  logic         take;
  logic         skid_load;
  logic         port_valid_next;
  logic         skid_valid_next;

  logic         hold_last;

  assign win_ready = ready_q;

  assign beat_valid = skid_valid_q | port_valid_q;
  assign beat_last = skid_valid_q ? skid_last_q : port_last_q;
  assign beat_tag = skid_select_q ? skid_tag_q : port_tag_q;
  assign beat_data = skid_select_q ? skid_data_q : port_data_q;

  // The port register reloads whenever win_ready is high, so a beat that is
  // not taken in that cycle moves to the skid entry. An empty skid entry
  // copies the port register every cycle, which keeps take off the enables.
  assign skid_load = ready_q & port_valid_q & ~skid_valid_q & ~take;
  assign port_valid_next = ready_q ? win_valid : port_valid_q & ~(take & ~skid_valid_q);
  assign skid_valid_next = skid_valid_q ? ~take : skid_load;

  // skid_select_q resets high, unlike skid_valid_q, so that synthesis keeps
  // the two flops apart and the 300 tag and data loads stay off the control
  // paths. It is a don't-care until the port register first fills.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      port_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_select_q <= 1'b1;
    end else begin
      ready_q <= cfg_valid & ~(port_valid_next & skid_valid_next) & ~hold_last;
      port_valid_q <= port_valid_next;
      skid_valid_q <= skid_valid_next;
      skid_select_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      port_last_q <= win_last;
      port_tag_q <= win_tag;
      port_data_q <= win_data;
    end
    if (!skid_select_q) begin
      skid_last_q <= port_last_q;
      skid_tag_q <= port_tag_q;
      skid_data_q <= port_data_q;
    end
  end

  // FRAMING STATE
  logic         in_window_q;
  logic [23:0]  window_tag_q;
  logic [6:0]   count_q;          // beats so far, stops at 76
  logic [5:0]   offset_q;         // bank word offset of the next beat
  logic [1:0]   segment_q;        // beat within its window line
  logic         line_odd_q;
  logic         buffer_q;         // buffer being written
  logic         window_ready_q;
  logic         ready_buffer_q;

  logic         continuing;
  logic         tag_break;
  logic [6:0]   index;
  logic [5:0]   offset;
  logic [1:0]   segment;
  logic         line_odd;
  logic         block_beat;
  logic         in_range;
  logic         good_last;
  logic         write_ok;

  // Both entries are compared with the window's tag in parallel so that the
  // entry select comes late in the path.
  logic         port_match;
  logic         skid_match;

  assign port_match = port_tag_q == window_tag_q;
  assign skid_match = skid_tag_q == window_tag_q;
  assign continuing = in_window_q & (skid_valid_q ? skid_match : port_match);
  assign tag_break = beat_valid & in_window_q & ~continuing;
  assign index = continuing ? count_q : 7'd0;
  assign offset = continuing ? offset_q : 6'd0;
  assign segment = continuing ? segment_q : 2'd0;
  assign line_odd = continuing & line_odd_q;
  assign block_beat = continuing & (count_q >= 7'(BLOCK_BEAT));
  assign in_range = ~continuing | (count_q < 7'(BEATS));
  assign good_last = beat_last & continuing & (count_q == 7'(BEATS - 1));

  // The engine reads the banks from the cycle after start while window_phase
  // is high, and a write is issued one cycle after its decision, so decisions
  // stop in the start cycle. The start is a copy of the result unit's flop,
  // kept here to take the wire from the result bay off the beat acceptance.
  logic         start_copy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_copy_q <= 1'b0;
    end else begin
      start_copy_q <= launch;
    end
  end

  assign write_ok = ~window_phase & ~start_copy_q;

  // PAIRING
  // Tag relations are registered and used only when neither tag changed in
  // the cycle they were computed. A dropped descriptor leaves the queue a
  // cycle after the decision, which keeps the framing logic off the queue's
  // 90-bit loads, so the relation stays stale for one more cycle.
  logic [3:0]   relation_q;
  logic         fresh_q;
  logic         drop_desc;
  logic         desc_drop_q;

  always_ff @(posedge clk) begin
    relation_q <= relate(window_tag_q, head_tag);
  end

  // LAST BEAT HOLD
  // Beats are counted per window as they land in the port register. When the
  // next beat to cross the pins would be the 76th, win_ready goes low and the
  // beat presented there is examined. A beat that would not end a good window
  // is let in. The last beat of a good window waits until the queue head has
  // the window's tag and the engine is nearly done, or until the age rule
  // discards the window; a head older than the window is dropped meanwhile.
  // A last beat that is let in is then paired or dropped by the framing logic.
  logic         arrived_q;
  logic         pin_window_q;
  logic [23:0]  pin_tag_q;
  logic [6:0]   pin_count_q;
  logic [3:0]   pin_relation_q;
  logic         pin_fresh_q;
  logic         held_good_q;      // presented beat ends a good window
  logic         held_other_q;     // presented beat does not

  logic         incoming;
  logic         pin_continuing;
  logic [6:0]   pin_index;
  logic [6:0]   pin_count_next;
  logic         next_is_last;
  logic         presented;
  logic         presented_last;
  logic         pin_decide;
  logic         release_last;
  logic         pin_drop;

  assign incoming = ready_q & win_valid;
  assign pin_continuing = pin_window_q & (port_tag_q == pin_tag_q);
  assign pin_index = pin_continuing ? pin_count_q : 7'd0;

  always_comb begin
    if (!arrived_q) begin
      pin_count_next = pin_count_q;
    end else if (port_last_q) begin
      pin_count_next = 7'd0;
    end else if (pin_index == 7'(BEATS)) begin
      pin_count_next = pin_index;
    end else begin
      pin_count_next = pin_index + 7'd1;
    end
  end

  assign next_is_last = incoming ? pin_count_next == 7'(BEATS - 2) : pin_count_next == 7'(BEATS - 1);

  // A held beat stays on the pins, so its win_last and tag are registered
  // and used a cycle later, which keeps the tag compare off win_ready.
  assign presented = ~ready_q & ~arrived_q & win_valid & next_is_last;
  assign presented_last = win_last & (win_tag == pin_tag_q);

  assign pin_decide = pin_fresh_q & head_valid & ~window_ready_q;
  assign release_last = pin_decide & ((pin_relation_q[EQUAL] & near_done) | pin_relation_q[WINDOW_OLDER] | pin_relation_q[GAP]);
  assign pin_drop = pin_decide & held_good_q & ~ready_q & pin_relation_q[DESC_OLDER];
  assign hold_last = next_is_last & ~release_last & ~held_other_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived_q <= 1'b0;
      pin_window_q <= 1'b0;
      pin_count_q <= 7'd0;
      pin_fresh_q <= 1'b0;
      held_good_q <= 1'b0;
      held_other_q <= 1'b0;
    end else begin
      arrived_q <= incoming;
      if (arrived_q) begin
        pin_window_q <= ~port_last_q;
      end
      pin_count_q <= pin_count_next;
      pin_fresh_q <= head_valid & ~drop_desc & ~pin_drop & ~desc_drop_q & ~start & ~arrived_q;
      held_good_q <= presented & presented_last;
      held_other_q <= presented & ~presented_last;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived_q) begin
      pin_tag_q <= port_tag_q;
    end
    pin_relation_q <= relate(pin_tag_q, head_tag);
  end

  logic         decide;
  logic         pair;
  logic         drop_window;
  logic         tag_load;
  logic         write_beat;

  assign decide = beat_valid & good_last & fresh_q & head_valid & ~window_ready_q;
  assign pair = decide & relation_q[EQUAL] & near_done & write_ok;
  assign drop_window = decide & (relation_q[WINDOW_OLDER] | relation_q[GAP]);
  assign drop_desc = decide & (relation_q[DESC_OLDER] | relation_q[GAP]);
  assign desc_drop = desc_drop_q;
  assign ev_desc_drop = desc_drop_q;

  // BEAT ACCEPTANCE
  always_comb begin
    if (!beat_valid | tag_break) begin
      take = 1'b0;
    end else if (good_last) begin
      take = pair | drop_window;
    end else begin
      take = ~in_range | write_ok;
    end
  end

  // The tag register follows any beat that does not continue the window, so
  // its load does not wait for the beat to be taken.
  assign tag_load = beat_valid & ~continuing;
  assign write_beat = take & in_range & ~drop_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_window_q <= 1'b0;
      buffer_q <= 1'b0;
      window_ready_q <= 1'b0;
      ready_buffer_q <= 1'b0;
      fresh_q <= 1'b0;
      desc_drop_q <= 1'b0;
      ev_win_drop <= 1'b0;
    end else begin
      if (tag_break) begin
        in_window_q <= 1'b0;
      end else if (take) begin
        in_window_q <= ~beat_last;
      end

      if (pair) begin
        buffer_q <= ~buffer_q;
        ready_buffer_q <= buffer_q;
      end

      if (pair) begin
        window_ready_q <= 1'b1;
      end else if (start) begin
        window_ready_q <= 1'b0;
      end

      fresh_q <= head_valid & ~drop_desc & ~pin_drop & ~desc_drop_q & ~start & ~tag_load;
      desc_drop_q <= drop_desc | pin_drop;
      ev_win_drop <= tag_break | drop_window | (take & beat_last & ~good_last);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_load) begin
      window_tag_q <= beat_tag;
    end
    if (take) begin
      count_q <= in_range ? index + 7'd1 : index;
      segment_q <= segment == 2'd2 ? 2'd0 : segment + 2'd1;
      line_odd_q <= segment == 2'd2 ? ~line_odd : line_odd;
      // Both lines of a pair share an offset range, so the offset steps back
      // after the even line's last segment.
      offset_q <= (segment == 2'd2) & ~line_odd & ~block_beat ? offset - 6'd2 : offset + 6'd1;
    end
  end

  // BANK WRITE
  logic [3:0]   write_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 4'b0000;
    end else if (!write_beat) begin
      write_q <= 4'b0000;
    end else if (block_beat) begin
      write_q <= 4'b1111;
    end else if (line_odd) begin
      write_q <= 4'b1100;
    end else begin
      write_q <= 4'b0011;
    end
  end

  // Address and data load every cycle; only write_q depends on the beat
  // being taken.
  always_ff @(posedge clk) begin
    addr_q <= {1'b0, buffer_q, offset};
    wdata_q <= beat_data;
  end

  assign bank_write = write_q;
  assign bank_addr = addr_q;
  assign bank_wdata = wdata_q;

  assign window_ready = window_ready_q;
  assign window_buffer = ready_buffer_q;

endmodule
