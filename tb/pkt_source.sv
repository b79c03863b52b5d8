`timescale 1ns/1ps

module pkt_source
  import dtu_ref_pkg::*;
(
  input  logic        clk_pkt,
  input  logic        rst_pkt_n,
  input  logic        rst_sym_n,
  input  logic        active,
  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [63:0] pkt_data,
  output logic [7:0]  pkt_keep,
  output logic        pkt_last,
  output logic [1:0]  pkt_line
);

  // knobs, set by the test
  bit          enable;
  real         rate[LINES];
  real         cycle_ratio;
  int          fixed_bytes[LINES];
  int          packets_left[LINES];
  int          gap_permille;
  bit          paused;
  real         credit_cap;

  // packets of shortest to 1522 bytes instead of the mix, when above 0
  int          shortest;

  // each packet goes out whole before the next one starts, of any line
  bit          whole_packets;

  // one long packet of split_line stops after split_words words until released
  int          split_line;
  int          split_words;
  bit          split_hold;
  int          split_seq;

  // packet in progress on each line
  bit          busy[LINES];
  int          seq[LINES];
  int          length[LINES];
  int          position[LINES];
  real         credit[LINES];

  int          current;
  int          run;
  int          run_limit;
  bit          holding;
  bit          in_reset;
  int          sym_reset_edges;
  int          words_accepted;
  int          stall_cycles;
  realtime     last_accept_time[LINES];
  int          line_accepted[LINES];
  int          open_line;
  int          interleaved_words;

  initial begin
    enable = 0;
    cycle_ratio = 8.0 / 9.435;
    gap_permille = 0;
    paused = 0;
    credit_cap = 16.0;
    shortest = 0;
    sym_reset_edges = 0;
    whole_packets = 0;
    open_line = -1;
    interleaved_words = 0;
    split_line = -1;
    split_words = 0;
    split_hold = 0;
    split_seq = -1;
    current = 0;
    run = 0;
    run_limit = 1;
    holding = 0;
    in_reset = 1;
    words_accepted = 0;
    stall_cycles = 0;
    for (int k = 0; k < LINES; k++) begin
      rate[k] = 0.25;
      fixed_bytes[k] = 0;
      packets_left[k] = -1;
      busy[k] = 0;
      seq[k] = 0;
      length[k] = 0;
      position[k] = 0;
      credit[k] = 0.0;
      last_accept_time[k] = 0;
      line_accepted[k] = 0;
    end
    pkt_valid = 0;
    pkt_data = 0;
    pkt_keep = 0;
    pkt_last = 0;
    pkt_line = 0;
  end

  function automatic int mixed_length();
    int choice;
    choice = $urandom_range(99);
    if (choice < 35)
      return $urandom_range(127, 64);
    if (choice < 60)
      return $urandom_range(511, 128);
    if (choice < 75)
      return $urandom_range(1023, 512);
    return $urandom_range(1522, 1024);
  endfunction

  function automatic bit split_stopped(int k);
    return k == split_line && split_hold && busy[k] && seq[k] == split_seq
           && position[k] >= 8 * split_words;
  endfunction

  function automatic bit can_send(int k);
    if (credit[k] < 1.0 || paused || split_stopped(k))
      return 0;
    if (busy[k])
      return 1;
    return enable && packets_left[k] != 0 && rate[k] > 0.0;
  endfunction

  function automatic void open_packet(int k);
    if (fixed_bytes[k] > 0)
      length[k] = fixed_bytes[k];
    else if (shortest > 0)
      length[k] = $urandom_range(1522, shortest);
    else
      length[k] = mixed_length();
    if (k == split_line && split_seq < 0)
      length[k] = 1522;
    seq[k] = lines[k].add_packet(length[k]);
    if (k == split_line && split_seq < 0)
      split_seq = seq[k];
    position[k] = 0;
    busy[k] = 1;
    if (packets_left[k] > 0)
      packets_left[k]--;
  endfunction

  function automatic void drive_word(int k);
    logic [63:0] data;
    int bytes;
    bytes = length[k] - position[k];
    if (bytes > 8)
      bytes = 8;
    data = {$urandom, $urandom};
    for (int b = 0; b < bytes; b++)
      data[8 * b +: 8] = packet_byte(k, seq[k], position[k] + b);
    pkt_valid <= 1;
    pkt_data <= data;
    pkt_keep <= 8'((1 << bytes) - 1);
    pkt_last <= position[k] + bytes == length[k];
    pkt_line <= 2'(k);
  endfunction

  // the split packet has words in the block and waits for the rest
  function automatic bit split_waiting();
    return split_line >= 0 && split_stopped(split_line)
           && !(holding && int'(pkt_line) == split_line);
  endfunction

  function automatic bit idle();
    for (int k = 0; k < LINES; k++)
      if (busy[k])
        return 0;
    return !holding;
  endfunction

  always @(posedge clk_pkt) begin
    int pick;
    bit found;

    for (int k = 0; k < LINES; k++) begin
      credit[k] += rate[k] * cycle_ratio;
      if (credit[k] > credit_cap)
        credit[k] = credit_cap;
    end

    // ready must stay low through a clk_pkt reset, from the fourth clk_pkt
    // edge of a clk_sym reset, which reaches this side through synchronizers,
    // and in the first cycle after either
    sym_reset_edges = rst_sym_n ? 0 : sym_reset_edges + 1;
    if (!rst_pkt_n || !rst_sym_n) begin
      if (active && pkt_ready && (!rst_pkt_n || sym_reset_edges >= 4))
        fail("pkt_ready high while a reset behind the West port is asserted");
      in_reset = 1;
    end else begin
      if (in_reset && active && pkt_ready)
        fail("pkt_ready high in the first clk_pkt cycle after a reset");
      in_reset = 0;
    end

    if (pkt_valid && !pkt_ready)
      stall_cycles++;

    // accepted word
    if (pkt_valid && pkt_ready) begin
      int k;
      k = int'(pkt_line);
      if (position[k] == 0)
        lines[k].packet_accepted(seq[k], symcount);
      if (open_line >= 0 && open_line != k)
        interleaved_words++;
      position[k] += 8;
      words_accepted++;
      line_accepted[k]++;
      last_accept_time[k] = $realtime;
      if (position[k] >= length[k])
        busy[k] = 0;
      open_line = busy[k] ? k : -1;
      holding = 0;
    end

    // a reset abandons every packet that has words in the block
    if (!rst_pkt_n || !rst_sym_n)
      for (int k = 0; k < LINES; k++)
        if (busy[k] && position[k] > 0) begin
          busy[k] = 0;
          if (holding && int'(pkt_line) == k)
            holding = 0;
        end
    if (!rst_pkt_n || !rst_sym_n)
      open_line = -1;

    if (pkt_valid && !pkt_ready && holding) begin
      // hold the offered word
    end else begin
      pkt_valid <= 0;
      holding = 0;
      found = 0;
      if ($urandom_range(999) >= gap_permille) begin
        // a packet in progress goes on at the port's rate, however far its
        // line's credit falls, and only then does the next line get a turn
        if (whole_packets) begin
          if (busy[current]) begin
            if (!paused && !split_stopped(current)) begin
              pick = current;
              found = 1;
            end
          end else begin
            for (int step = 1; step <= LINES && !found; step++) begin
              pick = (current + step) % LINES;
              if (can_send(pick))
                found = 1;
            end
          end
        end else if (run < run_limit && can_send(current)) begin
          pick = current;
          found = 1;
        end else begin
          for (int step = 1; step <= LINES && !found; step++) begin
            pick = (current + step) % LINES;
            if (can_send(pick))
              found = 1;
          end
          if (!found && can_send(current)) begin
            pick = current;
            found = 1;
          end
          if (found && pick != current) begin
            run = 0;
            run_limit = $urandom_range(8, 1);
          end
        end
      end
      if (found) begin
        if (!busy[pick])
          open_packet(pick);
        credit[pick] -= 1.0;
        current = pick;
        run++;
        drive_word(pick);
        holding = 1;
      end
    end
  end

endmodule
