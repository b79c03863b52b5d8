module dtu_framer
  import dtu_pkg::*;
#(
  parameter int LINE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  // ingress
  input  logic [1:0]       ing_wr,
  input  logic [1:0][63:0] ing_data,
  input  logic [1:0][3:0]  ing_bytes,
  input  logic [1:0]       ing_last,
  input  logic             ing_abort,
  output logic [4:0]       line_space,
  output logic             line_room,
  output logic             framer_busy,

  // symbol plan
  input  logic [8:0]       dtu_words,
  input  logic [23:0]      sym_count,
  input  logic             close_req,
  output logic             open_dtu,

  // staging writes
  output logic             fw_req,
  output logic [9:0]       fw_addr,
  output logic [63:0]      fw_data,
  input  logic             fw_grant,
  input  logic [9:0]       new_rd_ptr,

  // closed DTUs
  output logic             new_done,
  output logic [8:0]       new_done_words,
  output logic             alloc_valid,
  output logic [7:0]       alloc_sid,
  output logic             desc_req,
  output logic [7:0]       desc_sid,
  output logic [7:0]       desc_len,
  input  logic             desc_ack,

  // dram queue
  output logic             dq_valid,
  output logic [63:0]      dq_data,
  output logic             dq_header,
  output logic [4:0]       dq_words,
  output logic             dq_has_header,
  input  logic             dq_pop,

  output logic [15:0]      cnt_dtus
);

  localparam int BUFFER_BITS = $clog2(FRAMER_BUFFER_WORDS);
  localparam int MEM_WORDS = DRAM_QUEUE_WORDS - 1;
  localparam int QUEUE_BITS = $clog2(MEM_WORDS);
  localparam int ROOM_LIMIT = NEW_RING_WORDS - 1 - ADMIT_WORDS;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  bytes;
    logic        last;
    logic        aborted;
  } in_word_t;

  // input buffer
  // an abort is stored as a last word of no bytes, so it stays in order
  // behind the words of its packet
  in_word_t               buffer [FRAMER_BUFFER_WORDS];
  logic [BUFFER_BITS-1:0] buffer_wr_ptr;
  logic [BUFFER_BITS-1:0] buffer_rd_ptr;
  logic [4:0]             buffer_free;
  logic                   buffer_empty;
  logic                   buffer_pop;
  logic [1:0]             buffer_writes;
  logic [BUFFER_BITS-1:0] buffer_wr_ptr_second;

  assign buffer_empty = (buffer_free == 5'(FRAMER_BUFFER_WORDS));
  assign buffer_writes = ing_abort ? 2'd1 : {1'b0, ing_wr[0]} + {1'b0, ing_wr[1]};
  assign buffer_wr_ptr_second = buffer_wr_ptr + 1'b1;
  assign line_space = buffer_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < FRAMER_BUFFER_WORDS; index++) begin
        buffer[index] <= '0;
      end
    end else begin
      if (ing_abort) begin
        buffer[buffer_wr_ptr] <= '{data: '0, bytes: '0, last: 1'b1, aborted: 1'b1};
      end else if (ing_wr[0]) begin
        buffer[buffer_wr_ptr] <= '{data: ing_data[0], bytes: ing_bytes[0], last: ing_last[0], aborted: 1'b0};
      end
      if (ing_wr[1] && !ing_abort) begin
        buffer[buffer_wr_ptr_second] <= '{data: ing_data[1], bytes: ing_bytes[1], last: ing_last[1], aborted: 1'b0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_wr_ptr <= '0;
      buffer_rd_ptr <= '0;
      buffer_free <= 5'(FRAMER_BUFFER_WORDS);
    end else if (flush) begin
      buffer_wr_ptr <= '0;
      buffer_rd_ptr <= '0;
      buffer_free <= 5'(FRAMER_BUFFER_WORDS);
    end else begin
      buffer_wr_ptr <= buffer_wr_ptr + BUFFER_BITS'(buffer_writes);
      buffer_rd_ptr <= buffer_rd_ptr + BUFFER_BITS'(buffer_pop);
      buffer_free <= buffer_free + {4'd0, buffer_pop} - {3'd0, buffer_writes};
    end
  end

  // fetch stage: packet length through each word
  logic        fetch_valid;
  in_word_t    fetch_word;
  logic [10:0] fetch_length;
  logic [10:0] run_length;
  logic        fetch_release;
  in_word_t    head_word;
  logic [10:0] head_length;

  assign head_word = buffer[buffer_rd_ptr];
  assign head_length = run_length + {7'd0, head_word.bytes};
  assign buffer_pop = !buffer_empty && (!fetch_valid || fetch_release);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_word <= '0;
      fetch_length <= '0;
      run_length <= '0;
    end else if (flush) begin
      fetch_valid <= 1'b0;
      fetch_word <= '0;
      fetch_length <= '0;
      run_length <= '0;
    end else begin
      if (buffer_pop) begin
        fetch_valid <= 1'b1;
        fetch_word <= head_word;
        fetch_length <= head_length;
        run_length <= head_word.last ? 11'd0 : head_length;
      end else if (fetch_release) begin
        fetch_valid <= 1'b0;
      end
    end
  end

  // chunk stage: mask the word and append the trailer
  // a last word of 7 or 8 bytes and its trailer do not fit one 8-byte chunk,
  // so the trailer follows as a chunk of its own
  logic        chunk_valid;
  logic [63:0] chunk_data;
  logic [3:0]  chunk_count;
  logic        chunk_end;
  logic        chunk_abort;
  logic        trailer_split;
  logic        chunk_load;
  logic        chunk_take;
  logic [63:0] byte_mask;
  logic [63:0] masked_data;
  logic [15:0] trailer;
  logic [63:0] trailer_placed;
  logic        split_word;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      byte_mask[8*index +: 8] = (4'(index) < fetch_word.bytes) ? 8'hff : 8'h00;
    end
  end

  assign masked_data = fetch_word.data & byte_mask;
  assign trailer = {fetch_word.aborted, 4'd0, fetch_length};
  assign trailer_placed = {48'd0, trailer} << {fetch_word.bytes[2:0], 3'b000};
  assign split_word = fetch_word.last && (fetch_word.bytes >= 4'd7);
  assign chunk_load = fetch_valid && (!chunk_valid || chunk_take);
  assign fetch_release = chunk_load && !(split_word && !trailer_split);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      chunk_data <= '0;
      chunk_count <= '0;
      chunk_end <= 1'b0;
      chunk_abort <= 1'b0;
      trailer_split <= 1'b0;
    end else if (flush) begin
      chunk_valid <= 1'b0;
      chunk_data <= '0;
      chunk_count <= '0;
      chunk_end <= 1'b0;
      chunk_abort <= 1'b0;
      trailer_split <= 1'b0;
    end else if (chunk_load) begin
      chunk_valid <= 1'b1;
      chunk_abort <= fetch_word.aborted;
      if (trailer_split) begin
        chunk_data <= {48'd0, trailer};
        chunk_count <= 4'd2;
        chunk_end <= 1'b1;
        trailer_split <= 1'b0;
      end else if (split_word) begin
        chunk_data <= masked_data;
        chunk_count <= fetch_word.bytes;
        chunk_end <= 1'b0;
        trailer_split <= 1'b1;
      end else if (fetch_word.last) begin
        chunk_data <= masked_data | trailer_placed;
        chunk_count <= fetch_word.bytes + 4'd2;
        chunk_end <= 1'b1;
      end else begin
        chunk_data <= masked_data;
        chunk_count <= fetch_word.bytes;
        chunk_end <= 1'b0;
      end
    end else if (chunk_take) begin
      chunk_valid <= 1'b0;
    end
  end

  // packer and DTU state
  logic [55:0]  residue;
  logic [2:0]   residue_bytes;
  // a copy of residue_bytes for the byte shifter, so that the shifter's load
  // stays off the open and close decisions
  logic [2:0]   residue_shift;
  logic         dtu_open;
  logic [7:0]   dtu_sid;
  logic [7:0]   dtu_len_m1;
  logic [23:0]  dtu_stamp;
  logic [9:0]   dtu_start;
  logic [9:0]   word_addr;
  logic [7:0]   words_left;
  logic [10:0]  dtu_bytes;
  logic [10:0]  end_offset;
  logic [7:0]   next_sid;
  logic         padding;
  logic         close_pending;

  // new ring
  logic [9:0]   ring_base;
  logic [9:0]   ring_used;
  logic [9:0]   rd_ptr_seen;
  logic         ring_fits;
  logic [10:0]  ring_need;

  // header held until its write slot
  logic         header_pending;
  logic [63:0]  header_word;
  logic [9:0]   header_addr;

  // staging write register
  logic         write_valid;
  logic [9:0]   write_addr;
  logic [63:0]  write_data;
  logic         write_header;
  logic         write_done;
  logic         header_done;

  // dram queue fill
  logic [4:0]   queue_count;

  // byte shift
  logic [3:0]   total_bytes;
  logic         emit;
  logic [119:0] merged;
  logic [55:0]  residue_next;
  logic [2:0]   residue_bytes_next;

  assign total_bytes = {1'b0, residue_bytes} + chunk_count;
  assign emit = total_bytes[3];
  assign merged = ({56'd0, chunk_data} << {residue_shift, 3'b000}) | {64'd0, residue};
  assign residue_next = emit ? merged[119:64] : merged[55:0];
  assign residue_bytes_next = total_bytes[2:0];

  // decisions
  logic        closing_word;
  logic        absorb;
  logic        pad_emit;
  logic        header_emit;
  logic        word_emit;
  logic        close_now;
  logic        open_now;
  logic        pad_start;
  logic        nothing_to_close;
  logic [10:0] ring_base_wide;
  logic [9:0]  ring_base_sum;
  logic [10:0] full_bytes;
  logic [9:0]  word_addr_next;

  assign ring_need = {1'b0, ring_used} + {2'd0, dtu_words};
  assign ring_fits = (ring_need <= 11'(NEW_RING_WORDS));

  assign closing_word = (words_left == 8'd1);
  assign header_emit = header_pending && !write_valid && !desc_req;
  assign absorb = chunk_valid && dtu_open && !padding && !header_pending && (!emit || !write_valid);
  assign pad_emit = padding && !header_pending && !write_valid;
  assign word_emit = (absorb && emit) || pad_emit;
  assign close_now = word_emit && closing_word;
  assign open_now = !dtu_open && (chunk_valid || residue_bytes != 3'd0) && ring_fits;
  assign pad_start = close_pending && dtu_open && (dtu_bytes != 11'd0) && !padding && !close_now;
  assign nothing_to_close = !dtu_open && (residue_bytes == 3'd0) && !chunk_valid && !fetch_valid && buffer_empty;
  assign chunk_take = absorb;

  assign full_bytes = {dtu_len_m1, 3'b000};
  assign word_addr_next = (word_addr == 10'(NEW_RING_WORDS - 1)) ? 10'd0 : word_addr + 10'd1;

  assign ring_base_wide = {1'b0, ring_base} + {2'd0, dtu_words};
  assign ring_base_sum = (ring_base_wide >= 11'(NEW_RING_WORDS)) ? 10'(ring_base_wide - 11'(NEW_RING_WORDS)) : ring_base_wide[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue <= '0;
      residue_bytes <= '0;
      residue_shift <= '0;
      dtu_open <= 1'b0;
      dtu_sid <= '0;
      dtu_len_m1 <= '0;
      dtu_stamp <= '0;
      dtu_start <= '0;
      word_addr <= '0;
      words_left <= '0;
      dtu_bytes <= '0;
      end_offset <= '0;
      next_sid <= '0;
      padding <= 1'b0;
      close_pending <= 1'b0;
      ring_base <= '0;
      header_pending <= 1'b0;
      header_word <= '0;
      header_addr <= '0;
    end else if (flush) begin
      residue <= '0;
      residue_bytes <= '0;
      residue_shift <= '0;
      dtu_open <= 1'b0;
      dtu_sid <= '0;
      dtu_len_m1 <= '0;
      dtu_stamp <= '0;
      dtu_start <= '0;
      word_addr <= '0;
      words_left <= '0;
      dtu_bytes <= '0;
      end_offset <= '0;
      next_sid <= '0;
      padding <= 1'b0;
      close_pending <= 1'b0;
      ring_base <= '0;
      header_pending <= 1'b0;
      header_word <= '0;
      header_addr <= '0;
    end else begin

      // open, with room for the whole DTU reserved in the ring
      if (open_now) begin
        dtu_open <= 1'b1;
        dtu_sid <= next_sid;
        next_sid <= next_sid + 8'd1;
        dtu_len_m1 <= 8'(dtu_words - 9'd1);
        words_left <= 8'(dtu_words - 9'd1);
        dtu_stamp <= sym_count;
        dtu_start <= ring_base;
        word_addr <= (ring_base == 10'(NEW_RING_WORDS - 1)) ? 10'd0 : ring_base + 10'd1;
        ring_base <= ring_base_sum;
      end

      // absorb a chunk
      if (absorb) begin
        residue <= residue_next;
        residue_bytes <= residue_bytes_next;
        residue_shift <= residue_bytes_next;
        dtu_bytes <= dtu_bytes + {7'd0, chunk_count};
        if (chunk_end) begin
          end_offset <= dtu_bytes + {7'd0, chunk_count};
        end
      end

      // pad: the first pad word carries the residue
      if (pad_emit) begin
        residue <= '0;
        residue_bytes <= '0;
        residue_shift <= '0;
      end

      if (word_emit) begin
        word_addr <= word_addr_next;
        words_left <= words_left - 8'd1;
      end

      // close
      // bytes past the end of a full DTU stay in the residue and open the
      // next DTU. A trailer that ends among them is that DTU's end offset
      if (close_now) begin
        dtu_open <= 1'b0;
        padding <= 1'b0;
        header_pending <= 1'b1;
        header_addr <= dtu_start;
        header_word[63:56] <= dtu_sid;
        header_word[55:48] <= dtu_len_m1;
        header_word[25:24] <= 2'(LINE);
        header_word[23:0] <= dtu_stamp;
        if (pad_emit) begin
          header_word[47:37] <= dtu_bytes;
          header_word[36:26] <= end_offset;
        end else begin
          header_word[47:37] <= full_bytes;
          header_word[36:26] <= (chunk_end && residue_bytes_next == 3'd0) ? full_bytes : end_offset;
        end
        dtu_bytes <= pad_emit ? 11'd0 : {8'd0, residue_bytes_next};
        end_offset <= (!pad_emit && chunk_end && residue_bytes_next != 3'd0) ? {8'd0, residue_bytes_next} : 11'd0;
      end else if (pad_start) begin
        padding <= 1'b1;
      end

      if (header_emit) begin
        header_pending <= 1'b0;
      end

      if (pad_start || nothing_to_close) begin
        close_pending <= 1'b0;
      end else if ((close_req && !padding) || (absorb && chunk_abort)) begin
        close_pending <= 1'b1;
      end
    end
  end

  // ring occupancy
  // the mapper reads at most one word a cycle, so a change of its pointer is
  // one word freed. Occupancy is counted because a full ring and an empty
  // ring show the same pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_used <= '0;
      rd_ptr_seen <= '0;
    end else if (flush) begin
      ring_used <= '0;
      rd_ptr_seen <= '0;
    end else begin
      rd_ptr_seen <= new_rd_ptr;
      ring_used <= ring_used + (open_now ? {1'b0, dtu_words} : 10'd0) - {9'd0, new_rd_ptr != rd_ptr_seen};
    end
  end

  // staging write register
  assign fw_req = write_valid && (queue_count != 5'(DRAM_QUEUE_WORDS));
  assign fw_addr = write_addr;
  assign fw_data = write_data;
  assign write_done = fw_grant && fw_req;
  assign header_done = write_done && write_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      write_header <= 1'b0;
    end else if (flush) begin
      write_valid <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      write_header <= 1'b0;
    end else if (header_emit) begin
      write_valid <= 1'b1;
      write_addr <= header_addr;
      write_data <= header_word;
      write_header <= 1'b1;
    end else if (word_emit) begin
      write_valid <= 1'b1;
      write_addr <= word_addr;
      write_data <= pad_emit ? {8'd0, residue} : merged[63:0];
      write_header <= 1'b0;
    end else if (write_done) begin
      write_valid <= 1'b0;
    end
  end

  // closed DTU events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_done <= 1'b0;
      new_done_words <= '0;
      alloc_valid <= 1'b0;
      alloc_sid <= '0;
      desc_req <= 1'b0;
      desc_sid <= '0;
      desc_len <= '0;
      cnt_dtus <= '0;
    end else if (flush) begin
      new_done <= 1'b0;
      new_done_words <= '0;
      alloc_valid <= 1'b0;
      alloc_sid <= '0;
      desc_req <= 1'b0;
      desc_sid <= '0;
      desc_len <= '0;
    end else begin
      new_done <= header_done;
      alloc_valid <= header_done;
      if (header_done) begin
        new_done_words <= {1'b0, write_data[55:48]} + 9'd1;
        alloc_sid <= write_data[63:56];
        desc_sid <= write_data[63:56];
        desc_len <= write_data[55:48];
        desc_req <= 1'b1;
        cnt_dtus <= cnt_dtus + 16'd1;
      end else if (desc_ack) begin
        desc_req <= 1'b0;
      end
    end
  end

  // dram queue
  // the head is a register of its own so that the shared side reads it
  // without a multiplexer in front
  logic [64:0]           queue_mem [MEM_WORDS];
  logic [QUEUE_BITS-1:0] queue_wr_ptr;
  logic [QUEUE_BITS-1:0] queue_rd_ptr;
  logic [1:0]            queue_headers;
  logic                  head_valid;
  logic                  queue_push;
  logic                  queue_pop;
  logic                  mem_empty;
  logic                  push_to_head;
  logic [64:0]           queue_head_next;

  // the pointers stop at MEM_WORDS - 1, so the last index never reads
  assign queue_head_next = (queue_rd_ptr < QUEUE_BITS'(MEM_WORDS)) ? queue_mem[queue_rd_ptr] : '0;
  assign queue_push = write_done;
  assign queue_pop = dq_pop && head_valid;
  assign mem_empty = (queue_count == {4'd0, head_valid});
  assign push_to_head = queue_push && mem_empty && (!head_valid || queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < MEM_WORDS; index++) begin
        queue_mem[index] <= '0;
      end
    end else if (queue_push && !push_to_head) begin
      queue_mem[queue_wr_ptr] <= {write_header, write_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      dq_data <= '0;
      dq_header <= 1'b0;
      queue_wr_ptr <= '0;
      queue_rd_ptr <= '0;
      queue_count <= '0;
      queue_headers <= '0;
    end else if (flush) begin
      head_valid <= 1'b0;
      dq_data <= '0;
      dq_header <= 1'b0;
      queue_wr_ptr <= '0;
      queue_rd_ptr <= '0;
      queue_count <= '0;
      queue_headers <= '0;
    end else begin
      queue_count <= queue_count + {4'd0, queue_push} - {4'd0, queue_pop};
      queue_headers <= queue_headers + {1'b0, queue_push && write_header} - {1'b0, queue_pop && dq_header};

      if (push_to_head) begin
        head_valid <= 1'b1;
        dq_data <= write_data;
        dq_header <= write_header;
      end else if (queue_pop) begin
        head_valid <= !mem_empty;
        {dq_header, dq_data} <= queue_head_next;
      end

      if (queue_pop && !mem_empty) begin
        queue_rd_ptr <= (queue_rd_ptr == QUEUE_BITS'(MEM_WORDS - 1)) ? '0 : queue_rd_ptr + 1'b1;
      end
      if (queue_push && !push_to_head) begin
        queue_wr_ptr <= (queue_wr_ptr == QUEUE_BITS'(MEM_WORDS - 1)) ? '0 : queue_wr_ptr + 1'b1;
      end
    end
  end

  assign dq_valid = head_valid;
  assign dq_words = queue_count;
  assign dq_has_header = (queue_headers != 2'd0);

  // status toward the mapper and the gate
  logic [10:0] held_words;

  assign open_dtu = (dtu_open && dtu_bytes != 11'd0) || (residue_bytes != 3'd0) || chunk_valid || fetch_valid || !buffer_empty;
  assign framer_busy = !buffer_empty || fetch_valid || chunk_valid || write_valid || header_pending || desc_req
                     || (queue_count != 5'd0) || padding || close_pending;
  assign held_words = {1'b0, ring_used} + 11'(FRAMER_BUFFER_WORDS) - {6'd0, buffer_free}
                    + {10'd0, fetch_valid} + {10'd0, chunk_valid} + {10'd0, residue_bytes != 3'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_room <= 1'b0;
    end else if (flush) begin
      line_room <= 1'b0;
    end else begin
      line_room <= (held_words <= 11'(ROOM_LIMIT));
    end
  end

  // the ingress never sends an abort together with words
  assert property (@(posedge clk) !(ing_abort && (ing_wr != 2'b00)));
  assert property (@(posedge clk) {3'd0, buffer_writes} <= buffer_free);

endmodule
