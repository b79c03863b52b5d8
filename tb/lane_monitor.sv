`timescale 1ns/1ps

module lane_monitor
  import dtu_ref_pkg::*;
(
  input  logic         clk_sym,
  input  logic         rst_sym_n,
  input  logic         active,
  input  logic [3:0]   sym_valid,
  input  logic [3:0]   sym_start,
  input  logic [3:0]   sym_idle,
  input  logic [255:0] sym_data
);

  // a lane's first word may trail rx_sym_start by this many cycles
  localparam int LATENCY = 24;

  int          cycle;
  bit          symbol_open[LINES];
  int          symbol_period[LINES];
  int          symbol_words[LINES];
  int          symbol_expected[LINES];
  int          started_period[LINES];
  bit          valid_before[LINES];
  bit          symbol_due[LINES];
  bit          in_dtu[LINES];
  int          dtu_length[LINES];
  int          dtu_first_period[LINES];
  realtime     dtu_start_time[LINES];
  bit [63:0]   dtu_words[LINES][$];
  int          words_total[LINES];
  int          idle_total[LINES];
  realtime     dtu_end_time[LINES];
  int          last_replay_cycle;

  task automatic clear_lane(int k);
    symbol_open[k] = 0;
    symbol_period[k] = -1;
    symbol_words[k] = 0;
    symbol_expected[k] = 0;
    started_period[k] = -1;
    valid_before[k] = 0;
    in_dtu[k] = 0;
    dtu_length[k] = 0;
    dtu_words[k].delete();
  endtask

  // a flushed line drops its partial dtu
  function automatic void restart_lane(int k);
    in_dtu[k] = 0;
    dtu_words[k].delete();
  endfunction

  initial begin
    cycle = 0;
    last_replay_cycle = 0;
    for (int k = 0; k < LINES; k++) begin
      clear_lane(k);
      symbol_due[k] = 0;
      words_total[k] = 0;
      idle_total[k] = 0;
      dtu_end_time[k] = 0;
    end
  end

  always @(posedge clk_sym) begin
    int p;
    bit [63:0] word;
    cycle++;
    p = period_index;
    if (!rst_sym_n) begin
      for (int k = 0; k < LINES; k++) begin
        clear_lane(k);
        symbol_due[k] = 0;
      end
      if (active && (sym_valid != 0 || sym_start != 0))
        fail($sformatf("sym_valid %b, sym_start %b while rst_sym_n is asserted", sym_valid, sym_start));
    end else if (active) begin
      for (int k = 0; k < LINES; k++) begin
        word = sym_data[64 * k +: 64];

        // nothing before the line's first symbol after reset
        if (p >= 0 && cycle == period_start_cycle[p] && period_words[p][k] > 0 && !lane_silent(p, k))
          symbol_due[k] = 1;
        if (!symbol_due[k] && (sym_valid[k] || sym_start[k]) && !lane_silent(p, k))
          fail($sformatf("lane %0d: sym_valid %0d, sym_start %0d before the first symbol after reset",
                         k, sym_valid[k], sym_start[k]));

        // nothing after the symbol of the boundary at which the line went off
        if (lane_silent(p, k) && (sym_start[k] || (sym_valid[k] && !symbol_open[k])))
          fail($sformatf("lane %0d: %s in period %0d, line %0d %s since the start of period %0d",
                         k, sym_start[k] ? "symbol starts" : "word", p, k,
                         period_line_state[p][k] == LINE_DISABLED ? "disabled" : "in low power",
                         off_since(p, k)));

        // symbol framing
        if (p >= 0 && cycle == period_start_cycle[p] + LATENCY) begin
          if (symbol_open[k] && symbol_period[k] != p)
            fail($sformatf("lane %0d: symbol of period %0d has %0d of %0d words at the next period",
                           k, symbol_period[k], symbol_words[k], symbol_expected[k]));
          if (period_words[p][k] > 0 && started_period[k] != p && !lane_silent(p, k) && !lane_optional(p, k))
            fail($sformatf("lane %0d: no symbol in period %0d%s", k, p,
                           p > 0 && line_off(p - 1, k) ? ", the first after line enabled again" : ""));
        end
        if (sym_start[k] && !sym_valid[k])
          fail($sformatf("lane %0d: sym_start without sym_valid", k));
        if (sym_valid[k] && valid_before[k])
          fail($sformatf("lane %0d: words in two consecutive cycles", k));
        valid_before[k] = sym_valid[k];
        if (sym_valid[k] && sym_start[k]) begin
          if (symbol_open[k])
            fail($sformatf("lane %0d: symbol starts with %0d of %0d words of the last one sent",
                           k, symbol_words[k], symbol_expected[k]));
          if (lane_silent(p, k)) begin
            // reported above
          end else if (p < 0 || period_words[p][k] == 0)
            fail($sformatf("lane %0d: symbol in period %0d that has none", k, p));
          else if (started_period[k] == p)
            fail($sformatf("lane %0d: second symbol in period %0d", k, p));
          else if (cycle > period_start_cycle[p] + LATENCY)
            fail($sformatf("lane %0d: symbol starts %0d cycles into period %0d",
                           k, cycle - period_start_cycle[p], p));
          if (!lane_silent(p, k)) begin
            symbol_open[k] = 1;
            symbol_period[k] = p;
            symbol_words[k] = 0;
            symbol_expected[k] = p >= 0 ? period_words[p][k] : 0;
            started_period[k] = p;
          end
        end
        if (sym_valid[k]) begin
          if (!symbol_open[k]) begin
            if (!lane_silent(p, k))
              fail($sformatf("lane %0d: word outside a symbol", k));
          end else begin
            symbol_words[k]++;
            if (symbol_words[k] == symbol_expected[k])
              symbol_open[k] = 0;
          end
        end

        // dtu decode
        if (sym_valid[k] && sym_idle[k]) begin
          if (in_dtu[k])
            fail($sformatf("lane %0d: idle word inside a dtu, after %0d of %0d words",
                           k, dtu_words[k].size(), dtu_length[k]));
          if (word != 0)
            fail($sformatf("lane %0d: idle word with data %016x", k, word));
          idle_total[k]++;
          if (symbol_period[k] >= 0)
            period_idle_words[symbol_period[k]][k]++;
        end else if (sym_valid[k]) begin
          words_total[k]++;
          if (symbol_period[k] >= 0)
            period_dtu_words[symbol_period[k]][k]++;
          if (!in_dtu[k]) begin
            in_dtu[k] = 1;
            dtu_length[k] = int'(word[55:48]) + 1;
            dtu_first_period[k] = symbol_period[k];
            dtu_start_time[k] = $realtime;
            dtu_words[k].delete();
          end
          dtu_words[k].push_back(word);
          if (dtu_words[k].size() == dtu_length[k]) begin
            int replays;
            replays = lines[k].replays_seen;
            in_dtu[k] = 0;
            lines[k].dtu_received(dtu_words[k], symcount, dtu_first_period[k], symbol_period[k],
                                  dtu_start_time[k]);
            dtu_end_time[k] = $realtime;
            if (lines[k].replays_seen != replays)
              last_replay_cycle = cycle;
          end
        end
      end
    end
  end

endmodule
