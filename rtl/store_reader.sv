module store_reader
  import dtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LINES-1:0]       gate_en,
  input  logic [LINES-1:0]       line_active,
  input  logic [LINES-1:0]       line_flush,
  input  logic                   mem_down,

  // replay requests
  input  logic                   req_valid,
  input  logic [1:0]             req_line,
  input  logic [20:0]            req_addr,
  input  logic [7:0]             req_len,
  output logic [LINES-1:0][2:0]  req_free,

  // readback into the line regions
  output logic [LINES-1:0]       rb_valid,
  output logic [63:0]            rb_data,
  output logic                   rb_last,
  input  logic [LINES-1:0][3:0]  rb_free,
  input  logic [LINES-1:0][8:0]  replay_free,

  // read commands to clk_mem
  output logic                   ar_valid,
  input  logic                   ar_ready,
  output logic [31:0]            ar_data,

  // read data from clk_mem
  input  logic                   rdata_valid,
  output logic                   rdata_ready,
  input  logic [66:0]            rdata_data,

  output logic [LINES-1:0]       busy,
  output logic [LINES-1:0]       err_inc
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [28:0] addr;
    logic [2:0]  len1;
  } read_cmd_t;

  typedef struct packed {
    logic [1:0]  line;
    logic        error;
    logic [63:0] data;
  } read_word_t;

  function automatic logic [1:0] round_robin(logic [LINES-1:0] request, logic [1:0] last);
    logic [1:0] result;
    result = last;
    for (int step = LINES; step >= 1; step--) begin
      if (request[2'(last + 2'(step))]) begin
        result = 2'(last + 2'(step));
      end
    end
    return result;
  endfunction

  // request queues
  logic [LINES-1:0][QUEUE_DEPTH-1:0][20:0] queue_addr;
  logic [LINES-1:0][QUEUE_DEPTH-1:0][7:0]  queue_len;
  logic [LINES-1:0][1:0]                   queue_head;
  logic [LINES-1:0][1:0]                   queue_tail;

  // active replay of each line
  logic [LINES-1:0]       act_valid;
  logic [LINES-1:0]       act_started;
  logic [LINES-1:0][20:0] act_addr;
  logic [LINES-1:0][7:0]  act_offset;
  logic [LINES-1:0][8:0]  req_left;
  logic [LINES-1:0][8:0]  deliver_left;
  logic [LINES-1:0][3:0]  inflight;
  logic [LINES-1:0]       zero_fill;
  logic [LINES-1:0]       drop;
  logic [LINES-1:0]       guard;

  // issue
  logic [LINES-1:0][3:0] burst_words;
  logic [LINES-1:0]      can_issue;
  logic [LINES-1:0]      eligible;
  logic [LINES-1:0]      issue_mask;
  logic [1:0]            issue_line;
  logic                  issue;
  logic [1:0]            rr_last;
  read_cmd_t             command;

  // delivery
  logic        hold_valid;
  logic [1:0]  hold_line;
  logic [63:0] hold_data;
  logic        hold_last;
  logic        hold_fire;
  logic        hold_free;

  read_word_t       word;
  logic             word_expected;
  logic             word_take;
  logic             word_load;
  logic [LINES-1:0] fill_want;
  logic [1:0]       fill_line;
  logic             fill_load;
  logic             load;
  logic [1:0]       load_line;

  // burst fit
  // eligibility is registered for timing, so the line issued in this cycle is
  // masked until its in-flight count shows
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      burst_words[line] = (req_left[line] >= 9'(BURST_WORDS)) ? 4'(BURST_WORDS) : req_left[line][3:0];
      can_issue[line] = act_valid[line]
                     && req_left[line] != '0
                     && inflight[line] == '0
                     && !drop[line]
                     && !guard[line]
                     && !(hold_valid && hold_line == 2'(line))
                     && burst_words[line] <= rb_free[line]
                     && 9'(burst_words[line]) <= replay_free[line]
                     && line_active[line]
                     && !line_flush[line];
    end
  end

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      issue_mask[line] = eligible[line] && act_valid[line] && line_active[line] && !line_flush[line];
    end
    if (mem_down || !ar_ready) begin
      issue_mask = '0;
    end
  end

  assign issue = |issue_mask;
  assign issue_line = round_robin(issue_mask, rr_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
      rr_last <= 2'd3;
    end else begin
      eligible <= can_issue;
      if (issue) begin
        eligible[issue_line] <= 1'b0;
        rr_last <= issue_line;
      end
    end
  end

  assign command.addr = {act_addr[issue_line], act_offset[issue_line]};
  assign command.len1 = 3'(burst_words[issue_line] - 4'd1);
  assign ar_valid = issue;
  assign ar_data = command;

  // delivery into the line regions
  assign word = rdata_data;
  assign hold_fire = hold_valid && gate_en[hold_line];
  assign hold_free = !hold_valid || hold_fire;

  assign word_expected = inflight[word.line] != '0 && !zero_fill[word.line] && !drop[word.line];
  assign word_take = rdata_valid && !mem_down && (!word_expected || hold_free);
  assign word_load = word_take && word_expected;
  assign rdata_ready = word_take;

  always_comb begin
    fill_line = '0;
    for (int line = LINES - 1; line >= 0; line--) begin
      fill_want[line] = zero_fill[line] && inflight[line] != '0;
      if (fill_want[line]) begin
        fill_line = 2'(line);
      end
    end
  end

  assign fill_load = hold_free && !word_load && |fill_want;
  assign load = word_load || fill_load;
  assign load_line = word_load ? word.line : fill_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_line <= '0;
      hold_data <= '0;
      hold_last <= 1'b0;
    end else if (load) begin
      hold_valid <= 1'b1;
      hold_line <= load_line;
      hold_data <= word_load ? word.data : '0;
      hold_last <= deliver_left[load_line] == 9'd1;
    end else if (hold_fire || line_flush[hold_line]) begin
      hold_valid <= 1'b0;
    end
  end

  always_comb begin
    rb_valid = '0;
    rb_valid[hold_line] = hold_fire;
  end

  assign rb_data = hold_data;
  assign rb_last = hold_last;

  always_comb begin
    err_inc = '0;
    err_inc[word.line] = word_take && word.error;
  end

  // queues and active replays
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_addr <= '0;
      queue_len <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      req_free <= {LINES{3'(QUEUE_DEPTH)}};
      act_valid <= '0;
      act_started <= '0;
      act_addr <= '0;
      act_offset <= '0;
      req_left <= '0;
      deliver_left <= '0;
      inflight <= '0;
      zero_fill <= '0;
      drop <= '0;
      guard <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        logic pushed;
        logic loaded;
        logic issued;
        logic delivered;
        logic dropped;

        pushed = req_valid && req_line == 2'(line) && req_free[line] != '0;
        loaded = !act_valid[line] && req_free[line] != 3'(QUEUE_DEPTH);
        issued = issue && issue_line == 2'(line);
        delivered = load && load_line == 2'(line);
        dropped = word_take && !word_expected && word.line == 2'(line) && drop[line] && inflight[line] != '0;

        guard[line] <= hold_fire && hold_line == 2'(line);

        if (line_flush[line]) begin
          queue_head[line] <= '0;
          queue_tail[line] <= '0;
          req_free[line] <= 3'(QUEUE_DEPTH);
          act_valid[line] <= 1'b0;
          zero_fill[line] <= 1'b0;
          guard[line] <= 1'b0;
          // words already requested are still returned and must be discarded
          if (zero_fill[line] || mem_down) begin
            inflight[line] <= '0;
            drop[line] <= 1'b0;
          end else if (dropped) begin
            inflight[line] <= inflight[line] - 4'd1;
            drop[line] <= inflight[line] != 4'd1;
          end else begin
            drop[line] <= inflight[line] != '0;
          end
        end else begin
          if (pushed) begin
            queue_addr[line][queue_tail[line]] <= req_addr;
            queue_len[line][queue_tail[line]] <= req_len;
            queue_tail[line] <= queue_tail[line] + 2'd1;
          end
          req_free[line] <= req_free[line] - 3'(pushed) + 3'(loaded);

          if (loaded) begin
            queue_head[line] <= queue_head[line] + 2'd1;
            act_valid[line] <= 1'b1;
            act_started[line] <= 1'b0;
            act_addr[line] <= queue_addr[line][queue_head[line]];
            act_offset[line] <= '0;
            req_left[line] <= 9'(queue_len[line][queue_head[line]]) + 9'd1;
            deliver_left[line] <= 9'(queue_len[line][queue_head[line]]) + 9'd1;
          end else begin
            if (issued) begin
              act_offset[line] <= act_offset[line] + 8'(burst_words[line]);
              req_left[line] <= req_left[line] - 9'(burst_words[line]);
            end
            if (delivered) begin
              act_started[line] <= 1'b1;
              deliver_left[line] <= deliver_left[line] - 9'd1;
              if (deliver_left[line] == 9'd1) begin
                act_valid[line] <= 1'b0;
              end
            end
          end

          // a clk_mem reset loses the burst in flight. a replay that has
          // delivered its header gets zero words in its place, so the replay
          // ring stays aligned. one that has not is read again from its header
          // after the release, since its window entry stays pending and a NACK
          // cannot ask for it again
          if (mem_down && inflight[line] != '0 && !zero_fill[line] && !delivered) begin
            if (drop[line]) begin
              inflight[line] <= '0;
              drop[line] <= 1'b0;
            end else if (!act_started[line]) begin
              inflight[line] <= '0;
              act_offset[line] <= '0;
              req_left[line] <= deliver_left[line];
            end else begin
              zero_fill[line] <= 1'b1;
            end
          end else if (issued) begin
            inflight[line] <= burst_words[line];
          end else if (delivered || dropped) begin
            inflight[line] <= inflight[line] - 4'd1;
            if (inflight[line] == 4'd1) begin
              zero_fill[line] <= 1'b0;
              drop[line] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      // a line that is off waits only for the burst in flight; its queue and
      // the rest of its replay are cleared by the flush or resume on return
      busy[line] = (line_active[line] && (req_free[line] != 3'(QUEUE_DEPTH) || act_valid[line]))
                || (inflight[line] != '0 && !drop[line])
                || (hold_valid && hold_line == 2'(line))
                || guard[line];
    end
  end

endmodule
