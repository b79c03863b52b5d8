module store_writer
  import dtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [10:0]            cfg_dram_base,
  input  logic [LINES-1:0]       gate_en,
  input  logic [LINES-1:0]       line_flush,
  input  logic                   mem_down,

  // dram queues
  input  logic [LINES-1:0]       dq_valid,
  input  logic [LINES-1:0][127:0] dq_data,
  input  logic [LINES-1:0]       dq_two,
  input  logic [LINES-1:0]       dq_header,
  input  logic [LINES-1:0][4:0]  dq_words,
  input  logic [LINES-1:0]       dq_has_header,
  output logic [LINES-1:0]       dq_pop,

  // burst data and, with each burst's last word, its command to clk_mem
  output logic                   data_valid,
  input  logic                   data_ready,
  output logic [128:0]           data_word,
  output logic                   cmd_valid,
  input  logic                   cmd_ready,
  output logic [32:0]            cmd_data,

  // write responses from clk_mem
  input  logic                   resp_valid,
  output logic                   resp_ready,
  input  logic [11:0]            resp_data,

  output logic [LINES-1:0]       wr_done_valid,
  output logic [7:0]             wr_done_sid,
  output logic [LINES-1:0]       busy,
  output logic [LINES-1:0]       err_inc
);

  typedef struct packed {
    logic [28:0] addr;
    logic [2:0]  len1;
    logic        report;
  } burst_cmd_t;

  typedef struct packed {
    logic [1:0] line;
    logic [7:0] sid;
    logic       report;
    logic       error;
  } resp_t;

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

  // per-line write state
  logic [LINES-1:0][7:0] wr_sid;
  logic [LINES-1:0][7:0] wr_offset;
  logic [LINES-1:0]      damaged;
  logic [LINES-1:0][5:0] hdr_pending;
  logic [LINES-1:0][5:0] hdr_drop;
  logic [LINES-1:0][4:0] bursts_out;
  logic [1:0]            push_line;

  // selection: the line being popped
  logic       sel_valid;
  logic [1:0] sel_line;
  logic [3:0] sel_count;
  logic [1:0] rr_last;

  // one popped entry of one or two words waits until its burst position is
  // known. Bursts start at offset 1 and take whole entries, so eight words
  // are always four entries
  logic         pend_valid;
  logic [1:0]   pend_line;
  logic [127:0] pend_data;
  logic         pend_two;
  logic         pend_header;
  logic         pend_full;
  logic         pend_close;
  logic         cut;
  logic [2:0]   push_count;
  logic [3:0]   pop_count;

  // wr_done held for the line's gate
  logic       done_valid;
  logic [1:0] done_line;
  logic [7:0] done_sid;

  logic [LINES-1:0] has_burst;
  logic [LINES-1:0] candidates;
  logic [1:0]       pick;
  logic             reselect;
  logic             pend_flushed;
  logic             pend_known;
  logic             pend_last;
  logic             push;
  logic             consume;
  logic             fifo_ready;
  logic             pend_free;
  logic             pop;
  logic             pop_header;
  logic             sel_done;
  burst_cmd_t       command;

  resp_t      resp;
  logic       done_fire;
  logic       resp_expected;
  logic       resp_deliver;
  logic       resp_take;
  logic       push_report;

  // burst selection
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      has_burst[line] = (dq_words[line] >= 5'(BURST_WORDS)) || dq_has_header[line];
    end
  end

  // a line whose selection ends now is left out of the next pick, because its
  // queue outputs do not yet show the word popped at this edge
  always_comb begin
    candidates = has_burst & ~line_flush;
    if (sel_valid) begin
      candidates[sel_line] = 1'b0;
    end
  end

  assign pick = round_robin(candidates, rr_last);

  // pending word and burst end
  // a flush of the pending word's line ends the burst at that word, so that
  // every burst already started in the FIFO is closed by a command
  assign pend_flushed = line_flush[pend_line] || pend_close;
  assign pend_known = pend_header || pend_full || pend_flushed || dq_valid[pend_line];
  assign pend_last = pend_header || pend_full || pend_flushed || (dq_valid[pend_line] && dq_header[pend_line]);
  assign fifo_ready = data_ready && (cmd_ready || !pend_last);
  assign consume = pend_valid && pend_known && (cut || (fifo_ready && !mem_down));
  assign push = consume && !cut;
  assign pend_free = !pend_valid || consume;

  assign pop = sel_valid && gate_en[sel_line] && dq_valid[sel_line] && !line_flush[sel_line] && pend_free;
  assign pop_header = dq_header[sel_line];
  assign pop_count = sel_count + (dq_two[sel_line] ? 4'd2 : 4'd1);
  assign sel_done = pop && (pop_header || pop_count >= 4'(BURST_WORDS));
  assign reselect = !sel_valid || sel_done || line_flush[sel_line];

  always_comb begin
    dq_pop = '0;
    dq_pop[sel_line] = pop;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      sel_line <= '0;
      sel_count <= '0;
      rr_last <= 2'd3;
    end else if (reselect) begin
      sel_valid <= |candidates;
      sel_line <= pick;
      sel_count <= '0;
      if (|candidates) begin
        rr_last <= pick;
      end
    end else if (pop) begin
      sel_count <= pop_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_line <= '0;
      pend_data <= '0;
      pend_two <= 1'b0;
      pend_header <= 1'b0;
      pend_full <= 1'b0;
      pend_close <= 1'b0;
    end else if (pop) begin
      pend_valid <= 1'b1;
      pend_line <= sel_line;
      pend_data <= dq_data[sel_line];
      pend_two <= dq_two[sel_line];
      pend_header <= pop_header;
      pend_full <= !pop_header && pop_count >= 4'(BURST_WORDS);
      pend_close <= 1'b0;
    end else if (consume) begin
      pend_valid <= 1'b0;
      pend_close <= 1'b0;
    end else if (pend_valid && line_flush[pend_line]) begin
      pend_close <= 1'b1;
    end
  end

  // burst data and command toward clk_mem
  // a header pushed while or after its line is flushed is not reported,
  // because its SID belongs to the line's state before the flush
  assign push_report = pend_header && !damaged[pend_line] && !pend_flushed;

  assign command.addr = {cfg_dram_base, pend_line, wr_sid[pend_line], pend_header ? 8'd0 : wr_offset[pend_line] - 8'(push_count)};
  assign command.len1 = push_count + {2'd0, pend_two};
  assign command.report = push_report;

  assign data_valid = push;
  assign data_word = {pend_two, pend_data};
  assign cmd_valid = push && pend_last;
  assign cmd_data = command;

  // a clk_mem reset flushes both FIFOs, so the rest of a burst that had words
  // in them is popped from the queue and dropped, and no command is sent for it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_count <= '0;
      push_line <= '0;
      cut <= 1'b0;
    end else begin
      if (consume) begin
        push_count <= pend_last ? 3'd0 : push_count + {1'b0, pend_two, !pend_two};
        push_line <= pend_line;
      end
      if (consume && pend_last) begin
        cut <= 1'b0;
      end else if (mem_down && push_count != '0) begin
        cut <= 1'b1;
      end
    end
  end

  // write responses
  assign resp = resp_data;
  assign done_fire = done_valid && gate_en[done_line];
  assign resp_expected = resp.report && hdr_pending[resp.line] != '0;
  assign resp_deliver = resp_expected && hdr_drop[resp.line] == '0;
  assign resp_take = resp_valid && !mem_down && (!resp_deliver || !done_valid || done_fire);
  assign resp_ready = resp_take;

  always_comb begin
    err_inc = '0;
    err_inc[resp.line] = resp_take && resp.error;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_line <= '0;
      done_sid <= '0;
    end else if (resp_take && resp_deliver && !line_flush[resp.line]) begin
      done_valid <= 1'b1;
      done_line <= resp.line;
      done_sid <= resp.sid;
    end else if (done_fire || line_flush[done_line]) begin
      done_valid <= 1'b0;
    end
  end

  always_comb begin
    wr_done_valid = '0;
    wr_done_valid[done_line] = done_fire;
  end

  assign wr_done_sid = done_sid;

  // per-line sid, offset and header accounting
  // bursts_out counts the line's bursts sent toward clk_mem whose B is not
  // back. A DTU in progress is damaged by a clk_mem reset only if one of them
  // or a burst cut in the FIFO holds its words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_sid <= '0;
      wr_offset <= {LINES{8'd1}};
      damaged <= '0;
      hdr_pending <= '0;
      hdr_drop <= '0;
      bursts_out <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        logic       pushed;
        logic       taken;
        logic       lost;
        logic [5:0] pending_next;
        logic [5:0] drop_next;

        pushed = consume && pend_line == 2'(line);
        taken = resp_take && resp_expected && resp.line == 2'(line);
        lost = bursts_out[line] != '0 || (push_count != '0 && push_line == 2'(line));

        if (mem_down) begin
          bursts_out[line] <= '0;
        end else begin
          bursts_out[line] <= bursts_out[line] + 5'(cmd_valid && cmd_ready && pend_line == 2'(line))
                            - 5'(resp_take && resp.line == 2'(line));
        end

        pending_next = hdr_pending[line];
        drop_next = hdr_drop[line];
        if (taken) begin
          pending_next = pending_next - 6'd1;
          if (drop_next != '0) begin
            drop_next = drop_next - 6'd1;
          end
        end
        if (pushed && push_report && !cut) begin
          pending_next = pending_next + 6'd1;
        end

        if (line_flush[line]) begin
          wr_sid[line] <= '0;
          wr_offset[line] <= 8'd1;
          damaged[line] <= 1'b0;
          hdr_pending[line] <= pending_next;
          hdr_drop[line] <= pending_next;
        end else begin
          if (pushed && pend_header) begin
            wr_sid[line] <= wr_sid[line] + 8'd1;
            wr_offset[line] <= 8'd1;
          end else if (pushed) begin
            wr_offset[line] <= wr_offset[line] + {6'd0, pend_two, !pend_two};
          end

          // words pushed before a clk_mem reset may be lost, so the DTU in
          // progress is written without reporting its header
          if (mem_down) begin
            damaged[line] <= damaged[line] || (wr_offset[line] != 8'd1 && lost);
            hdr_pending[line] <= '0;
            hdr_drop[line] <= '0;
          end else begin
            if (pushed && pend_header) begin
              damaged[line] <= 1'b0;
            end
            hdr_pending[line] <= pending_next;
            hdr_drop[line] <= drop_next;
          end
        end
      end
    end
  end

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      busy[line] = has_burst[line]
                || (sel_valid && sel_line == 2'(line))
                || (pend_valid && pend_line == 2'(line))
                || (done_valid && done_line == 2'(line));
    end
  end

endmodule
