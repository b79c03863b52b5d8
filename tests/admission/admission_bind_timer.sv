// binds the start_due model into every sym_timer
bind sym_timer sym_timer_check u_admission_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .rx_sym_start (rx_sym_start),
  .start_due    (start_due)
);
