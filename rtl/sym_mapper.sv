module sym_mapper
  import dtu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // symbol plan
  input  logic        sym_begin,
  input  logic [10:0] sym_words,
  input  logic [10:0] next_words,

  // staging reads
  input  logic        rd_slot,
  output logic        rd_req,
  output logic [9:0]  rd_addr,
  input  logic        rd_data_valid,
  input  logic [63:0] rd_data,

  // whole dtus in the rings
  input  logic        new_done,
  input  logic [8:0]  new_done_words,
  input  logic        replay_done,
  input  logic [8:0]  replay_done_words,
  output logic [9:0]  new_rd_ptr,
  output logic [9:0]  replay_rd_ptr,

  // close request
  input  logic        open_dtu,
  output logic        close_req,
  output logic [10:0] close_room,
  output logic        lane_short,
  output logic [10:0] next_room,
  input  logic        replay_wait,

  // dtu start events
  output logic        sent_valid,
  output logic [7:0]  sent_sid,
  output logic        sent_replay,

  // lane
  output logic        sym_valid,
  output logic        sym_start,
  output logic        sym_idle,
  output logic [63:0] sym_data,
  output logic        mapper_busy
);

  // symbol and dtu state
  logic [10:0] words_left;
  logic        first_pending;
  logic        dtu_active;
  logic        dtu_replay;
  logic        length_wait;
  logic [7:0]  dtu_left;
  logic [9:0]  new_avail;
  logic [8:0]  replay_avail;

  // read pipeline: s1 after the read edge, s2 while the data is captured
  logic        s1_valid;
  logic        s1_idle;
  logic        s1_start;
  logic        s1_header;
  logic        s1_replay;
  logic        s2_valid;
  logic        s2_idle;
  logic        s2_start;
  logic        s2_header;
  logic        s2_replay;

  // slot decision
  logic        slot_used;
  logic        start_replay;
  logic        start_new;
  logic        issue;
  logic        issue_replay;
  logic        header_back;
  logic [7:0]  header_left;

  assign slot_used = rd_slot && (words_left != 11'd0);
  assign start_replay = !dtu_active && (replay_avail != 9'd0);
  assign start_new = !dtu_active && (replay_avail == 9'd0) && (new_avail != 10'd0);
  assign issue = slot_used && (dtu_active || start_replay || start_new);
  assign issue_replay = dtu_active ? dtu_replay : start_replay;
  assign header_back = rd_data_valid && s2_header;
  assign header_left = rd_data[55:48];

  assign rd_req = issue;
  assign rd_addr = issue_replay ? (10'(REPLAY_RING_BASE) | replay_rd_ptr) : new_rd_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
      first_pending <= 1'b0;
    end else if (flush) begin
      words_left <= '0;
      first_pending <= 1'b0;
    end else if (sym_begin) begin
      words_left <= sym_words;
      first_pending <= (sym_words != 11'd0);
    end else if (slot_used) begin
      words_left <= words_left - 1'b1;
      first_pending <= 1'b0;
    end
  end

  // dtu in progress
  // the word after a header is read before the header's data is back, so its
  // address never waits on the macro. the header's length arrives in the
  // same cycle as that second read, or later if the symbol ended.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dtu_active <= 1'b0;
      dtu_replay <= 1'b0;
      length_wait <= 1'b0;
      dtu_left <= '0;
    end else if (flush) begin
      dtu_active <= 1'b0;
      dtu_replay <= 1'b0;
      length_wait <= 1'b0;
      dtu_left <= '0;
    end else if (!dtu_active) begin
      if (issue) begin
        dtu_active <= 1'b1;
        dtu_replay <= start_replay;
        length_wait <= 1'b1;
      end
    end else if (length_wait) begin
      if (header_back) begin
        length_wait <= 1'b0;
        // a header shorter than two words can only come from a broken replay
        if (header_left > 8'(issue)) begin
          dtu_left <= header_left - 8'(issue);
        end else begin
          dtu_left <= '0;
          dtu_active <= 1'b0;
        end
      end
    end else if (issue) begin
      dtu_left <= dtu_left - 1'b1;
      if (dtu_left == 8'd1) begin
        dtu_active <= 1'b0;
      end
    end
  end

  // ring pointers and whole dtu words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_rd_ptr <= '0;
      replay_rd_ptr <= '0;
      new_avail <= '0;
      replay_avail <= '0;
    end else if (flush) begin
      new_rd_ptr <= '0;
      replay_rd_ptr <= '0;
      new_avail <= '0;
      replay_avail <= '0;
    end else begin
      if (issue && !issue_replay) begin
        new_rd_ptr <= (new_rd_ptr == 10'(NEW_RING_WORDS - 1)) ? 10'd0 : new_rd_ptr + 1'b1;
      end
      if (issue && issue_replay) begin
        replay_rd_ptr <= {2'b00, replay_rd_ptr[7:0] + 1'b1};
      end
      new_avail <= new_avail + (new_done ? 10'(new_done_words) : 10'd0) - 10'(issue && !issue_replay);
      replay_avail <= replay_avail + (replay_done ? replay_done_words : 9'd0) - 9'(issue && issue_replay);
    end
  end

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_idle <= 1'b0;
      s1_start <= 1'b0;
      s1_header <= 1'b0;
      s1_replay <= 1'b0;
      s2_valid <= 1'b0;
      s2_idle <= 1'b0;
      s2_start <= 1'b0;
      s2_header <= 1'b0;
      s2_replay <= 1'b0;
    end else if (flush) begin
      s1_valid <= 1'b0;
      s1_idle <= 1'b0;
      s1_start <= 1'b0;
      s1_header <= 1'b0;
      s1_replay <= 1'b0;
      s2_valid <= 1'b0;
      s2_idle <= 1'b0;
      s2_start <= 1'b0;
      s2_header <= 1'b0;
      s2_replay <= 1'b0;
    end else begin
      s1_valid <= slot_used;
      s1_idle <= slot_used && !issue;
      s1_start <= slot_used && first_pending;
      s1_header <= issue && !dtu_active;
      s1_replay <= issue_replay;
      s2_valid <= s1_valid;
      s2_idle <= s1_idle;
      s2_start <= s1_start;
      s2_header <= s1_header;
      s2_replay <= s1_replay;
    end
  end

  // lane and start events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_start <= 1'b0;
      sym_idle <= 1'b0;
      sym_data <= '0;
      sent_valid <= 1'b0;
      sent_sid <= '0;
      sent_replay <= 1'b0;
    end else if (flush) begin
      sym_valid <= 1'b0;
      sym_start <= 1'b0;
      sym_idle <= 1'b0;
      sym_data <= '0;
      sent_valid <= 1'b0;
      sent_sid <= '0;
      sent_replay <= 1'b0;
    end else begin
      sym_valid <= s2_valid;
      sym_start <= s2_start;
      sym_idle <= s2_idle;
      sym_data <= rd_data_valid ? rd_data : 64'd0;
      sent_valid <= header_back;
      if (header_back) begin
        sent_sid <= rd_data[63:56];
        sent_replay <= s2_replay;
      end
    end
  end

  // close request
  // close_room is the number of new-ring words that this symbol reads from
  // whole DTUs from its first slot on. The framer may pad that many words
  // even into a full ring, because the ring frees a word for every one it
  // writes. Replay words go first and free none, so they leave it at zero
  // lane_short counts the line's next symbol as well, because a packet that
  // is dropped late in a period can outlast this symbol's reads
  logic [11:0] queued_words;
  logic [10:0] new_read_words;

  assign new_read_words = (replay_avail != 9'd0) ? 11'd0 : ({1'b0, new_avail} < sym_words) ? {1'b0, new_avail} : sym_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_words <= '0;
      close_req <= 1'b0;
      close_room <= '0;
      lane_short <= 1'b0;
    end else if (flush) begin
      queued_words <= '0;
      close_req <= 1'b0;
      close_room <= '0;
      lane_short <= 1'b0;
    end else begin
      queued_words <= 12'(new_avail) + 12'(replay_avail);
      close_req <= sym_begin && (next_words != 11'd0) && open_dtu
                   && (queued_words < 12'(sym_words) + 12'(next_words));
      close_room <= new_read_words;
      lane_short <= !sym_begin && (queued_words < 12'(words_left) + 12'(next_words));
    end
  end

  // new-ring words that the next symbol reads first, between symbols and
  // with no replay under way, since replays go first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_room <= '0;
    end else if (flush || sym_begin || (words_left != 11'd0) || replay_wait || (replay_avail != 9'd0)
                 || (dtu_active && dtu_replay)) begin
      next_room <= '0;
    end else begin
      next_room <= ({1'b0, new_avail} < next_words) ? {1'b0, new_avail} : next_words;
    end
  end

  // keeps the line clock running until the last word has left the lane
  assign mapper_busy = (words_left != 11'd0) || s1_valid || s2_valid;

endmodule
