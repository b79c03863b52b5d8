module sym_timer
  import dtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   rx_alloc_valid,
  input  logic [1:0]             rx_alloc_line,
  input  logic [10:0]            rx_alloc_data_words,
  input  logic [10:0]            rx_alloc_rmc_words,
  input  logic [8:0]             rx_alloc_dtu_words,
  input  logic                   rx_sym_start,
  input  logic                   rx_sym_rmc,
  input  logic [LINES-1:0]       rx_sym_down,
  input  logic                   rx_tdd_up,
  input  logic [LINES-1:0]       line_active,

  output logic                   sym_begin,
  output logic                   up_start,
  output logic [LINES-1:0]       down_now,
  output logic [LINES-1:0]       down_next,
  output logic [LINES-1:0][10:0] sym_words,
  output logic [LINES-1:0][10:0] next_words,
  output logic [LINES-1:0][8:0]  dtu_words,
  output logic [23:0]            sym_count,
  output logic [11:0]            start_due
);

  localparam logic [10:0] WORDS_CAP = 11'(SYMBOL_WORDS_MAX);

  // south input registers
  logic                 start_q;
  logic                 rmc_q;
  logic [LINES-1:0]     down_q;
  logic                 tdd_q;
  logic                 tdd_prev;
  logic                 alloc_q;
  logic [1:0]           alloc_line_q;
  logic [10:0]          alloc_data_q;
  logic [10:0]          alloc_rmc_q;
  logic [8:0]           alloc_dtu_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q      <= 1'b0;
      rmc_q        <= 1'b0;
      down_q       <= '0;
      tdd_q        <= 1'b0;
      tdd_prev     <= 1'b0;
      alloc_q      <= 1'b0;
      alloc_line_q <= '0;
      alloc_data_q <= '0;
      alloc_rmc_q  <= '0;
      alloc_dtu_q  <= '0;
    end else begin
      start_q      <= rx_sym_start;
      rmc_q        <= rx_sym_rmc;
      down_q       <= rx_sym_down;
      tdd_q        <= rx_tdd_up;
      tdd_prev     <= tdd_q;
      alloc_q      <= rx_alloc_valid;
      alloc_line_q <= rx_alloc_line;
      alloc_data_q <= rx_alloc_data_words;
      alloc_rmc_q  <= rx_alloc_rmc_words;
      alloc_dtu_q  <= rx_alloc_dtu_words;
    end
  end

  // allocation table
  logic [LINES-1:0][10:0] data_words;
  logic [LINES-1:0][10:0] rmc_words;
  logic [LINES-1:0][10:0] data_words_next;
  logic [LINES-1:0][10:0] rmc_words_next;
  logic [LINES-1:0][8:0]  dtu_words_next;
  logic [8:0]             dtu_clamped;

  always_comb begin
    if (alloc_dtu_q < 9'd16) begin
      dtu_clamped = 9'd16;
    end else if (alloc_dtu_q > 9'd256) begin
      dtu_clamped = 9'd256;
    end else begin
      dtu_clamped = alloc_dtu_q;
    end
  end

  // a new allocation word is seen by a symbol that starts in the same edge
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      data_words_next[line] = data_words[line];
      rmc_words_next[line]  = rmc_words[line];
      dtu_words_next[line]  = dtu_words[line];
      if (alloc_q && alloc_line_q == 2'(line)) begin
        data_words_next[line] = (alloc_data_q > WORDS_CAP) ? WORDS_CAP : alloc_data_q;
        rmc_words_next[line]  = (alloc_rmc_q > WORDS_CAP) ? WORDS_CAP : alloc_rmc_q;
        dtu_words_next[line]  = dtu_clamped;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_words <= '0;
      rmc_words  <= '0;
      dtu_words  <= {LINES{9'd64}};
    end else begin
      data_words <= data_words_next;
      rmc_words  <= rmc_words_next;
      dtu_words  <= dtu_words_next;
    end
  end

  // symbol schedule
  logic rmc_next;
  logic rmc_next_new;
  logic [LINES-1:0] down_next_new;

  assign rmc_next_new  = start_q ? rmc_q : rmc_next;
  assign down_next_new = start_q ? down_q : down_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_begin <= 1'b0;
      down_now  <= '0;
      down_next <= '0;
      rmc_next  <= 1'b0;
      sym_count <= '0;
    end else begin
      sym_begin <= start_q;
      down_next <= down_next_new;
      rmc_next  <= rmc_next_new;
      if (start_q) begin
        down_now  <= down_next;
        sym_count <= sym_count + 24'd1;
      end
    end
  end

  // words per symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_words  <= '0;
      next_words <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (!down_next_new[line]) begin
          next_words[line] <= '0;
        end else if (rmc_next_new) begin
          next_words[line] <= rmc_words_next[line];
        end else begin
          next_words[line] <= data_words_next[line];
        end
        // line_active still holds the state before this boundary, so a line
        // that is off sends nothing even when its gate happens to be open
        if (start_q) begin
          if (!down_next[line] || !line_active[line]) begin
            sym_words[line] <= '0;
          end else if (rmc_next) begin
            sym_words[line] <= rmc_words_next[line];
          end else begin
            sym_words[line] <= data_words_next[line];
          end
        end
      end
    end
  end

  // expected cycles to the next rx_sym_start, once the last two periods were
  // of one length; all ones otherwise, and once the start is overdue
  logic [11:0] phase;
  logic [11:0] period;
  logic [11:0] period_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '1;
      period <= '0;
      period_before <= '0;
      start_due <= '1;
    end else begin
      if (start_q) begin
        phase <= 12'd1;
        period <= (phase == '1) ? 12'd0 : phase;
        period_before <= period;
      end else if (phase != '1) begin
        phase <= phase + 12'd1;
      end
      start_due <= (period == 12'd0 || period != period_before || start_q || phase >= period) ? '1 : period - phase;
    end
  end

  // upstream interval start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_start <= 1'b0;
    end else begin
      up_start <= tdd_q & ~tdd_prev;
    end
  end

endmodule
