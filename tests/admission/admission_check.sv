// the simulator stops at the first $error unless its error limit is raised,
// so a mismatch ends the run

// start_due of sym_timer: the cycles to the expected rx_sym_start, all ones
// when no start is expected
module sym_timer_check (
  input logic        clk,
  input logic        rst_n,
  input logic        rx_sym_start,
  input logic [11:0] start_due
);

  localparam int UNKNOWN = -1;
  // the RTL counts a period in 12 bits, and a count that reaches all ones
  // stands for "no period": the model follows that, so a period of 4095
  // cycles or more is unknown
  localparam int COUNT_END = 4095;

  // the RTL registers rx_sym_start once before it counts it, and start_due
  // is registered as well; the model keeps the same two stages
  logic        start_seen;
  int          since;
  int          period_last;
  int          period_before;
  logic [11:0] due_model;

  longint cycles = 0;
  longint mismatches = 0;
  longint cover_due = 0;
  longint cover_change = 0;
  longint cover_overdue = 0;
  longint cover_first = 0;
  longint cover_early = 0;

  function automatic logic [11:0] expected_due(logic start, int last, int earlier, int count);
    if (last == UNKNOWN || last != earlier || start || count == UNKNOWN || count >= last) begin
      return '1;
    end
    return 12'(last - count);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      since <= UNKNOWN;
      period_last <= UNKNOWN;
      period_before <= UNKNOWN;
      due_model <= '1;
    end else begin
      cycles <= cycles + 1;
      if (start_due !== due_model) begin
        mismatches <= mismatches + 1;
        $error("ADMISSION MISMATCH %m start_due rtl=%0d model=%0d (period %0d, period before %0d, cycles since start %0d)",
               start_due, due_model, period_last, period_before, since);
      end
      if (due_model != '1) cover_due <= cover_due + 1;
      if (due_model != '1 && due_model != 12'd0) cover_early <= cover_early + 1;

      start_seen <= rx_sym_start;
      if (start_seen) begin
        since <= 1;
        period_last <= since;
        period_before <= period_last;
      end else if (since != UNKNOWN) begin
        since <= (since + 1 >= COUNT_END) ? UNKNOWN : since + 1;
      end

      // the terms that decide: a period of another length, a passed start,
      // a count from reset taken as a period
      if (period_last != UNKNOWN && period_last != period_before && !start_seen
          && since != UNKNOWN && since < period_last) begin
        cover_change <= cover_change + 1;
      end
      if (period_last != UNKNOWN && period_last == period_before && !start_seen
          && (since == UNKNOWN || since >= period_last)) begin
        cover_overdue <= cover_overdue + 1;
      end
      if (period_last != UNKNOWN && period_before == UNKNOWN && !start_seen && since != UNKNOWN
          && since < period_last) begin
        cover_first <= cover_first + 1;
      end
      due_model <= expected_due(start_seen, period_last, period_before, since);
    end
  end

  final begin
    if (mismatches == 0) begin
      $display("ADMISSION CHECK PASS %m cycles=%0d", cycles);
    end else begin
      $display("ADMISSION CHECK FAIL %m cycles=%0d mismatches=%0d", cycles, mismatches);
    end
    $display("ADMISSION COVER %m start_due_set=%0d start_due_nonzero=%0d period_change=%0d overdue=%0d first_period=%0d",
             cover_due, cover_early, cover_change, cover_overdue, cover_first);
  end

endmodule


// next_room of sym_mapper: N, the words that the line's next symbol reads
// first from whole DTUs of the new-DTU ring, between symbols and with no
// replay under way
module sym_mapper_check
  import dtu_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        flush,
  input logic        sym_begin,
  input logic [10:0] sym_words,
  input logic [10:0] next_words,
  input logic        rd_slot,
  input logic        rd_req,
  input logic [9:0]  rd_addr,
  input logic        new_done,
  input logic [8:0]  new_done_words,
  input logic        replay_done,
  input logic [8:0]  replay_done_words,
  input logic        replay_wait,
  // a replay DTU being sent: the mapper's DTU state, which follows the
  // header read back from staging, is taken as observed
  input logic        dtu_active,
  input logic        dtu_replay,
  input logic [10:0] next_room,
  // the mapper's own counts, compared with the model's
  input logic [10:0] rtl_words_left,
  input logic [9:0]  rtl_new_avail,
  input logic [8:0]  rtl_replay_avail
);

  // the model's counts: words of the current symbol still to read, and the
  // whole unsent words of each ring, from the closed DTUs that staging
  // reports and the reads the mapper issues (a read at REPLAY_RING_BASE or
  // above is a replay-ring read)
  int          words_left;
  int          new_avail;
  int          replay_avail;
  logic [10:0] room_model;

  longint cycles = 0;
  longint mismatches = 0;
  longint cover_room = 0;
  longint cover_flush = 0;
  longint cover_sym_begin = 0;
  longint cover_words_left = 0;
  longint cover_replay_wait = 0;
  longint cover_replay_avail = 0;
  longint cover_replay_active = 0;
  longint cover_ring_bound = 0;

  logic replay_read;
  logic new_read;
  logic slot_used;
  int   bound;
  int   clear_terms;

  assign replay_read = rd_req && (rd_addr >= 10'(REPLAY_RING_BASE));
  assign new_read = rd_req && (rd_addr < 10'(REPLAY_RING_BASE));
  assign slot_used = rd_slot && (words_left != 0);

  always_comb begin
    bound = (new_avail < int'(next_words)) ? new_avail : int'(next_words);
    clear_terms = int'(flush) + int'(sym_begin) + int'(words_left != 0) + int'(replay_wait)
                + int'(replay_avail != 0) + int'(dtu_active && dtu_replay);
  end

  // the RTL registers next_room one edge after the state it is computed
  // from, so the model does the same
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= 0;
      new_avail <= 0;
      replay_avail <= 0;
      room_model <= '0;
    end else begin
      cycles <= cycles + 1;
      if (next_room !== room_model) begin
        mismatches <= mismatches + 1;
        $error("ADMISSION MISMATCH %m next_room rtl=%0d model=%0d", next_room, room_model);
      end
      if (int'(rtl_words_left) != words_left || int'(rtl_new_avail) != new_avail
          || int'(rtl_replay_avail) != replay_avail) begin
        mismatches <= mismatches + 1;
        $error("ADMISSION MISMATCH %m mapper counts rtl=%0d/%0d/%0d model=%0d/%0d/%0d (symbol words left, new ring, replay ring)",
               rtl_words_left, rtl_new_avail, rtl_replay_avail, words_left, new_avail, replay_avail);
      end
      if (room_model != '0) cover_room <= cover_room + 1;

      // cycles in which one term alone clears a nonzero N
      if (bound != 0 && clear_terms == 1) begin
        if (flush) cover_flush <= cover_flush + 1;
        if (sym_begin) cover_sym_begin <= cover_sym_begin + 1;
        if (words_left != 0) cover_words_left <= cover_words_left + 1;
        if (replay_wait) cover_replay_wait <= cover_replay_wait + 1;
        if (replay_avail != 0) cover_replay_avail <= cover_replay_avail + 1;
        if (dtu_active && dtu_replay) cover_replay_active <= cover_replay_active + 1;
      end
      if (clear_terms == 0 && new_avail < int'(next_words)) cover_ring_bound <= cover_ring_bound + 1;

      if (flush || sym_begin || words_left != 0 || replay_wait || replay_avail != 0 || (dtu_active && dtu_replay)) begin
        room_model <= '0;
      end else begin
        room_model <= 11'(bound);
      end

      if (flush) begin
        words_left <= 0;
        new_avail <= 0;
        replay_avail <= 0;
      end else begin
        if (sym_begin) begin
          words_left <= int'(sym_words);
        end else if (slot_used) begin
          words_left <= words_left - 1;
        end
        new_avail <= new_avail + (new_done ? int'(new_done_words) : 0) - int'(new_read);
        replay_avail <= replay_avail + (replay_done ? int'(replay_done_words) : 0) - int'(replay_read);
      end
    end
  end

  final begin
    if (mismatches == 0) begin
      $display("ADMISSION CHECK PASS %m cycles=%0d", cycles);
    end else begin
      $display("ADMISSION CHECK FAIL %m cycles=%0d mismatches=%0d", cycles, mismatches);
    end
    $display("ADMISSION COVER %m next_room_set=%0d flush=%0d sym_begin=%0d words_left=%0d replay_wait=%0d replay_avail=%0d replay_active=%0d ring_bound=%0d",
             cover_room, cover_flush, cover_sym_begin, cover_words_left, cover_replay_wait, cover_replay_avail,
             cover_replay_active, cover_ring_bound);
  end

endmodule


// room_now, next_admit and line_room of dtu_framer
module dtu_framer_check
  import dtu_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        flush,
  input logic [8:0]  dtu_words,
  input logic [11:0] start_due,
  input logic [10:0] next_room,
  // the framer's registered counts of the words it holds: the ring words
  // written and not yet read, the word being emitted, the input buffer, the
  // packer stages, and the open DTU's words when they are to be padded
  input logic [9:0]  ring_used,
  input logic        emit_seen,
  input logic [4:0]  buffer_free,
  input logic        fetch_valid,
  input logic        chunk_valid,
  input logic [2:0]  residue_bytes,
  input logic        dtu_open,
  input logic [7:0]  dtu_words_left,
  input logic        padding,
  input logic        close_pending,
  input logic        stop_pending,
  input logic [11:0] room_now,
  input logic        next_admit,
  input logic        line_room
);

  // the ring keeps one word unused, so its free space is counted against
  // NEW_RING_WORDS - 1, as the room rule of the RTL does
  localparam int RING_WORDS = NEW_RING_WORDS - 1;
  localparam int UNKNOWN_DUE = 4095;

  int   held;
  int   free_space;
  int   room_limit;
  int   room_model;
  int   due;
  logic expected;
  logic room_rule;
  logic bound_rule;
  logic rate_rule;
  logic admit_model;
  logic line_room_model;

  longint cycles = 0;
  longint mismatches = 0;
  longint cover_admit = 0;
  longint cover_admit_only = 0;
  longint cover_rate = 0;
  longint cover_burst = 0;
  longint cover_bound = 0;
  longint cover_room_zero = 0;

  always_comb begin
    held = int'(ring_used) + int'(emit_seen) + (FRAMER_BUFFER_WORDS - int'(buffer_free))
         + int'(fetch_valid) + int'(chunk_valid) + int'(residue_bytes != 3'd0)
         + ((dtu_open && (padding || close_pending || stop_pending)) ? int'(dtu_words_left) : 0);
    free_space = RING_WORDS - held;
    // 200 words, or up to 205 for DTUs shorter than 26 words; the RTL adds
    // half of the words by which a DTU is shorter than 26, rounded down
    room_limit = RING_WORDS - ADMIT_WORDS - ((int'(dtu_words) < 26) ? (26 - int'(dtu_words)) / 2 : 0);
    // F - 16 of the rule 8 (F - 16) >= 3 t, never below zero
    room_model = (free_space - FRAMER_BUFFER_WORDS > 0) ? free_space - FRAMER_BUFFER_WORDS : 0;
    due = int'(start_due);
    expected = (due != UNKNOWN_DUE);
    room_rule = (held <= room_limit);
    bound_rule = (held <= room_limit + int'(next_room));
    rate_rule = expected && (8 * room_model >= 3 * due);
    admit_model = (next_room != 11'd0) && bound_rule && rate_rule;
  end

  // line_room is registered, so it is compared half a cycle after the edge
  // that loads it, before the RTL's own assertion on next_admit samples it
  // at the next edge; only once a reset has loaded both, since the state
  // before the first reset is random
  logic reset_seen = 1'b0;

  always @(negedge clk) begin
    if (rst_n && reset_seen && line_room !== line_room_model) begin
      mismatches <= mismatches + 1;
      $error("ADMISSION MISMATCH %m line_room rtl=%0b model=%0b", line_room, line_room_model);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_room_model <= 1'b0;
      reset_seen <= 1'b1;
    end else begin
      cycles <= cycles + 1;
      if (int'(room_now) != room_model) begin
        mismatches <= mismatches + 1;
        $error("ADMISSION MISMATCH %m room_now rtl=%0d model=%0d (held %0d)", room_now, room_model, held);
      end
      if (next_admit !== admit_model) begin
        mismatches <= mismatches + 1;
        $error("ADMISSION MISMATCH %m next_admit rtl=%0b model=%0b (held %0d, limit %0d, next_room %0d, start_due %0d)",
               next_admit, admit_model, held, room_limit, next_room, start_due);
      end

      if (admit_model) cover_admit <= cover_admit + 1;
      if (admit_model && !room_rule) cover_admit_only <= cover_admit_only + 1;
      if (next_room != 11'd0 && bound_rule && expected
          && ((8 * room_model >= 3 * due) != (8 * room_model >= 2 * due))) begin
        cover_rate <= cover_rate + 1;
      end
      if (next_room != 11'd0 && bound_rule && expected && (8 * room_model < 3 * due)
          && (8 * (room_model + FRAMER_BUFFER_WORDS) >= 3 * due)) begin
        cover_burst <= cover_burst + 1;
      end
      if (next_room != 11'd0 && !bound_rule && rate_rule) cover_bound <= cover_bound + 1;
      if (free_space <= FRAMER_BUFFER_WORDS) cover_room_zero <= cover_room_zero + 1;

      line_room_model <= flush ? 1'b0 : (room_rule || admit_model);
    end
  end

  final begin
    if (mismatches == 0) begin
      $display("ADMISSION CHECK PASS %m cycles=%0d", cycles);
    end else begin
      $display("ADMISSION CHECK FAIL %m cycles=%0d mismatches=%0d", cycles, mismatches);
    end
    $display("ADMISSION COVER %m next_admit=%0d admit_only=%0d rate=%0d buffer_burst=%0d ring_bound=%0d room_now_zero=%0d",
             cover_admit, cover_admit_only, cover_rate, cover_burst, cover_bound, cover_room_zero);
  end

endmodule
