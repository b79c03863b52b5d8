// binds the room_now, next_admit and line_room model into every dtu_framer
bind dtu_framer dtu_framer_check u_admission_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .flush          (flush),
  .dtu_words      (dtu_words),
  .start_due      (start_due),
  .next_room      (next_room),
  .ring_used      (ring_used),
  .emit_seen      (emit_seen),
  .buffer_free    (buffer_free),
  .fetch_valid    (fetch_valid),
  .chunk_valid    (chunk_valid),
  .residue_bytes  (residue_bytes),
  .dtu_open       (dtu_open),
  .dtu_words_left (words_left),
  .padding        (padding),
  .close_pending  (close_pending),
  .stop_pending   (stop_pending),
  .room_now       (room_now),
  .next_admit     (next_admit),
  .line_room      (line_room)
);
