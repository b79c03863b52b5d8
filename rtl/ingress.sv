module ingress
  import dtu_pkg::*;
(
  input  logic                   clk_pkt,
  input  logic                   pkt_rst_n,
  input  logic                   pkt_valid,
  output logic                   pkt_ready,
  input  logic [63:0]            pkt_data,
  input  logic [7:0]             pkt_keep,
  input  logic                   pkt_last,
  input  logic [1:0]             pkt_line,

  input  logic                   clk_sym,
  input  logic                   sym_rst_n,
  input  logic [LINES-1:0]       line_active,
  input  logic [LINES-1:0]       line_stop,
  input  logic [LINES-1:0]       gate_en,
  input  logic [LINES-1:0][4:0]  line_space,
  input  logic [LINES-1:0]       line_room,
  output logic [LINES-1:0]       ing_busy,
  output logic [LINES-1:0][1:0]  ing_wr,
  output logic [1:0][63:0]       ing_data,
  output logic [1:0][3:0]        ing_bytes,
  output logic [1:0]             ing_last,
  output logic [LINES-1:0]       ing_abort,
  output logic [LINES-1:0]       ing_stop,
  output logic [LINES-1:0]       ing_discard,
  output logic [LINES-1:0][15:0] cnt_admit,
  output logic [LINES-1:0][15:0] cnt_drop
);

  localparam int FIFO_WIDTH = 70;
  localparam int PACKET_WORDS = (MAX_PACKET_BYTES + 7) / 8;
  localparam int QUEUE_WORDS = 4;

  typedef struct packed {
    logic [1:0]  line;
    logic        last;
    logic [3:0]  bytes;
    logic [63:0] data;
  } word_t;

  // clk_pkt side

  logic        sym_alive;
  logic        fifo_wr_flush;
  logic        fifo_wr_valid;
  logic        fifo_wr_ready;
  logic [FIFO_WIDTH-1:0] fifo_wr_data;

  // input registers and skid
  logic        ready_q;
  logic        accept;
  logic        hold_valid;
  logic [63:0] hold_data;
  logic [7:0]  hold_keep;
  logic        hold_last;
  logic [1:0]  hold_line;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic [1:0]  skid_line;
  logic        hold_drop;
  logic        hold_drain;
  logic        hold_load;
  logic        skid_valid_next;
  logic [2:0]  hold_bytes_m1;

  // lines whose packet was cut by a flush of the clk_sym side
  logic [LINES-1:0] pkt_open;
  logic [LINES-1:0] pkt_discard;

  // a clk_sym reset reaches this side as the FIFO's flush, in the same cycle
  // as the FIFO stops taking words
  assign sym_alive = !fifo_wr_flush;
  assign pkt_ready = ready_q && sym_alive;
  assign accept = pkt_valid && pkt_ready;

  assign hold_drop = pkt_discard[hold_line];
  assign fifo_wr_valid = hold_valid && sym_alive && !hold_drop;
  assign hold_drain = hold_valid && sym_alive && (hold_drop || fifo_wr_ready);
  assign hold_load = !hold_valid || hold_drain;

  // skid_valid and accept are never high together, because ready_q follows skid_valid
  always_comb begin
    skid_valid_next = skid_valid;
    if (hold_load) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk_pkt or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
      ready_q <= 1'b0;
      hold_valid <= 1'b0;
      hold_data <= '0;
      hold_keep <= '0;
      hold_last <= 1'b0;
      hold_line <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_keep <= '0;
      skid_last <= 1'b0;
      skid_line <= '0;
    end else begin
      ready_q <= !skid_valid_next && fifo_wr_ready && sym_alive;
      skid_valid <= skid_valid_next;

      // an empty register takes the port word whether or not it is valid, so
      // that pkt_valid, which arrives late, drives only the valid flags
      if (hold_load) begin
        hold_valid <= skid_valid || accept;
        if (skid_valid) begin
          hold_data <= skid_data;
          hold_keep <= skid_keep;
          hold_last <= skid_last;
          hold_line <= skid_line;
        end else begin
          hold_data <= pkt_data;
          hold_keep <= pkt_keep;
          hold_last <= pkt_last;
          hold_line <= pkt_line;
        end
      end else if (!skid_valid) begin
        skid_data <= pkt_data;
        skid_keep <= pkt_keep;
        skid_last <= pkt_last;
        skid_line <= pkt_line;
      end
    end
  end

  // a packet that was open when the clk_sym side reset is discarded through
  // its last word, so the reset side never sees the tail of a packet
  always_ff @(posedge clk_pkt or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
      pkt_open <= '0;
      pkt_discard <= '0;
    end else if (!sym_alive) begin
      pkt_discard <= pkt_discard | pkt_open;
    end else if (hold_drain) begin
      pkt_open[hold_line] <= !hold_last;
      if (hold_last) begin
        pkt_discard[hold_line] <= 1'b0;
      end
    end
  end

  // keep is contiguous from byte 0
  always_comb begin
    hold_bytes_m1 = '0;
    for (int index = 1; index < 8; index++) begin
      if (hold_keep[index]) begin
        hold_bytes_m1 = 3'(index);
      end
    end
  end

  assign fifo_wr_data = {hold_line, hold_last, hold_bytes_m1, hold_data};

  // crossing

  logic                  fifo_rd_valid;
  logic                  fifo_rd_valid2;
  logic [FIFO_WIDTH-1:0] fifo_rd_data;
  logic [FIFO_WIDTH-1:0] fifo_rd_data2;
  logic                  fifo_pop;
  logic                  fifo_pop2;
  logic                  fifo_rd_flush;

  cdc_fifo #(.WIDTH(FIFO_WIDTH), .DEPTH(16)) u_fifo (
    .wr_clk(clk_pkt), .wr_rst_n(pkt_rst_n), .wr_flush(fifo_wr_flush),
    .wr_valid(fifo_wr_valid), .wr_ready(fifo_wr_ready), .wr_data(fifo_wr_data),
    .rd_clk(clk_sym), .rd_rst_n(sym_rst_n), .rd_flush(fifo_rd_flush),
    .rd_valid(fifo_rd_valid), .rd_ready(fifo_pop), .rd_data(fifo_rd_data),
    .rd_valid2(fifo_rd_valid2), .rd_data2(fifo_rd_data2), .rd_ready2(fifo_pop2)
  );

  // clk_sym side

  // a clk_pkt reset reaches this side as the FIFO's flush
  logic pkt_alive;

  assign pkt_alive = !fifo_rd_flush;

  // head queue
  // the FIFO output is registered into a short queue so that the steering
  // decision starts from flops. Pops depend only on the queue fill, not on
  // the decision, which keeps the FIFO pointer update off the long path
  word_t      queue [QUEUE_WORDS];
  word_t      queue_next [QUEUE_WORDS];
  logic [2:0] queue_count;
  word_t      fifo_word;
  word_t      fifo_word2;
  logic [1:0] take;
  logic [1:0] consume;
  logic [2:0] remain;

  assign fifo_word = '{line: fifo_rd_data[69:68], last: fifo_rd_data[67],
                       bytes: {1'b0, fifo_rd_data[66:64]} + 4'd1, data: fifo_rd_data[63:0]};
  assign fifo_word2 = '{line: fifo_rd_data2[69:68], last: fifo_rd_data2[67],
                        bytes: {1'b0, fifo_rd_data2[66:64]} + 4'd1, data: fifo_rd_data2[63:0]};

  assign fifo_pop = pkt_alive && fifo_rd_valid && (queue_count <= 3'd3);
  assign fifo_pop2 = fifo_pop && fifo_rd_valid2 && (queue_count <= 3'd2);
  assign take = {1'b0, fifo_pop} + {1'b0, fifo_pop2};

  // per-line packet state
  logic [LINES-1:0]      open_q;
  logic [LINES-1:0]      pass_q;
  logic [LINES-1:0][7:0] words_q;
  logic [LINES-1:0]      abort_q;
  logic [LINES-1:0]      stop_q;
  logic [LINES-1:0]      open_next;
  logic [LINES-1:0]      pass_next;
  logic [LINES-1:0][7:0] words_next;
  logic [LINES-1:0]      abort_next;
  logic [LINES-1:0]      admit_count;
  logic [LINES-1:0]      drop_count;

  // steering decision
  logic       head_valid;
  logic       pair_valid;
  logic [1:0] line;
  logic       first;
  logic       admit;
  logic       over_long;
  logic       want_deliver;
  logic       deliver0;
  logic       deliver1;
  logic       discard0;
  logic       discard1;
  logic       space1;
  logic       space2;
  logic       second_fits;
  logic       end_word;

  assign head_valid = pkt_alive && (queue_count != 3'd0);
  assign line = queue[0].line;
  assign pair_valid = (queue_count >= 3'd2) && (queue[1].line == line) && !queue[0].last;
  assign first = !open_q[line];
  assign admit = line_active[line] && line_room[line];
  assign over_long = pass_q[line] && (words_q[line] >= 8'(PACKET_WORDS));
  assign want_deliver = (pass_q[line] && !over_long) || (first && admit);
  assign space1 = (line_space[line] != 5'd0);
  assign space2 = (line_space[line] >= 5'd2);
  assign second_fits = first || (words_q[line] < 8'(PACKET_WORDS - 1));

  // a new packet waits behind a held abort of its line, so the framer sees
  // the abort before the new packet's bytes
  assign deliver0 = head_valid && want_deliver && !abort_q[line] && gate_en[line] && space1;
  assign deliver1 = deliver0 && pair_valid && space2 && second_fits;
  assign discard0 = head_valid && ((open_q[line] && !pass_q[line]) || (first && !admit) || over_long);
  assign discard1 = discard0 && pair_valid;

  always_comb begin
    consume = 2'd0;
    if (deliver0 || discard0) begin
      consume = (deliver1 || discard1) ? 2'd2 : 2'd1;
    end
  end

  assign end_word = (deliver1 || discard1) ? queue[1].last : queue[0].last;
  assign remain = queue_count - {1'b0, consume};

  // queue shift and refill
  always_comb begin
    for (int index = 0; index < QUEUE_WORDS; index++) begin
      queue_next[index] = queue[index];
      if (32'(index) < 32'(remain)) begin
        case (consume)
          2'd1: queue_next[index] = queue[(index + 1) % QUEUE_WORDS];
          2'd2: queue_next[index] = queue[(index + 2) % QUEUE_WORDS];
          default: queue_next[index] = queue[index];
        endcase
      end else if (32'(index) == 32'(remain) && fifo_pop) begin
        queue_next[index] = fifo_word;
      end else if (32'(index) == 32'(remain) + 1 && fifo_pop2) begin
        queue_next[index] = fifo_word2;
      end
    end
  end

  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      queue_count <= '0;
      for (int index = 0; index < QUEUE_WORDS; index++) begin
        queue[index] <= '0;
      end
    end else if (!pkt_alive) begin
      queue_count <= '0;
    end else begin
      queue_count <= remain + {1'b0, take};
      for (int index = 0; index < QUEUE_WORDS; index++) begin
        queue[index] <= queue_next[index];
      end
    end
  end

  // outputs to the framers
  always_comb begin
    for (int index = 0; index < LINES; index++) begin
      ing_wr[index] = '0;
      if (line == 2'(index)) begin
        ing_wr[index] = {deliver1, deliver0};
      end
      ing_abort[index] = abort_q[index] && gate_en[index] && (line_space[index] != 5'd0);
      ing_stop[index] = stop_q[index] && !abort_q[index] && gate_en[index];
      ing_discard[index] = open_q[index] && !pass_q[index] && gate_en[index];
      ing_busy[index] = abort_q[index] || stop_q[index] || (head_valid && want_deliver && line == 2'(index));
    end
  end

  assign ing_data[0] = queue[0].data;
  assign ing_data[1] = queue[1].data;
  assign ing_bytes[0] = queue[0].bytes;
  assign ing_bytes[1] = queue[1].bytes;
  assign ing_last[0] = queue[0].last;
  assign ing_last[1] = queue[1].last;

  // packet state per line
  always_comb begin
    for (int index = 0; index < LINES; index++) begin
      open_next[index] = open_q[index];
      pass_next[index] = pass_q[index];
      abort_next[index] = abort_q[index] && !ing_abort[index];
      words_next[index] = words_q[index];
      admit_count[index] = 1'b0;
      drop_count[index] = 1'b0;

      if (line == 2'(index) && (deliver0 || discard0)) begin
        open_next[index] = !end_word;
        if (end_word || !deliver0) begin
          pass_next[index] = 1'b0;
        end else if (first) begin
          pass_next[index] = 1'b1;
        end
        if (deliver0) begin
          words_next[index] = (first ? 8'd0 : words_q[index]) + (deliver1 ? 8'd2 : 8'd1);
        end
        admit_count[index] = first && deliver0;
        drop_count[index] = first && discard0;
        if (over_long) begin
          abort_next[index] = 1'b1;
        end
      end

      // the line left the active state with a packet half delivered
      if (line_stop[index] && pass_next[index]) begin
        pass_next[index] = 1'b0;
        abort_next[index] = 1'b1;
      end

      // after a clk_pkt reset no further word of an open packet will come
      if (!pkt_alive) begin
        if (pass_q[index]) begin
          abort_next[index] = 1'b1;
        end
        open_next[index] = 1'b0;
        pass_next[index] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      open_q <= '0;
      pass_q <= '0;
      words_q <= '0;
      abort_q <= '0;
      stop_q <= '0;
      cnt_admit <= '0;
      cnt_drop <= '0;
    end else begin
      open_q <= open_next;
      pass_q <= pass_next;
      words_q <= words_next;
      abort_q <= abort_next;
      // the stop follows the abort of a cut packet, so the framer closes the
      // DTU after the packet's last bytes
      stop_q <= (stop_q & ~ing_stop) | line_stop;
      for (int index = 0; index < LINES; index++) begin
        if (admit_count[index]) begin
          cnt_admit[index] <= cnt_admit[index] + 16'd1;
        end
        if (drop_count[index]) begin
          cnt_drop[index] <= cnt_drop[index] + 16'd1;
        end
      end
    end
  end

endmodule
