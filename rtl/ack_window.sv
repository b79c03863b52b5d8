module ack_window
  import dtu_pkg::*;
#(
  parameter int ACK_WINDOW = 64,
  localparam int GROUPS = ACK_WINDOW / 16,
  localparam int SLOT_BITS = $clog2(ACK_WINDOW)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        flush,

  input  logic                        alloc_valid,
  input  logic [7:0]                  alloc_sid,

  input  logic                        dec_valid,
  input  logic [ACK_WINDOW-1:0]       dec_ack,
  input  logic [ACK_WINDOW-1:0]       dec_nack,
  output logic [7:0]                  head_sid,
  output logic [SLOT_BITS-1:0]        head_slot,
  output logic [SLOT_BITS:0]          win_count,

  output logic [GROUPS-1:0]           cand_valid,
  output logic [GROUPS-1:0][3:0]      cand_index,
  output logic [GROUPS-1:0][7:0]      cand_sid,
  input  logic                        pick_valid,
  input  logic [SLOT_BITS-1:0]        pick_slot,
  input  logic                        retire_valid,
  input  logic [SLOT_BITS-1:0]        retire_slot,

  input  logic                        wr_done_valid,
  input  logic [7:0]                  wr_done_sid,
  input  logic                        sent_valid,
  input  logic [7:0]                  sent_sid,
  input  logic                        sent_replay,
  input  logic                        up_event,

  output logic [15:0]                 cnt_expired,
  output logic                        replay_wait
);

  localparam int SPAN = 2 * ACK_WINDOW;
  localparam logic [SLOT_BITS:0] FULL = (SLOT_BITS + 1)'(ACK_WINDOW);

  // entry flags
  logic [ACK_WINDOW-1:0] valid;
  logic [ACK_WINDOW-1:0] written;
  logic [ACK_WINDOW-1:0] sent;
  logic [ACK_WINDOW-1:0] covered;
  logic [ACK_WINDOW-1:0] resend;
  logic [ACK_WINDOW-1:0] pending;

  logic [SLOT_BITS-1:0] tail_slot;
  logic                 full;
  logic                 empty;

  assign full  = (win_count == FULL);

  // a replay is marked, picked or on its way to the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_wait <= 1'b0;
    end else begin
      replay_wait <= |(resend | pending);
    end
  end
  assign empty = (win_count == '0);

  function automatic logic [SLOT_BITS-1:0] slot_inc(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(ACK_WINDOW - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // decoded slots
  logic [ACK_WINDOW-1:0] at_head;
  logic [ACK_WINDOW-1:0] at_tail;
  logic [ACK_WINDOW-1:0] at_pick;
  logic [ACK_WINDOW-1:0] at_retire;

  always_comb begin
    for (int j = 0; j < ACK_WINDOW; j++) begin
      at_head[j]   = (head_slot == SLOT_BITS'(j));
      at_tail[j]   = (tail_slot == SLOT_BITS'(j));
      at_pick[j]   = (pick_slot == SLOT_BITS'(j));
      at_retire[j] = (retire_slot == SLOT_BITS'(j));
    end
  end

  // entries taken in the last two edges are not merged
  logic                 fresh_valid;
  logic [SLOT_BITS-1:0] fresh_slot;
  logic                 fresh_old_valid;
  logic [SLOT_BITS-1:0] fresh_old_slot;
  logic [ACK_WINDOW-1:0] fresh;

  always_comb begin
    for (int j = 0; j < ACK_WINDOW; j++) begin
      fresh[j] = (fresh_valid && fresh_slot == SLOT_BITS'(j)) ||
                 (fresh_old_valid && fresh_old_slot == SLOT_BITS'(j));
    end
  end

  // events that name a SID are matched on unrolled positions: entry j holds
  // SID sid_base + q for the one live q of j and j + ACK_WINDOW. sid_base and
  // live_end are registers kept equal to head_sid - head_slot and
  // head_slot + win_count, which takes the sums off the match.
  logic [7:0]       sid_base;
  logic [SLOT_BITS:0] live_end;
  logic [7:0]       wr_done_pos;
  logic [7:0]       sent_pos;
  logic [SPAN-1:0]  live_pos;

  assign wr_done_pos = wr_done_sid - sid_base;
  assign sent_pos    = sent_sid - sid_base;

  always_comb begin
    for (int q = 0; q < SPAN; q++) begin
      live_pos[q] = (8'(q) >= 8'(head_slot)) && (8'(q) < 8'(live_end));
    end
  end

  logic [ACK_WINDOW-1:0] wr_done_hit;
  logic [ACK_WINDOW-1:0] sent_hit;

  always_comb begin
    for (int j = 0; j < ACK_WINDOW; j++) begin
      wr_done_hit[j] = wr_done_valid && valid[j] &&
                       ((live_pos[j] && wr_done_pos == 8'(j)) ||
                        (live_pos[j + ACK_WINDOW] && wr_done_pos == 8'(j + ACK_WINDOW)));
      sent_hit[j]    = sent_valid && valid[j] &&
                       ((live_pos[j] && sent_pos == 8'(j)) ||
                        (live_pos[j + ACK_WINDOW] && sent_pos == 8'(j + ACK_WINDOW)));
    end
  end

  // merge and pipeline events per entry
  logic [ACK_WINDOW-1:0] kill;
  logic [ACK_WINDOW-1:0] mark;
  logic [ACK_WINDOW-1:0] picked;
  logic [ACK_WINDOW-1:0] taken;

  always_comb begin
    for (int j = 0; j < ACK_WINDOW; j++) begin
      kill[j]   = valid[j] && ((dec_valid && dec_ack[j] && !fresh[j]) ||
                               (retire_valid && at_retire[j] && pending[j]));
      mark[j]   = dec_valid && dec_nack[j] && valid[j] && !fresh[j] &&
                  covered[j] && !resend[j] && !pending[j];
      picked[j] = pick_valid && at_pick[j] && valid[j] && resend[j];
      taken[j]  = alloc_valid && at_tail[j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid   <= '0;
      written <= '0;
      sent    <= '0;
      covered <= '0;
      resend  <= '0;
      pending <= '0;
    end else if (flush) begin
      valid   <= '0;
      written <= '0;
      sent    <= '0;
      covered <= '0;
      resend  <= '0;
      pending <= '0;
    end else begin
      for (int j = 0; j < ACK_WINDOW; j++) begin
        if (taken[j]) begin
          valid[j]   <= 1'b1;
          written[j] <= 1'b0;
          sent[j]    <= 1'b0;
          covered[j] <= 1'b0;
          resend[j]  <= 1'b0;
          pending[j] <= 1'b0;
        end else begin
          valid[j]   <= valid[j] & ~kill[j];
          written[j] <= written[j] | wr_done_hit[j];
          sent[j]    <= sent[j] | sent_hit[j];
          covered[j] <= ~sent_hit[j] & (covered[j] | (up_event & sent[j]));
          resend[j]  <= ~picked[j] & (resend[j] | mark[j]);
          pending[j] <= ~sent_hit[j] & (pending[j] | picked[j]);
        end
      end
    end
  end

  // head and tail
  logic head_live;
  logic head_kill;
  logic advance;

  assign head_live = |(valid & at_head);
  assign head_kill = |(kill & at_head);

  // the head steps over one retired entry per edge
  assign advance = (alloc_valid && full) || (!empty && !head_live);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot       <= '0;
      tail_slot       <= '0;
      head_sid        <= '0;
      sid_base        <= '0;
      live_end        <= '0;
      win_count       <= '0;
      fresh_valid     <= 1'b0;
      fresh_slot      <= '0;
      fresh_old_valid <= 1'b0;
      fresh_old_slot  <= '0;
    end else if (flush) begin
      head_slot       <= '0;
      tail_slot       <= '0;
      head_sid        <= '0;
      sid_base        <= '0;
      live_end        <= '0;
      win_count       <= '0;
      fresh_valid     <= 1'b0;
      fresh_slot      <= '0;
      fresh_old_valid <= 1'b0;
      fresh_old_slot  <= '0;
    end else begin
      if (alloc_valid) begin
        tail_slot <= slot_inc(tail_slot);
      end
      if (advance) begin
        head_slot <= slot_inc(head_slot);
        head_sid  <= head_sid + 8'd1;
        if (head_slot == SLOT_BITS'(ACK_WINDOW - 1)) begin
          sid_base <= sid_base + 8'(ACK_WINDOW);
        end
      end else if (alloc_valid && empty) begin
        head_sid  <= alloc_sid;
        sid_base  <= alloc_sid - 8'(head_slot);
      end
      if (advance && head_slot == SLOT_BITS'(ACK_WINDOW - 1)) begin
        live_end <= live_end + (SLOT_BITS + 1)'(alloc_valid) - FULL;
      end else begin
        live_end <= live_end + (SLOT_BITS + 1)'(alloc_valid);
      end
      if (alloc_valid && !advance) begin
        win_count <= win_count + 1'b1;
      end else if (!alloc_valid && advance) begin
        win_count <= win_count - 1'b1;
      end
      fresh_valid     <= alloc_valid;
      fresh_slot      <= tail_slot;
      fresh_old_valid <= fresh_valid;
      fresh_old_slot  <= fresh_slot;
    end
  end

  // expired entries
  // the event is registered before the count, so the counter runs a cycle
  // late. The gate stays open for that edge because desc_req rises with
  // alloc_valid.
  logic expired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expired     <= 1'b0;
      cnt_expired <= '0;
    end else begin
      expired <= alloc_valid && full && head_live && !head_kill;
      if (expired) begin
        cnt_expired <= cnt_expired + 16'd1;
      end
    end
  end

  // first level of the pick
  // each candidate carries its SID, so that the second level is a select. An
  // entry below the head slot lies one window further on. Both sums are
  // formed and the wrap, found from the index, picks one.
  logic [ACK_WINDOW-1:0] ready;
  logic [7:0]            sid_base_wrap;

  assign ready         = valid & resend & written;
  assign sid_base_wrap = sid_base + 8'(ACK_WINDOW);

  logic [GROUPS-1:0][3:0] first_index;
  logic [GROUPS-1:0][7:0] first_plain;
  logic [GROUPS-1:0][7:0] first_wrapped;
  logic [GROUPS-1:0]      first_wraps;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      first_index[group] = '0;
      for (int index = 15; index >= 0; index--) begin
        if (ready[16 * group + index]) begin
          first_index[group] = 4'(index);
        end
      end
      first_plain[group]   = sid_base + 8'(16 * group + int'(first_index[group]));
      first_wrapped[group] = sid_base_wrap + 8'(16 * group + int'(first_index[group]));
      first_wraps[group]   = 32'(head_slot) > 16 * group + 15 ||
                             (32'(head_slot) >= 16 * group &&
                              first_index[group] < 4'(head_slot[3:0]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= '0;
      cand_index <= '0;
      cand_sid   <= '0;
    end else if (flush) begin
      cand_valid <= '0;
      cand_index <= '0;
      cand_sid   <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        cand_valid[group] <= |ready[16 * group +: 16];
        cand_index[group] <= first_index[group];
        cand_sid[group]   <= first_wraps[group] ? first_wrapped[group] : first_plain[group];
      end
    end
  end

  // disable iff samples rst_n on the clock, which lint reads as a synchronous reset
  /* verilator lint_off SYNCASYNCNET */
  a_sid_base: assert property (@(posedge clk) disable iff (!rst_n) sid_base == head_sid - 8'(head_slot));
  a_live_end: assert property (@(posedge clk) disable iff (!rst_n)
    live_end == (SLOT_BITS + 1)'(head_slot) + win_count);
  /* verilator lint_on SYNCASYNCNET */

  logic unused_sent_replay;
  assign unused_sent_replay = sent_replay;

endmodule
