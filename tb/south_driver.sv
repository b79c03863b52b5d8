`timescale 1ns/1ps

module south_driver
  import dtu_ref_pkg::*;
(
  input  logic        clk_sym,
  input  logic        rst_sym_n,
  output logic        rx_ack_valid,
  output logic [1:0]  rx_ack_line,
  output logic [7:0]  rx_ack_sid,
  output logic [5:0]  rx_ack_count,
  output logic [31:0] rx_ack_bitmap,
  output logic        rx_alloc_valid,
  output logic [1:0]  rx_alloc_line,
  output logic [10:0] rx_alloc_data_words,
  output logic [10:0] rx_alloc_rmc_words,
  output logic [8:0]  rx_alloc_dtu_words,
  output logic        rx_sym_start,
  output logic        rx_sym_rmc,
  output logic [3:0]  rx_sym_down,
  output logic        rx_tdd_up
);

  // frame plan
  bit          running;
  int          period_cycles;
  int          down_periods;
  int          up_periods;
  bit [3:0]    line_on;
  int          line_every[LINES];
  int          data_words[LINES];
  int          rmc_words[LINES];

  // state
  bit [3:0]    down_now;
  bit          rmc_now;
  bit          up_now;
  int          frame_position;
  int          frame_periods;
  int          position;
  int          cycle;
  int          phase;
  int          period;
  int          downstream_count;
  bit [3:0]    next_down;
  bit          next_rmc;
  bit          next_up;
  event        period_started;
  event        upstream_started;

  // ack words
  ack_word_t   ack_queue[$];
  int          ack_gap;
  realtime     ack_sample_time;
  bit          ack_pending;
  int          acks_sent;
  bit          ack_back_to_back;

  // ack words sampled together with rx_sym_start, one at each start
  ack_word_t   start_acks[$];
  bit          start_ack_due;
  int          start_ack_period;

  // the word on the port this cycle
  ack_word_t   ack_word;
  bit          ack_send;

  initial begin
    running = 0;
    period_cycles = SYMBOL_CYCLES;
    down_periods = 4;
    up_periods = 1;
    line_on = 4'b1111;
    for (int k = 0; k < LINES; k++) begin
      line_every[k] = 1;
      data_words[k] = 552;
      rmc_words[k] = 552;
    end
    cycle = 0;
    phase = 0;
    frame_position = 0;
    period = -1;
    downstream_count = 0;
    next_down = 0;
    next_rmc = 0;
    next_up = 0;
    ack_gap = 0;
    ack_pending = 0;
    acks_sent = 0;
    ack_back_to_back = 0;
    start_ack_due = 0;
    start_ack_period = -1;
    rx_ack_valid = 0;
    rx_ack_line = 0;
    rx_ack_sid = 0;
    rx_ack_count = 0;
    rx_ack_bitmap = 0;
    rx_alloc_valid = 0;
    rx_alloc_line = 0;
    rx_alloc_data_words = 0;
    rx_alloc_rmc_words = 0;
    rx_alloc_dtu_words = 0;
    rx_sym_start = 0;
    rx_sym_rmc = 0;
    rx_sym_down = 0;
    rx_tdd_up = 0;
  end

  function automatic int capped(int words);
    return words > 1104 ? 1104 : words;
  endfunction

  // symbol timing
  // The start of every period is entered in the model one edge before the
  // block samples rx_sym_start, so the monitor knows the period first.

  always @(posedge clk_sym) begin
    cycle++;
    rx_sym_start <= 0;
    rx_sym_down <= 0;
    rx_sym_rmc <= 0;
    if (!rst_sym_n) begin
      running = 0;
      next_down = 0;
      symcount = 0;
      rx_tdd_up <= 0;
    end else if (running) begin
      if (phase == 0) begin
        frame_periods = down_periods + up_periods;
        period++;
        frame_position = (frame_position + 1) % frame_periods;
        up_now = frame_position >= down_periods;
        down_now = next_down;
        rmc_now = next_rmc;
        if (!up_now)
          downstream_count++;

        position = (frame_position + 1) % frame_periods;
        next_up = position >= down_periods;
        next_rmc = position == 0;
        next_down = 0;
        if (!next_up)
          for (int k = 0; k < LINES; k++)
            if (line_on[k] && downstream_count % line_every[k] == 0)
              next_down[k] = 1;

        if (period < PERIODS) begin
          period_start_cycle[period] = cycle + 1;
          period_downstream[period] = !up_now;
          for (int k = 0; k < LINES; k++)
            period_words[period][k] = down_now[k] ? capped(rmc_now ? rmc_words[k] : data_words[k]) : 0;
          period_index = period;
        end
        symcount++;
        start_ack_due = start_acks.size() > 0 && next_down != 0;
        rx_sym_start <= 1;
        rx_sym_down <= next_down;
        rx_sym_rmc <= next_rmc;
        rx_tdd_up <= up_now;
        -> period_started;
        if (up_now && frame_position == down_periods)
          -> upstream_started;
      end
      phase = (phase + 1) % period_cycles;
    end

    // ack words, one cycle each
    rx_ack_valid <= 0;
    if (ack_pending) begin
      ack_sample_time = $realtime;
      ack_pending = 0;
    end
    ack_send = 0;
    if (start_ack_due) begin
      ack_word = start_acks.pop_front();
      ack_send = 1;
      start_ack_due = 0;
      start_ack_period = period;
    end else if (ack_gap > 0) begin
      ack_gap--;
    end else if (ack_queue.size() > 0 && rst_sym_n) begin
      ack_word = ack_queue.pop_front();
      ack_send = 1;
      ack_gap = ack_back_to_back ? 0 : $urandom_range(2);
    end
    if (ack_send) begin
      rx_ack_valid <= 1;
      rx_ack_line <= 2'(ack_word.line);
      rx_ack_sid <= 8'(ack_word.sid);
      rx_ack_count <= 6'(ack_word.count);
      rx_ack_bitmap <= ack_word.bitmap;
      ack_pending = 1;
      acks_sent++;
    end
  end

  // start the frame plan with the period before the first downstream one
  // the first period carries no symbol, because none was announced for it
  task automatic start();
    @(posedge clk_sym);
    frame_position = down_periods + up_periods - 2;
    if (frame_position < 0)
      frame_position = 0;
    next_down = 0;
    next_rmc = 0;
    downstream_count = 0;
    phase = 0;
    running = 1;
  endtask

  task automatic stop();
    @(posedge clk_sym);
    running = 0;
  endtask

  // inputs driven from a task change a skew after the edge, never at it
  localparam realtime SKEW = 1.0;

  // allocation words from concurrent tasks take turns at the port
  semaphore alloc_port = new(1);
  bit       alloc_with_start;

  task automatic send_alloc(int line, int data, int rmc, int length);
    alloc_port.get(1);
    @(posedge clk_sym);
    #(SKEW);
    rx_alloc_valid = 1;
    rx_alloc_line = 2'(line);
    rx_alloc_data_words = 11'(data);
    rx_alloc_rmc_words = 11'(rmc);
    rx_alloc_dtu_words = 9'(length);
    data_words[line] = data;
    rmc_words[line] = rmc;
    lines[line].set_length(length);

    // a word sampled together with rx_sym_start sets the words of the symbol
    // that this start begins, whose plan was entered one edge before
    alloc_with_start = rx_sym_start;
    if (rx_sym_start && period_index >= 0 && period_index < PERIODS && down_now[line])
      period_words[period_index][line] = capped(rmc_now ? rmc : data);
    @(posedge clk_sym);
    #(SKEW);
    rx_alloc_valid = 0;
    alloc_port.put(1);
  endtask

  // words presented for the first edge after rst_sym_n is released
  task automatic first_cycle_access();
    rx_alloc_valid = 1;
    rx_alloc_line = 0;
    rx_alloc_data_words = 11'(data_words[0]);
    rx_alloc_rmc_words = 11'(rmc_words[0]);
    rx_alloc_dtu_words = 9'(lines[0].length_now);
    rx_ack_valid = 1;
    rx_ack_line = 0;
    rx_ack_sid = 0;
    rx_ack_count = 1;
    rx_ack_bitmap = 0;
    @(posedge clk_sym);
    #(SKEW);
    rx_alloc_valid = 0;
  endtask

  task automatic send_ack(ack_word_t word);
    ack_queue.push_back(word);
  endtask

  task automatic send_ack_at_start(ack_word_t word);
    start_acks.push_back(word);
  endtask

  task automatic wait_acks_sent();
    while (ack_queue.size() > 0 || start_acks.size() > 0 || ack_pending)
      @(posedge clk_sym);
  endtask

endmodule
