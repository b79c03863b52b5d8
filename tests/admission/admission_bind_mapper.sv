// binds the next_room model into every sym_mapper
bind sym_mapper sym_mapper_check u_admission_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .flush             (flush),
  .sym_begin         (sym_begin),
  .sym_words         (sym_words),
  .next_words        (next_words),
  .rd_slot           (rd_slot),
  .rd_req            (rd_req),
  .rd_addr           (rd_addr),
  .new_done          (new_done),
  .new_done_words    (new_done_words),
  .replay_done       (replay_done),
  .replay_done_words (replay_done_words),
  .replay_wait       (replay_wait),
  .dtu_active        (dtu_active),
  .dtu_replay        (dtu_replay),
  .next_room         (next_room),
  .rtl_words_left    (words_left),
  .rtl_new_avail     (new_avail),
  .rtl_replay_avail  (replay_avail)
);
