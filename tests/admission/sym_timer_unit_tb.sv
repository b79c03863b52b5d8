// Unit bench of sym_timer alone: rx_sym_start pulses in regular periods, a
// changed period, a late pulse, a missing pulse, a pulse right after reset and
// first pulses at several distances from reset. The bound model
// (sym_timer_check) judges start_due in every cycle; this bench only makes the
// pulses and ends with UNIT PASS once all steps were taken.
`timescale 1ns/1ps

module sym_timer_unit_tb;
  import dtu_pkg::*;

  localparam int PERIOD = 2208;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   rx_sym_start = 1'b0;
  logic                   sym_begin;
  logic                   up_start;
  logic [LINES-1:0]       down_now;
  logic [LINES-1:0]       down_next;
  logic [LINES-1:0][10:0] sym_words;
  logic [LINES-1:0][10:0] next_words;
  logic [LINES-1:0][8:0]  dtu_words;
  logic [23:0]            sym_count;
  logic [11:0]            start_due;

  int due_cycles;
  int steps;

  always #5 clk = ~clk;

  sym_timer u_timer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rx_alloc_valid      (1'b0),
    .rx_alloc_line       (2'd0),
    .rx_alloc_data_words (11'd0),
    .rx_alloc_rmc_words  (11'd0),
    .rx_alloc_dtu_words  (9'd64),
    .rx_sym_start        (rx_sym_start),
    .rx_sym_rmc          (1'b0),
    .rx_sym_down         ('1),
    .rx_tdd_up           (1'b0),
    .line_active         ('1),
    .sym_begin, .up_start, .down_now, .down_next, .sym_words, .next_words, .dtu_words, .sym_count,
    .start_due
  );

  always @(posedge clk) begin
    if (rst_n && start_due != '1) due_cycles <= due_cycles + 1;
  end

  // inputs change 1 ns after a rising edge, as a South register would drive them
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic pulse();
    rx_sym_start = 1'b1;
    cycles(1);
    rx_sym_start = 1'b0;
  endtask

  // a pulse now and then one every period, count pulses in all
  task automatic periods(input int count, input int period);
    for (int index = 0; index < count; index++) begin
      pulse();
      cycles(period - 1);
    end
  endtask

  task automatic reset(input int hold);
    rst_n = 1'b0;
    rx_sym_start = 1'b0;
    cycles(hold);
    rst_n = 1'b1;
    steps++;
  endtask

  initial begin
    due_cycles = 0;
    steps = 0;

    // regular periods, then a period of another length and back
    reset(3);
    cycles(100);
    periods(5, PERIOD);
    periods(1, PERIOD - 208);
    periods(4, PERIOD);
    periods(3, 1500);
    periods(3, PERIOD);
    steps++;

    // a late pulse: 300 cycles after the expected start
    periods(1, PERIOD + 300);
    periods(4, PERIOD);
    steps++;

    // a missing pulse: two periods without one, past the 12-bit count
    cycles(PERIOD);
    periods(4, PERIOD);
    // a pulse one cycle early, and an extra pulse in the middle of a period
    periods(1, PERIOD - 1);
    periods(2, PERIOD);
    periods(1, PERIOD / 2);
    periods(4, PERIOD);
    steps++;

    // a pulse right after reset, then regular periods
    reset(2);
    periods(4, PERIOD);
    steps++;

    // first pulses at several distances from reset, each followed by
    // pulses one period apart, so that one of them lies exactly one period
    // after reset
    for (int offset = -3; offset <= 3; offset++) begin
      reset(2);
      cycles(PERIOD - 1 + offset);
      periods(3, PERIOD);
    end
    // the same with short periods
    for (int offset = -3; offset <= 3; offset++) begin
      reset(2);
      cycles(40 + offset);
      periods(4, 41);
    end

    // a reset in the middle of a period
    periods(3, PERIOD);
    cycles(700);
    reset(1);
    periods(4, PERIOD);
    steps++;

    if (due_cycles == 0) begin
      $display("UNIT FAIL start_due never gave an expected start");
      $fatal(1, "no expected start");
    end
    $display("UNIT STEPS %0d, %0d cycles with an expected start", steps, due_cycles);
    $display("UNIT PASS");
    $finish;
  end

endmodule
