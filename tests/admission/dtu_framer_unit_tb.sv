// Unit bench of dtu_framer alone, for the admission terms that the bench runs
// do not reach: the bound held words <= room limit + N decides only when N is
// small against a nearly full ring, which the bench's symbols of 552 words and
// more never give. The ring is filled and drained again by a mapper that
// reads nothing and then reads, while start_due and next_room sweep their
// ranges, for DTUs of 64 words and of 16 (a lower room limit), and with
// closes that pad an open DTU. The bound model (dtu_framer_check) judges
// room_now, next_admit and line_room in every cycle; this bench makes the
// stimulus and ends with UNIT PASS once all steps were taken.
`timescale 1ns/1ps

module dtu_framer_unit_tb;
  import dtu_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             flush = 1'b0;
  logic [1:0]       ing_wr = '0;
  logic [1:0][63:0] ing_data = '0;
  logic [1:0][3:0]  ing_bytes = '0;
  logic [1:0]       ing_last = '0;
  logic             ing_abort = 1'b0;
  logic             ing_stop = 1'b0;
  logic             ing_discard = 1'b0;
  logic [4:0]       line_space;
  logic             line_room;
  logic             framer_busy;
  logic [8:0]       dtu_words = 9'd64;
  logic [23:0]      sym_count = '0;
  logic [11:0]      start_due = '1;
  logic             close_req = 1'b0;
  logic [10:0]      close_room = '0;
  logic             lane_short = 1'b0;
  logic [10:0]      next_room = '0;
  logic             open_dtu;
  logic             fw_req;
  logic [9:0]       fw_addr;
  logic [63:0]      fw_data;
  logic             fw_grant;
  logic [9:0]       new_rd_ptr = '0;
  logic             new_done;
  logic [8:0]       new_done_words;
  logic             alloc_valid;
  logic [7:0]       alloc_sid;
  logic             desc_req;
  logic [7:0]       desc_sid;
  logic [7:0]       desc_len;
  logic             desc_ack;
  logic             dq_valid;
  logic [127:0]     dq_data;
  logic             dq_two;
  logic             dq_header;
  logic [4:0]       dq_words;
  logic             dq_has_header;
  logic             dq_pop;
  logic [15:0]      cnt_dtus;

  int steps;
  int admit_cycles;
  int bound_cycles;
  int sweep;
  bit reading;
  bit feeding;

  always #5 clk = ~clk;

  dtu_framer #(.LINE(0)) u_framer (.*);

  // staging grants every write, the DRAM queue is always drained and the
  // descriptor port answers in the next cycle
  assign fw_grant = fw_req;
  assign dq_pop = dq_valid;
  always @(posedge clk) desc_ack <= desc_req && !desc_ack;

  // start_due and next_room sweep, with primes, so that their pairs vary;
  // start_due is all ones (no start expected) for a part of each sweep
  always @(posedge clk) begin
    sweep <= sweep + 1;
    start_due <= (sweep % 1201 < 1100) ? 12'(sweep % 1201) : '1;
    next_room <= (sweep % 97 < 7) ? 11'd0 : 11'((sweep * 7) % 293);
    if (u_framer.u_admission_check.admit_model) admit_cycles <= admit_cycles + 1;
    if (next_room != '0 && !u_framer.u_admission_check.bound_rule && u_framer.u_admission_check.rate_rule) begin
      bound_cycles <= bound_cycles + 1;
    end
  end

  // input: packets of 60 words, two words a cycle while the input buffer
  // has room, with a gap between packets
  int word_count;
  always @(posedge clk) begin
    ing_wr <= '0;
    ing_last <= '0;
    if (feeding && line_space >= 5'd4 && (word_count % 60 != 0 || sweep % 8 == 0)) begin
      ing_wr <= 2'b11;
      ing_data[0] <= 64'(word_count);
      ing_data[1] <= 64'(word_count + 1);
      ing_bytes <= {4'd8, 4'd8};
      ing_last <= {((word_count + 2) % 60 == 0), 1'b0};
      word_count <= word_count + 2;
    end
  end

  // the mapper's reads of the new ring: one word every other cycle while
  // reading, never past the written words
  always @(posedge clk) begin
    if (reading && sweep % 2 == 0 && u_framer.ring_used > 10'd40) begin
      new_rd_ptr <= (new_rd_ptr == 10'(NEW_RING_WORDS - 1)) ? 10'd0 : new_rd_ptr + 10'd1;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic fill_and_drain();
    reading = 1'b0;
    feeding = 1'b1;
    cycles(4000);
    reading = 1'b1;
    cycles(1500);
    reading = 1'b0;
    cycles(2000);
    reading = 1'b1;
    cycles(3000);
  endtask

  // a close request while the input is quiet, so that the open DTU is padded
  task automatic close();
    feeding = 1'b0;
    cycles(80);
    close_room = 11'd300;
    close_req = 1'b1;
    cycles(1);
    close_req = 1'b0;
    cycles(100);
    feeding = 1'b1;
  endtask

  initial begin
    steps = 0;
    admit_cycles = 0;
    bound_cycles = 0;
    sweep = 0;
    word_count = 0;
    reading = 1'b0;
    feeding = 1'b0;
    cycles(3);
    rst_n = 1'b1;
    cycles(3);

    dtu_words = 9'd64;
    fill_and_drain();
    close();
    fill_and_drain();
    steps++;

    // short DTUs, which lower the room limit
    rst_n = 1'b0;
    feeding = 1'b0;
    reading = 1'b0;
    cycles(2);
    rst_n = 1'b1;
    new_rd_ptr = '0;
    dtu_words = 9'd16;
    cycles(2);
    fill_and_drain();
    close();
    fill_and_drain();
    steps++;

    // a flush with a full ring
    feeding = 1'b1;
    cycles(2000);
    flush = 1'b1;
    cycles(1);
    flush = 1'b0;
    new_rd_ptr = '0;
    cycles(500);
    steps++;

    if (admit_cycles == 0 || bound_cycles == 0) begin
      $display("UNIT FAIL next_admit set in %0d cycles, the ring bound decided in %0d", admit_cycles, bound_cycles);
      $fatal(1, "admission terms not reached");
    end
    $display("UNIT STEPS %0d, next_admit set in %0d cycles, the ring bound decided in %0d", steps, admit_cycles,
             bound_cycles);
    $display("UNIT PASS");
    $finish;
  end

endmodule
