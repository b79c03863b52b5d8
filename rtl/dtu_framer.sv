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
  input  logic             ing_stop,
  input  logic             ing_discard,
  output logic [4:0]       line_space,
  output logic             line_room,
  output logic             framer_busy,

  // symbol plan
  input  logic [8:0]       dtu_words,
  input  logic [23:0]      sym_count,
  input  logic [11:0]      start_due,
  input  logic             close_req,
  input  logic [10:0]      close_room,
  input  logic             lane_short,
  input  logic [10:0]      next_room,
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
  output logic [127:0]     dq_data,
  output logic             dq_two,
  output logic             dq_header,
  output logic [4:0]       dq_words,
  output logic             dq_has_header,
  input  logic             dq_pop,

  output logic [15:0]      cnt_dtus
);

  localparam int BUFFER_BITS = $clog2(FRAMER_BUFFER_WORDS);
  localparam int QUEUE_ENTRIES = DRAM_QUEUE_WORDS / 2;
  localparam int MEM_ENTRIES = QUEUE_ENTRIES - 1;
  localparam int QUEUE_BITS = $clog2(MEM_ENTRIES);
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
  logic         stop_pending;
  logic         stop_close;
  logic         packet_open;
  logic         input_quiet;

  // new ring
  logic [9:0]   ring_base;
  logic [9:0]   ring_used;
  logic [9:0]   rd_ptr_seen;
  logic         emit_seen;
  logic         ring_space;
  logic         pad_room;
  logic         pad_fits;

  // header held until its write slot
  logic         header_pending;
  logic [63:0]  header_word;
  logic [9:0]   header_addr;

  // staging write register
  logic         write_valid;
  logic [9:0]   write_addr;
  logic [63:0]  write_data;
  logic         write_header;
  logic         write_last;
  logic         write_done;
  logic         header_done;

  // dram queue fill, in words and in entries
  logic [4:0]   queue_count;
  logic [3:0]   entry_count;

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

  // a DTU takes ring words one at a time, its header slot at the open and
  // each payload or pad word as it is written, so a full ring stops only the
  // word that finds it full
  assign ring_space = (ring_used != 10'(NEW_RING_WORDS)) && !(emit_seen && ring_used == 10'(NEW_RING_WORDS - 1));

  assign closing_word = (words_left == 8'd1);
  assign header_emit = header_pending && !write_valid && !desc_req;
  assign absorb = chunk_valid && dtu_open && !padding && !header_pending && (!emit || (!write_valid && ring_space));
  assign pad_emit = padding && !header_pending && !write_valid && ring_space;
  assign word_emit = (absorb && emit) || pad_emit;
  assign close_now = word_emit && closing_word;
  assign open_now = !dtu_open && (chunk_valid || residue_bytes != 3'd0) && ring_space;

  // a close asked by the mapper pads the DTU open at that edge, and only when
  // no packet is arriving, and the ring keeps room for a packet after the
  // padding or the symbol that starts frees at least as many ring words as
  // the padding takes. Padding stops the packer for up to two cycles a word,
  // which on a busy line would hold the ingress FIFO head for every line,
  // while the arriving data fills the DTU anyway. A lane that runs short
  // while the line's packet is being dropped at ingress also has its DTU
  // padded, because no word of that line arrives before the packet's end
  assign pad_fits = pad_room || ({3'd0, words_left} <= close_room);
  assign input_quiet = !packet_open && buffer_empty && !fetch_valid && !chunk_valid;
  assign pad_start = (close_pending || ((close_req || (lane_short && ing_discard)) && pad_fits && input_quiet)) && dtu_open && (dtu_bytes != 11'd0)
                     && !padding && !close_now;
  assign nothing_to_close = !dtu_open && (residue_bytes == 3'd0) && !chunk_valid && !fetch_valid && buffer_empty;
  assign chunk_take = absorb;
  assign stop_close = stop_pending && buffer_empty && !fetch_valid && !chunk_valid;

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
      end else if ((stop_close && !padding) || (absorb && chunk_abort)) begin
        close_pending <= 1'b1;
      end
    end
  end

  // a packet whose last word has not come yet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (flush || ing_abort) begin
      packet_open <= 1'b0;
    end else if (ing_wr[1]) begin
      packet_open <= !ing_last[1];
    end else if (ing_wr[0]) begin
      packet_open <= !ing_last[0];
    end
  end

  // a line that stopped pads its open DTU once the words ahead of the stop
  // have reached the packer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_pending <= 1'b0;
    end else if (flush) begin
      stop_pending <= 1'b0;
    end else if (ing_stop) begin
      stop_pending <= 1'b1;
    end else if (stop_close) begin
      stop_pending <= 1'b0;
    end
  end

  // ring occupancy
  // the mapper reads at most one word a cycle, so a change of its pointer is
  // one word freed. Occupancy is counted because a full ring and an empty
  // ring show the same pointers. A written word is counted one edge late,
  // through emit_seen, to keep the byte packer's decision off the counter.
  // Two words are never emitted in consecutive cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_used <= '0;
      rd_ptr_seen <= '0;
      emit_seen <= 1'b0;
    end else if (flush) begin
      ring_used <= '0;
      rd_ptr_seen <= '0;
      emit_seen <= 1'b0;
    end else begin
      rd_ptr_seen <= new_rd_ptr;
      emit_seen <= word_emit;
      ring_used <= ring_used + {9'd0, open_now} + {9'd0, emit_seen} - {9'd0, new_rd_ptr != rd_ptr_seen};
    end
  end

  // staging write register
  assign fw_req = write_valid && (entry_count != 4'(QUEUE_ENTRIES));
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
      write_last <= 1'b0;
    end else if (flush) begin
      write_valid <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      write_header <= 1'b0;
      write_last <= 1'b0;
    end else if (header_emit) begin
      write_valid <= 1'b1;
      write_addr <= header_addr;
      write_data <= header_word;
      write_header <= 1'b1;
      write_last <= 1'b0;
    end else if (word_emit) begin
      write_valid <= 1'b1;
      write_addr <= word_addr;
      write_data <= pad_emit ? {8'd0, residue} : merged[63:0];
      write_header <= 1'b0;
      write_last <= closing_word;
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
  // an entry holds two payload words, or one: the last payload word of a DTU,
  // or its header. Two words an entry let the shared side move up to two
  // words a cycle. The head is a register of its own so that the shared side
  // reads it without a multiplexer in front
  typedef struct packed {
    logic         header;
    logic         two;
    logic [127:0] data;
  } entry_t;

  entry_t                queue_mem [MEM_ENTRIES];
  logic [QUEUE_BITS-1:0] queue_wr_ptr;
  logic [QUEUE_BITS-1:0] queue_rd_ptr;
  logic [1:0]            queue_headers;
  logic                  head_valid;
  logic                  pair_valid;
  logic [63:0]           pair_word;
  entry_t                push_entry;
  logic                  queue_push;
  logic                  queue_pop;
  logic                  mem_empty;
  logic                  push_to_head;
  entry_t                queue_head_next;

  // a payload word waits for its partner, except the last one of its DTU
  assign queue_push = write_done && (write_header || write_last || pair_valid);
  assign push_entry = '{header: write_header, two: pair_valid,
                        data: pair_valid ? {write_data, pair_word} : {64'd0, write_data}};

  // the pointers stop at MEM_ENTRIES - 1, so the last index never reads
  assign queue_head_next = (queue_rd_ptr < QUEUE_BITS'(MEM_ENTRIES)) ? queue_mem[queue_rd_ptr] : '0;
  assign queue_pop = dq_pop && head_valid;
  assign mem_empty = (entry_count == {3'd0, head_valid});
  assign push_to_head = queue_push && mem_empty && (!head_valid || queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_word <= '0;
    end else if (flush) begin
      pair_valid <= 1'b0;
      pair_word <= '0;
    end else if (write_done && !write_header) begin
      pair_valid <= !pair_valid && !write_last;
      pair_word <= write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < MEM_ENTRIES; index++) begin
        queue_mem[index] <= '0;
      end
    end else if (queue_push && !push_to_head) begin
      queue_mem[queue_wr_ptr] <= push_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      dq_data <= '0;
      dq_two <= 1'b0;
      dq_header <= 1'b0;
      queue_wr_ptr <= '0;
      queue_rd_ptr <= '0;
      queue_count <= '0;
      entry_count <= '0;
      queue_headers <= '0;
    end else if (flush) begin
      head_valid <= 1'b0;
      dq_data <= '0;
      dq_two <= 1'b0;
      dq_header <= 1'b0;
      queue_wr_ptr <= '0;
      queue_rd_ptr <= '0;
      queue_count <= '0;
      entry_count <= '0;
      queue_headers <= '0;
    end else begin
      queue_count <= queue_count + (queue_push ? {3'd0, pair_valid, !pair_valid} : 5'd0)
                   - (queue_pop ? {3'd0, dq_two, !dq_two} : 5'd0);
      entry_count <= entry_count + {3'd0, queue_push} - {3'd0, queue_pop};
      queue_headers <= queue_headers + {1'b0, queue_push && write_header} - {1'b0, queue_pop && dq_header};

      if (push_to_head) begin
        head_valid <= 1'b1;
        {dq_header, dq_two, dq_data} <= push_entry;
      end else if (queue_pop) begin
        head_valid <= !mem_empty;
        {dq_header, dq_two, dq_data} <= queue_head_next;
      end

      if (queue_pop && !mem_empty) begin
        queue_rd_ptr <= (queue_rd_ptr == QUEUE_BITS'(MEM_ENTRIES - 1)) ? '0 : queue_rd_ptr + 1'b1;
      end
      if (queue_push && !push_to_head) begin
        queue_wr_ptr <= (queue_wr_ptr == QUEUE_BITS'(MEM_ENTRIES - 1)) ? '0 : queue_wr_ptr + 1'b1;
      end
    end
  end

  assign dq_valid = head_valid;
  assign dq_words = queue_count;
  assign dq_has_header = (queue_headers != 2'd0);

  // status toward the mapper and the gate
  // work that waits for ring words is not busy: the mapper frees them only
  // in a symbol, which keeps the gate open by itself. Words in the DRAM queue
  // keep the gate open through store_busy once they make a burst
  logic        input_work;
  logic [10:0] held_words;
  logic [10:0] pad_words;
  logic [10:0] pad_reserved;
  logic [10:0] room_limit;
  logic [7:0]  short_half;

  assign open_dtu = (dtu_open && dtu_bytes != 11'd0) || (residue_bytes != 3'd0) || chunk_valid || fetch_valid || !buffer_empty;
  assign input_work = !buffer_empty || fetch_valid || chunk_valid || padding || close_pending || stop_pending;
  assign framer_busy = (input_work && ring_space) || write_valid || header_pending || desc_req;

  // room for a packet of the maximum size: its words, a header for each DTU
  // it opens, and the padding of a close in progress. DTUs shorter than 25
  // words need more headers than ADMIT_WORDS allows for
  assign held_words = {1'b0, ring_used} + {10'd0, emit_seen} + 11'(FRAMER_BUFFER_WORDS) - {6'd0, buffer_free}
                    + {10'd0, fetch_valid} + {10'd0, chunk_valid} + {10'd0, residue_bytes != 3'd0};
  assign pad_words = dtu_open ? {3'd0, words_left} : 11'd0;
  assign pad_reserved = (padding || close_pending || stop_pending) ? pad_words : 11'd0;
  assign short_half = 8'((9'd26 - dtu_words) >> 1);
  assign room_limit = (dtu_words < 9'd26) ? 11'(ROOM_LIMIT) - {3'd0, short_half} : 11'(ROOM_LIMIT);

  // room before the next symbol: the words a packet can bring before the
  // expected start, a burst of one input buffer and then 3/8 word per cycle,
  // must fit now, and that symbol's first reads free the rest
  logic [11:0] room_now;
  logic        next_admit;
  assign room_now = (held_words + pad_reserved + 11'(FRAMER_BUFFER_WORDS) >= 11'(NEW_RING_WORDS - 1)) ? 12'd0
                  : 12'(11'(NEW_RING_WORDS - 1) - held_words - pad_reserved - 11'(FRAMER_BUFFER_WORDS));
  assign next_admit = (next_room != 11'd0) && (held_words + pad_reserved <= room_limit + next_room)
                      && ({room_now, 3'b000} >= 15'(start_due) * 15'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_room <= 1'b0;
      pad_room <= 1'b0;
    end else if (flush) begin
      line_room <= 1'b0;
      pad_room <= 1'b0;
    end else begin
      line_room <= (held_words + pad_reserved <= room_limit) || next_admit;
      pad_room <= (held_words + pad_words <= room_limit);
    end
  end

  // a packet is refused only when neither the ring nor the first reads of
  // the next symbol give it room
  a_room_before_symbol: assert property (@(posedge clk) disable iff (!rst_n || flush)
    next_admit |=> line_room);

  // the ingress never sends an abort together with words
  assert property (@(posedge clk) !(ing_abort && (ing_wr != 2'b00)));
  assert property (@(posedge clk) {3'd0, buffer_writes} <= buffer_free);

endmodule
