module staging
  import dtu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // framer writes
  input  logic        fw_req,
  input  logic [9:0]  fw_addr,
  input  logic [63:0] fw_data,
  output logic        fw_grant,

  // mapper reads
  output logic        rd_slot,
  input  logic        rd_req,
  input  logic [9:0]  rd_addr,
  output logic        rd_data_valid,
  output logic [63:0] rd_data,

  // readback
  input  logic        rb_valid,
  input  logic [63:0] rb_data,
  input  logic        rb_last,
  output logic [3:0]  rb_free,
  output logic [8:0]  replay_free,
  input  logic [9:0]  replay_rd_ptr,
  output logic        replay_done,
  output logic [8:0]  replay_done_words,
  output logic        staging_busy
);

  localparam int RB_BITS = $clog2(READBACK_WORDS);

  // slot table
  // slots 0 and 2 read and slots 1 and 3 write, so only the parity of the
  // four-slot table matters and one toggling flop carries it
  logic write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
    end else if (flush) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= !write_slot;
    end
  end

  assign rd_slot = !write_slot;

  // readback buffer
  logic [63:0]        rb_word [READBACK_WORDS];
  logic               rb_flag [READBACK_WORDS];
  logic [RB_BITS-1:0] rb_head;
  logic [RB_BITS-1:0] rb_tail;
  logic               rb_push;
  logic               rb_pop;
  logic               rb_has;

  assign rb_has = (rb_free != 4'(READBACK_WORDS));
  assign rb_push = rb_valid && (rb_free != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < READBACK_WORDS; entry++) begin
        rb_word[entry] <= '0;
        rb_flag[entry] <= 1'b0;
      end
    end else if (rb_push) begin
      rb_word[rb_tail] <= rb_data;
      rb_flag[rb_tail] <= rb_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_head <= '0;
      rb_tail <= '0;
      rb_free <= 4'(READBACK_WORDS);
      staging_busy <= 1'b0;
    end else if (flush) begin
      rb_head <= '0;
      rb_tail <= '0;
      rb_free <= 4'(READBACK_WORDS);
      staging_busy <= 1'b0;
    end else begin
      if (rb_push) begin
        rb_tail <= rb_tail + 1'b1;
      end
      if (rb_pop) begin
        rb_head <= rb_head + 1'b1;
      end
      rb_free <= rb_free - 4'(rb_push) + 4'(rb_pop);
      staging_busy <= (rb_free - 4'(rb_push) + 4'(rb_pop)) != 4'(READBACK_WORDS);
    end
  end

  // write slot arbitration
  // the framer wins a write slot over the readback, except that a readback
  // refused three write slots running gets the next one
  logic [1:0] rb_refused;
  logic       rb_wins;
  logic       fw_wins;

  assign rb_wins = rb_has && (!fw_req || (rb_refused == 2'd3));
  assign fw_wins = fw_req && !rb_wins;
  assign fw_grant = write_slot && fw_wins;
  assign rb_pop = write_slot && rb_wins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_refused <= 2'd0;
    end else if (flush) begin
      rb_refused <= 2'd0;
    end else if (write_slot) begin
      if (rb_has && !rb_wins) begin
        rb_refused <= rb_refused + 1'b1;
      end else begin
        rb_refused <= 2'd0;
      end
    end
  end

  // replay ring
  logic [7:0] replay_wr_ptr;
  logic [7:0] replay_seen_ptr;
  logic [8:0] replay_run_words;
  logic       replay_read;

  assign replay_read = (replay_rd_ptr[7:0] != replay_seen_ptr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_wr_ptr <= '0;
      replay_seen_ptr <= '0;
      replay_run_words <= '0;
      replay_done <= 1'b0;
      replay_done_words <= '0;
      replay_free <= 9'(REPLAY_RING_WORDS);
    end else if (flush) begin
      replay_wr_ptr <= '0;
      replay_seen_ptr <= '0;
      replay_run_words <= '0;
      replay_done <= 1'b0;
      replay_done_words <= '0;
      replay_free <= 9'(REPLAY_RING_WORDS);
    end else begin
      replay_seen_ptr <= replay_rd_ptr[7:0];
      replay_free <= replay_free - 9'(rb_push) + 9'(replay_read);
      replay_done <= 1'b0;
      if (rb_pop) begin
        replay_wr_ptr <= replay_wr_ptr + 1'b1;
        if (rb_flag[rb_head]) begin
          replay_done <= 1'b1;
          replay_done_words <= replay_run_words + 1'b1;
          replay_run_words <= '0;
        end else begin
          replay_run_words <= replay_run_words + 1'b1;
        end
      end
    end
  end

  // macro port
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [9:0]  sram_addr;
  logic [63:0] sram_din;
  logic [63:0] sram_dout;

  always_comb begin
    sram_wen = fw_grant || rb_pop;
    sram_ren = rd_slot && rd_req;
    sram_men = sram_wen || sram_ren;
    if (rd_slot) begin
      sram_addr = rd_addr;
    end else if (fw_wins) begin
      sram_addr = fw_addr;
    end else begin
      sram_addr = {2'b11, replay_wr_ptr};
    end
    sram_din = fw_wins ? fw_data : rb_word[rb_head];
  end

  sram_1024x64 u_sram (
    .clk(clk),
    .men(sram_men),
    .wen(sram_wen),
    .ren(sram_ren),
    .addr(sram_addr),
    .din(sram_din),
    .dout(sram_dout)
  );

  // read capture
  // the capture flop takes the macro output every cycle, with no enable and
  // no flush in front of it, because the read access uses most of the period
  logic rd_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= sram_dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_issued <= 1'b0;
      rd_data_valid <= 1'b0;
    end else if (flush) begin
      rd_issued <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      rd_issued <= sram_ren;
      rd_data_valid <= rd_issued;
    end
  end

  // slot table rules: no write in a read slot, the framer loses a write slot
  // only to a readback refused three write slots running, and such a readback
  // gets the next one
  logic rb_refused_slot;

  assign rb_refused_slot = write_slot && rb_has && !rb_pop;

  /* verilator lint_off SYNCASYNCNET */
  a_read_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !write_slot |-> !fw_grant && !rb_pop);
  a_framer_first: assert property (@(posedge clk) disable iff (!rst_n || flush)
    write_slot && fw_req && rb_pop |->
      $past(rb_refused_slot, 2) && $past(rb_refused_slot, 4) && $past(rb_refused_slot, 6));
  a_refused_three: assert property (@(posedge clk) disable iff (!rst_n || flush)
    write_slot && rb_has && $past(rb_refused_slot, 2) && $past(rb_refused_slot, 4)
      && $past(rb_refused_slot, 6) |-> rb_pop);
  /* verilator lint_on SYNCASYNCNET */

  logic [1:0] unused_replay_rd_ptr;

  assign unused_replay_rd_ptr = replay_rd_ptr[9:8];

endmodule
