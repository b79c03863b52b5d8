module rtx_sched
  import dtu_pkg::*;
#(
  parameter int ACK_WINDOW = 64,
  localparam int GROUPS = ACK_WINDOW / 16,
  localparam int SLOT_BITS = $clog2(ACK_WINDOW)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 cfg_valid,
  input  logic [LINES-1:0]                     cfg_enable,
  input  logic [LINES-1:0]                     cfg_lowpower,
  input  logic [2:0]                           cfg_retry_limit,
  input  logic [10:0]                          cfg_dram_base,

  input  logic                                 sym_begin,
  input  logic                                 up_start,
  input  logic [LINES-1:0]                     down_now,
  input  logic [LINES-1:0]                     down_next,

  input  logic                                 ack_s1_valid,
  input  logic [1:0]                           ack_s1_line,
  input  logic [LINES-1:0]                     dec_valid,

  input  logic [LINES-1:0]                     ing_busy,
  input  logic [LINES-1:0]                     store_busy,
  input  logic [LINES-1:0]                     line_busy,

  output logic [LINES-1:0]                     gate_en,
  output logic [LINES-1:0]                     line_active,
  output logic [LINES-1:0]                     line_stop,
  output logic [LINES-1:0]                     line_flush,
  output logic [LINES-1:0]                     line_flushed,
  output logic [LINES-1:0]                     up_event,

  input  logic [LINES-1:0][SLOT_BITS-1:0]      head_slot,
  input  logic [LINES-1:0][GROUPS-1:0]         cand_valid,
  input  logic [LINES-1:0][GROUPS-1:0][3:0]    cand_index,
  input  logic [LINES-1:0][GROUPS-1:0][7:0]    cand_sid,
  output logic [LINES-1:0]                     pick_valid,
  output logic [SLOT_BITS-1:0]                 pick_slot,
  output logic [LINES-1:0]                     retire_valid,
  output logic [SLOT_BITS-1:0]                 retire_slot,

  input  logic [LINES-1:0]                     desc_req,
  input  logic [LINES-1:0][7:0]                desc_sid,
  input  logic [LINES-1:0][7:0]                desc_len,
  output logic [LINES-1:0]                     desc_ack,

  output logic                                 req_valid,
  output logic [1:0]                           req_line,
  output logic [7:0]                           req_sid,
  output logic [20:0]                          req_addr,
  output logic [7:0]                           req_len,
  input  logic [LINES-1:0][2:0]                req_free,

  output logic [LINES-1:0][15:0]               cnt_replays,
  output logic [LINES-1:0][15:0]               cnt_failed
);

  // replay pipeline registers, written at edges 5 to 8
  localparam int STAGES = 4;

  logic [STAGES-1:0]                stage_valid;
  logic [STAGES-1:0][1:0]           stage_line;
  logic [STAGES-1:0][SLOT_BITS-1:0] stage_slot;
  logic [STAGES-1:0][7:0]           stage_sid;

  // stage_on[stage][line] = stage_valid[stage] && stage_line[stage] == line,
  // kept as a register of its own so that the pick does not decode lines
  logic [STAGES-1:0][LINES-1:0] stage_on;
  logic [LINES-1:0]             stage_holds;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      stage_holds[line] = 1'b0;
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_holds[line] |= stage_on[stage][line];
      end
    end
  end

  // line state at symbol boundaries
  logic [LINES-1:0] line_enabled;
  logic [LINES-1:0] line_usable;
  logic [LINES-1:0] active_next;

  // flush after a disable, once the line has nothing in flight
  logic [LINES-1:0] flush_wait;
  logic [LINES-1:0] flush_second;
  logic [LINES-1:0] flushed;
  logic [LINES-1:0] flush_start;

  // a line enabled again before its flush stays inactive until a boundary
  // after the flush, so its SIDs restart at 0
  assign line_enabled = {LINES{cfg_valid}} & cfg_enable;
  assign line_usable  = line_enabled & ~cfg_lowpower;
  assign active_next  = line_usable & ~flush_wait & ~line_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= '0;
      line_stop   <= '0;
    end else if (sym_begin) begin
      line_active <= active_next;
      line_stop   <= line_active & ~active_next;
    end else begin
      line_stop   <= '0;
    end
  end

  assign flush_start = flush_wait & ~line_active & ~line_flush & ~line_busy & ~store_busy &
                       ~ing_busy & ~stage_holds;

  // a line that is off and has nothing left to write since it was last active
  assign line_flushed = flushed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_wait   <= '0;
      flush_second <= '0;
      flushed      <= '1;
      line_flush   <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (sym_begin && active_next[line]) begin
          flushed[line]    <= 1'b0;
        end else if (sym_begin && !line_enabled[line] && !flushed[line]) begin
          flush_wait[line] <= 1'b1;
        end
        if (line_flush[line]) begin
          flush_second[line] <= 1'b0;
          if (!flush_second[line]) begin
            line_flush[line] <= 1'b0;
            flush_wait[line] <= 1'b0;
            flushed[line]    <= 1'b1;
          end
        end else if (flush_start[line]) begin
          line_flush[line]   <= 1'b1;
          flush_second[line] <= 1'b1;
        end
      end
    end
  end

  // upstream interval events held until the gate is open
  logic [LINES-1:0] up_hold;

  assign up_event = up_hold & gate_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_hold <= '0;
    end else begin
      up_hold <= (up_hold & ~gate_en & ~line_flush) | {LINES{up_start}};
    end
  end

  // the window steps its head over one retired entry per edge, so the gate
  // stays open while the head moves.
  logic [LINES-1:0][SLOT_BITS-1:0] head_slot_prev;
  logic [LINES-1:0]                head_moved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot_prev <= '0;
    end else begin
      head_slot_prev <= head_slot;
    end
  end

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      head_moved[line] = head_slot[line] != head_slot_prev[line];
    end
  end

  // gate enables
  logic [LINES-1:0] dec_late;
  logic [LINES-1:0] ack_holds;
  logic [LINES-1:0] cand_holds;
  logic [LINES-1:0] gate_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_late <= '0;
    end else begin
      dec_late <= dec_valid;
    end
  end

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      ack_holds[line]  = (ack_s1_valid && ack_s1_line == 2'(line)) || dec_valid[line] || dec_late[line];
      cand_holds[line] = |cand_valid[line];
      gate_next[line]  = (line_active[line] &&
                          (down_now[line] || down_next[line] ||
                           cand_holds[line] || up_hold[line] || head_moved[line])) ||
                         ack_holds[line] ||
                         line_busy[line] || store_busy[line] || ing_busy[line] ||
                         stage_holds[line] || flush_start[line] || line_flush[line];
    end
  end

  // the gates are open in reset so that the line flops see clock edges while
  // rst_n is low. A simulator that starts rst_n low sees no falling edge, and
  // the reset then acts only at an edge of the flop's own clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en <= '1;
    end else begin
      gate_en <= gate_next;
    end
  end

  // edge 5: second level of the pick
  // a candidate registered at edge 4 predates the flag changes of edge 4. Mask
  // the slots held in edges 5 to 8, and the slot that the head left at edge 4,
  // which a full window may have handed to a new DTU.
  logic [LINES-1:0][GROUPS-1:0][SLOT_BITS-1:0] cand_slot;
  logic [LINES-1:0][GROUPS-1:0]                cand_open;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      for (int group = 0; group < GROUPS; group++) begin
        logic held;

        cand_slot[line][group] = SLOT_BITS'(16 * group) | SLOT_BITS'(cand_index[line][group]);
        held = head_moved[line] && cand_slot[line][group] == head_slot_prev[line];
        for (int stage = 0; stage < STAGES; stage++) begin
          held |= stage_on[stage][line] && stage_slot[stage] == cand_slot[line][group];
        end
        cand_open[line][group] = cand_valid[line][group] && !held;
      end
    end
  end

  // replay requests of a line that are not yet in its queue
  logic [LINES-1:0][2:0] in_flight;
  logic                  final_request;
  logic [LINES-1:0]      eligible;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      in_flight[line] = '0;
      for (int stage = 0; stage < STAGES - 1; stage++) begin
        in_flight[line] += 3'(stage_on[stage][line]);
      end
      in_flight[line] += 3'(final_request && stage_on[STAGES-1][line]);
      eligible[line] = gate_en[line] && line_active[line] && |cand_open[line] &&
                       (req_free[line] > in_flight[line]);
    end
  end

  // lowest open group of each line
  logic [LINES-1:0][SLOT_BITS-1:0] line_slot;
  logic [LINES-1:0][7:0]           line_sid;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      line_slot[line] = '0;
      line_sid[line]  = '0;
      for (int group = GROUPS - 1; group >= 0; group--) begin
        if (cand_open[line][group]) begin
          line_slot[line] = cand_slot[line][group];
          line_sid[line]  = cand_sid[line][group];
        end
      end
    end
  end

  // round robin over lines
  logic [1:0] rr_first;
  logic       pick_any;
  logic [1:0] pick_line;

  always_comb begin
    pick_any  = 1'b0;
    pick_line = rr_first;
    for (int step = LINES - 1; step >= 0; step--) begin
      if (eligible[2'(rr_first + 2'(step))]) begin
        pick_any  = 1'b1;
        pick_line = 2'(rr_first + 2'(step));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_first <= '0;
    end else if (pick_any) begin
      rr_first <= pick_line + 2'd1;
    end
  end

  // edges 5 to 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_on    <= '0;
      stage_line  <= '0;
      stage_slot  <= '0;
      stage_sid   <= '0;
    end else begin
      stage_valid[0] <= pick_any;
      stage_on[0]    <= pick_any ? LINES'(1) << pick_line : '0;
      if (pick_any) begin
        stage_line[0] <= pick_line;
        stage_slot[0] <= line_slot[pick_line];
        stage_sid[0]  <= line_sid[pick_line];
      end
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_on[stage]    <= stage_on[stage-1];
        if (stage_valid[stage-1]) begin
          stage_line[stage] <= stage_line[stage-1];
          stage_slot[stage] <= stage_slot[stage-1];
          stage_sid[stage]  <= stage_sid[stage-1];
        end
      end
    end
  end

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      pick_valid[line] = stage_on[0][line];
    end
  end

  assign pick_slot = stage_slot[0];

  // descriptor memories
  logic [LINES-1:0]       desc_wr_en;
  logic [LINES-1:0][7:0]  desc_wr_addr;
  logic [LINES-1:0][31:0] desc_wr_data;
  logic [LINES-1:0]       desc_rd_en;
  logic [LINES-1:0][31:0] desc_rd_data;
  logic [LINES-1:0][31:0] desc_word;

  logic        write_back;
  logic [31:0] write_back_word;

  for (genvar line = 0; line < LINES; line++) begin : g_desc
    sram_256x32 u_desc (
      .clk,
      .wr_en(desc_wr_en[line]),
      .wr_addr(desc_wr_addr[line]),
      .wr_data(desc_wr_data[line]),
      .rd_en(desc_rd_en[line]),
      .rd_addr(stage_sid[0]),
      .rd_data(desc_rd_data[line])
    );
  end

  // the retry write-back owns port A, a new descriptor waits a cycle
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      logic own_write;

      own_write = write_back && stage_on[2][line];
      desc_rd_en[line] = stage_on[0][line];
      desc_ack[line]   = desc_req[line] && gate_en[line] && !own_write;
      desc_wr_en[line] = own_write || desc_ack[line];
      if (own_write) begin
        desc_wr_addr[line] = stage_sid[2];
        desc_wr_data[line] = write_back_word;
      end else begin
        desc_wr_addr[line] = desc_sid[line];
        desc_wr_data[line] = {3'd0, desc_len[line], cfg_dram_base, 2'(line), desc_sid[line]};
      end
    end
  end

  // edge 7: descriptor word captured, with the write-back forwarded
  logic        forward_early;
  logic [31:0] forward_early_word;
  logic        forward;
  logic [31:0] forward_word;
  logic        hits_stage0;
  logic        hits_stage1;

  assign hits_stage0 = write_back && stage_valid[0] && stage_line[0] == stage_line[2] &&
                       stage_sid[0] == stage_sid[2];
  assign hits_stage1 = write_back && stage_valid[1] && stage_line[1] == stage_line[2] &&
                       stage_sid[1] == stage_sid[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_word          <= '0;
      forward_early      <= 1'b0;
      forward_early_word <= '0;
      forward            <= 1'b0;
      forward_word       <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        if (stage_on[1][line]) begin
          desc_word[line] <= desc_rd_data[line];
        end
      end
      forward_early      <= hits_stage0;
      forward_early_word <= write_back_word;
      if (hits_stage1) begin
        forward      <= 1'b1;
        forward_word <= write_back_word;
      end else begin
        forward      <= forward_early;
        forward_word <= forward_early_word;
      end
    end
  end

  // edge 8: retry check and write-back
  logic [31:0] replay_word;
  logic [2:0]  retries;
  logic        exhausted;

  assign replay_word     = forward ? forward_word : desc_word[stage_line[2]];
  assign retries         = replay_word[31:29];
  assign exhausted       = retries >= cfg_retry_limit;
  assign write_back      = stage_valid[2] && !exhausted;
  assign write_back_word = {retries + 3'd1, replay_word[28:0]};

  logic        final_retire;
  logic [20:0] final_addr;
  logic [7:0]  final_len;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_request <= 1'b0;
      final_retire  <= 1'b0;
      final_addr    <= '0;
      final_len     <= '0;
    end else begin
      final_request <= write_back;
      final_retire  <= stage_valid[2] && exhausted;
      if (stage_valid[2]) begin
        final_addr <= replay_word[20:0];
        final_len  <= replay_word[28:21];
      end
    end
  end

  // edge 9: request into the line's queue, or the entry retired
  assign req_valid = final_request;
  assign req_line  = stage_line[3];
  assign req_sid   = stage_sid[3];
  assign req_addr  = final_addr;
  assign req_len   = final_len;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      retire_valid[line] = final_retire && stage_on[3][line];
    end
  end

  assign retire_slot = stage_slot[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_replays <= '0;
      cnt_failed  <= '0;
    end else begin
      if (final_request) begin
        cnt_replays[stage_line[3]] <= cnt_replays[stage_line[3]] + 16'd1;
      end
      if (final_retire) begin
        cnt_failed[stage_line[3]] <= cnt_failed[stage_line[3]] + 16'd1;
      end
    end
  end

  // disable iff samples rst_n on the clock, which lint reads as a synchronous reset
  /* verilator lint_off SYNCASYNCNET */

  // one NACK, one replay: a SID of a line is held in at most one of edges 5 to 8
  for (genvar first = 0; first < STAGES; first++) begin : g_once
    for (genvar second = first + 1; second < STAGES; second++) begin : g_pair
      a_sid_once: assert property (@(posedge clk) disable iff (!rst_n)
        !(stage_valid[first] && stage_valid[second] &&
          stage_line[first] == stage_line[second] && stage_sid[first] == stage_sid[second]));
    end
  end

  // the decoded copy follows the stage registers
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_on
    a_stage_on: assert property (@(posedge clk) disable iff (!rst_n)
      stage_on[stage] == (stage_valid[stage] ? LINES'(1) << stage_line[stage] : LINES'(0)));
  end

  // a candidate with no competing pick is taken at edge 5, and a pick leaves
  // edge 8 as a request or a retirement. With the window's edges 2 to 4 this
  // bounds an ack word at 9 edges from the pins to the request queue.
  for (genvar line = 0; line < LINES; line++) begin : g_alone
    a_pick_alone: assert property (@(posedge clk) disable iff (!rst_n)
      eligible == LINES'(1 << line) |=> stage_valid[0] && stage_line[0] == 2'(line));
  end

  a_pick_to_request: assert property (@(posedge clk) disable iff (!rst_n)
    $past(stage_valid[0], 3) |-> (final_request || final_retire) &&
      stage_line[3] == $past(stage_line[0], 3) && stage_sid[3] == $past(stage_sid[0], 3));

  /* verilator lint_on SYNCASYNCNET */

endmodule
