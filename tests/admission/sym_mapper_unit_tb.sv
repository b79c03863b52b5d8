// Unit bench of sym_mapper alone, for the terms of next_room that the bench
// runs do not reach on their own: a flush, a replay whole in the replay ring
// with no replay marked, and a replay DTU still being sent when the ring holds
// no more of its words (a replay whose header gives more words than the ring
// was told of). Symbols, replay marks and allocations of no words are driven
// as well. The bound model (sym_mapper_check) judges next_room in every cycle;
// this bench makes the stimulus, holds a staging SRAM with its read latency,
// and ends with UNIT PASS once all steps were taken.
`timescale 1ns/1ps

module sym_mapper_unit_tb;
  import dtu_pkg::*;

  localparam int DTU = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        flush = 1'b0;
  logic        sym_begin = 1'b0;
  logic [10:0] sym_words = '0;
  logic [10:0] next_words = '0;
  logic        rd_slot;
  logic        rd_req;
  logic [9:0]  rd_addr;
  logic        rd_data_valid;
  logic [63:0] rd_data;
  logic        new_done = 1'b0;
  logic [8:0]  new_done_words = '0;
  logic        replay_done = 1'b0;
  logic [8:0]  replay_done_words = '0;
  logic [9:0]  new_rd_ptr;
  logic [9:0]  replay_rd_ptr;
  logic        open_dtu = 1'b0;
  logic        close_req;
  logic [10:0] close_room;
  logic        lane_short;
  logic [10:0] next_room;
  logic        replay_wait = 1'b0;
  logic        sent_valid;
  logic [7:0]  sent_sid;
  logic        sent_replay;
  logic        sym_valid;
  logic        sym_start;
  logic        sym_idle;
  logic [63:0] sym_data;
  logic        mapper_busy;

  int steps;
  int room_cycles;

  always #5 clk = ~clk;

  sym_mapper u_mapper (.*);

  // staging as the mapper sees it: read slots every other cycle from reset
  // or a flush, and the data two edges after the read
  logic        write_slot;
  logic        rd_issued;
  logic [63:0] sram [1024];
  logic [63:0] sram_dout;

  assign rd_slot = !write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      rd_issued <= 1'b0;
      rd_data_valid <= 1'b0;
    end else if (flush) begin
      write_slot <= 1'b0;
      rd_issued <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      write_slot <= !write_slot;
      rd_issued <= rd_slot && rd_req;
      rd_data_valid <= rd_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_slot && rd_req) sram_dout <= sram[rd_addr];
    rd_data <= sram_dout;
  end

  always @(posedge clk) begin
    if (rst_n && next_room != '0) room_cycles <= room_cycles + 1;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // DTUs of DTU words in the new ring, and in the replay ring DTUs whose
  // header gives `replay_length` words
  task automatic fill(input int replay_length);
    for (int word = 0; word < 1024; word++) begin
      if (word < NEW_RING_WORDS) begin
        sram[word] = (word % DTU == 0) ? {8'(word / DTU), 8'(DTU - 1), 48'd0} : 64'(word);
      end else begin
        sram[word] = ((word - REPLAY_RING_BASE) % replay_length == 0)
                   ? {8'(200 + (word - REPLAY_RING_BASE) / replay_length), 8'(replay_length - 1), 48'd0}
                   : 64'(word);
      end
    end
  endtask

  task automatic reset();
    rst_n = 1'b0;
    flush = 1'b0;
    sym_begin = 1'b0;
    new_done = 1'b0;
    replay_done = 1'b0;
    replay_wait = 1'b0;
    cycles(2);
    rst_n = 1'b1;
    cycles(2);
  endtask

  task automatic new_dtus(input int count);
    for (int index = 0; index < count; index++) begin
      new_done = 1'b1;
      new_done_words = 9'(DTU);
      cycles(1);
      new_done = 1'b0;
      cycles(1);
    end
  endtask

  task automatic replay_dtu(input int words);
    replay_done = 1'b1;
    replay_done_words = 9'(words);
    cycles(1);
    replay_done = 1'b0;
  endtask

  // a symbol of `words` words, then `rest` cycles after its last read
  task automatic symbol(input int words, input int rest);
    sym_words = 11'(words);
    sym_begin = 1'b1;
    cycles(1);
    sym_begin = 1'b0;
    while (u_mapper.mapper_busy) cycles(1);
    cycles(rest);
  endtask

  initial begin
    steps = 0;
    room_cycles = 0;
    fill(DTU);
    reset();

    // symbols with next symbols of more and of fewer words than the ring
    // holds whole, a next symbol of no words, and a flush between symbols
    next_words = 11'd100;
    new_dtus(4);
    cycles(20);
    symbol(40, 20);
    next_words = 11'd10;
    cycles(20);
    next_words = 11'd0;
    cycles(20);
    next_words = 11'd100;
    cycles(20);
    flush = 1'b1;
    cycles(1);
    flush = 1'b0;
    cycles(20);
    steps++;

    // a flush in the cycle a symbol begins, and one during a symbol
    new_dtus(6);
    cycles(10);
    flush = 1'b1;
    sym_words = 11'd30;
    sym_begin = 1'b1;
    cycles(1);
    flush = 1'b0;
    sym_begin = 1'b0;
    cycles(10);
    new_dtus(6);
    sym_words = 11'd60;
    sym_begin = 1'b1;
    cycles(1);
    sym_begin = 1'b0;
    cycles(30);
    flush = 1'b1;
    cycles(1);
    flush = 1'b0;
    cycles(20);
    steps++;

    // a replay marked, then whole in the replay ring with the mark gone,
    // then sent
    new_dtus(4);
    cycles(10);
    replay_wait = 1'b1;
    cycles(20);
    replay_dtu(DTU);
    cycles(5);
    replay_wait = 1'b0;
    cycles(30);
    symbol(24, 20);
    symbol(40, 20);
    steps++;

    // a replay DTU still being sent when the replay ring holds none of its
    // words: its header gives 32 words, the ring was told of 4, and the
    // symbol ends after those 4
    fill(32);
    reset();
    next_words = 11'd100;
    new_dtus(4);
    replay_dtu(4);
    cycles(10);
    symbol(4, 40);
    if (!(u_mapper.dtu_active && u_mapper.dtu_replay) || u_mapper.replay_avail != '0) begin
      $display("UNIT FAIL the replay DTU is not being sent with an empty replay ring");
      $fatal(1, "replay state not reached");
    end
    replay_dtu(28);
    cycles(10);
    symbol(60, 20);
    steps++;

    if (room_cycles == 0) begin
      $display("UNIT FAIL next_room never set");
      $fatal(1, "next_room never set");
    end
    $display("UNIT STEPS %0d, %0d cycles with next_room set", steps, room_cycles);
    $display("UNIT PASS");
    $finish;
  end

endmodule
