package dtu_ref_pkg;

  localparam int LINES = 4;
  localparam int SYMBOL_CYCLES = 2208;

  // window entries of the configuration under test
`ifdef DTU_TX_W64
  localparam int ACK_WINDOW = 64;
`else
  localparam int ACK_WINDOW = 48;
`endif

  int errors = 0;
  int checks = 0;

  int printed = 0;
  int kind_count[string];

  // print the first few errors of each kind, told apart by their words without digits
  function automatic void fail(string message);
    string kind;
    string token;
    bit    digits;
    kind = "";
    token = "";
    digits = 0;
    for (int c = 0; c <= message.len(); c++) begin
      if (c == message.len() || message[c] == " ") begin
        if (!digits)
          kind = {kind, token, " "};
        token = "";
        digits = 0;
      end else begin
        token = {token, message.substr(c, c)};
        if (message[c] >= "0" && message[c] <= "9")
          digits = 1;
      end
    end
    errors++;
    if (!kind_count.exists(kind))
      kind_count[kind] = 0;
    kind_count[kind]++;
    if (kind_count[kind] <= 3 && printed < 60) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
      printed++;
    end
  endfunction

  // packet contents
  // Bytes 0 and 1 carry the sequence number (13 bits), so a packet is
  // identified from its first two bytes. Every payload byte differs from the
  // low byte of its own index, so an abort trailer is told apart from payload
  // with one byte of lookahead.
  function automatic byte unsigned packet_byte(int line, int seq, int index);
    int unsigned hash;
    byte unsigned value;
    if (index == 0)
      return byte'(seq & 'h7f);
    if (index == 1)
      return byte'('h40 | ((seq >> 7) & 'h3f));
    hash = (seq * 32'd2654435761) ^ (index * 32'd40503) ^ (line * 32'd97);
    hash = hash ^ (hash >> 13);
    value = byte'((hash >> 5) & 'h7f);
    if (value == byte'(index & 'hff))
      value = value ^ 8'h01;
    return value;
  endfunction

  // time of the B response to each dtu's header write, and of its first
  // payload word
  longint header_b_time[LINES][256];
  longint payload_begun[LINES][256];

  typedef struct {
    longint start;
    int     bytes;
    int     end_offset;
    int     seen_end;
    int     sid;
    int     timestamp;
  } dtu_record_t;

  typedef struct {
    int sid;
    bit replay;
    int first_period;
    int last_period;
  } received_t;

  typedef struct {
    int          line;
    int          sid;
    int          count;
    bit [31:0]   bitmap;
  } ack_word_t;

  class line_ref;
    int line;

    // offered packets, by sequence number
    int       packet_bytes[$];
    int       packet_symcount[$];
    byte      packet_state[$];

    // byte stream parse
    byte unsigned stream[$];
    longint   stream_base;
    int       current_seq;
    int       current_index;
    int       last_seq;
    int       aborts_allowed;
    int       delivered;
    int       aborted;
    int       dropped;
    dtu_record_t records[$];

    // dtu length, and new dtus of the old length started after a change
    int       length_now;
    int       length_before;
    bit       length_now_seen;
    realtime  length_change_time;
    int       old_after_change;

    // new dtus and replays seen on the lane
    int       next_sid;
    int       new_dtus;
    int       replays_seen;
    int       replay_words;
    int       last_timestamp;
    int       split_dtus;
    bit [63:0] original[256][256];
    int       original_length[256];

    // far end
    received_t received[$];
    bit       nack_pending[256];
    int       replay_count[256];
    bit       force_nack[256];
    bit       duplicate[256];
    int       nack_permille;
    int       lost_period;
    bit       ack_hold;
    bit       nack_enable;
    int       retry_limit;
    int       expected_failed;
    int       expected_replays;
    int       nacks_sent;
    bit       replay_check;
    int       ack_batches;
    int       expire_bound;
    int       window;
    realtime  nack_block_from;
    realtime  nack_block_to;

    function new(int index);
      line = index;
      packet_bytes.delete();
      packet_symcount.delete();
      packet_state.delete();
      aborts_allowed = 0;
      delivered = 0;
      aborted = 0;
      dropped = 0;
      new_dtus = 0;
      replays_seen = 0;
      replay_words = 0;
      split_dtus = 0;
      ack_hold = 0;
      nack_enable = 0;
      expected_failed = 0;
      expected_replays = 0;
      nacks_sent = 0;
      ack_batches = 0;
      expire_bound = 0;
      window = ACK_WINDOW;
      nack_block_from = 0;
      nack_block_to = 0;
      for (int s = 0; s < 256; s++)
        force_nack[s] = 0;
      retry_limit = 2;
      nack_permille = 0;
      lost_period = -1;
      replay_check = 1;
      length_now = 256;
      length_before = 256;
      length_change_time = -1;
      old_after_change = 0;
      last_seq = -1;
      current_seq = -1;
      restart();
    endfunction

    function void restart();
      stream.delete();
      stream_base = 0;
      current_seq = -1;
      current_index = 0;
      records.delete();
      next_sid = 0;
      last_timestamp = 0;
      received.delete();
      length_now_seen = 0;
      for (int s = 0; s < 256; s++) begin
        original_length[s] = 0;
        nack_pending[s] = 0;
        replay_count[s] = 0;
        duplicate[s] = 0;
      end
    endfunction

    function void set_length(int words);
      if (words != length_now) begin
        length_before = length_now;
        length_now = words;
        length_now_seen = 0;
        length_change_time = $realtime;
        old_after_change = 0;
      end
    endfunction

    // ingress side

    function int add_packet(int bytes);
      packet_bytes.push_back(bytes);
      packet_symcount.push_back(0);
      packet_state.push_back(0);
      return packet_bytes.size() - 1;
    endfunction

    function void packet_accepted(int seq, int symcount);
      packet_symcount[seq] = symcount;
    endfunction

    // byte stream

    function void dtu_payload(int sid, int timestamp, int bytes, int end_offset,
                              input bit [63:0] words[$]);
      dtu_record_t record;
      record.start = stream_base + stream.size();
      record.bytes = bytes;
      record.end_offset = end_offset;
      record.seen_end = 0;
      record.sid = sid;
      record.timestamp = timestamp;
      records.push_back(record);
      for (int k = 0; k < bytes; k++)
        stream.push_back(byte'(words[1 + k / 8] >> (8 * (k % 8))));
      parse();
    endfunction

    function void trailer_end(longint position);
      foreach (records[r])
        if (position > records[r].start && position <= records[r].start + records[r].bytes)
          records[r].seen_end = int'(position - records[r].start);
    endfunction

    function void retire_records();
      while (records.size() > 0 && stream_base >= records[0].start + records[0].bytes) begin
        if (records[0].seen_end != records[0].end_offset)
          fail($sformatf("line %0d sid %0d: end offset %0d, stream gives %0d",
                         line, records[0].sid, records[0].end_offset, records[0].seen_end));
        checks++;
        void'(records.pop_front());
      end
    endfunction

    function void consume(int count);
      for (int k = 0; k < count; k++)
        void'(stream.pop_front());
      stream_base += count;
    endfunction

    function void check_timestamp_at_start(int seq);
      foreach (records[r])
        if (records[r].start == stream_base && seq >= 0 && seq < packet_symcount.size())
          if (records[r].timestamp < (packet_symcount[seq] & 'hffffff))
            fail($sformatf("line %0d sid %0d: time stamp %0d before its packet arrived (%0d)",
                           line, records[r].sid, records[r].timestamp, packet_symcount[seq]));
    endfunction

    function void parse();
      int expected;
      int seq;
      int length;
      forever begin
        if (current_seq < 0) begin
          if (stream.size() < 2)
            break;
          if (stream[1] == 8'h80 && stream[0] == 8'h00) begin
            if (aborts_allowed <= 0)
              fail($sformatf("line %0d: empty aborted packet where none may be", line));
            aborts_allowed--;
            aborted++;
            consume(2);
            trailer_end(stream_base);
            retire_records();
            continue;
          end
          seq = (stream[0] & 'h7f) | ((stream[1] & 'h3f) << 7);
          if ((stream[1] & 8'hc0) != 8'h40 || seq <= last_seq || seq >= packet_bytes.size()) begin
            fail($sformatf("line %0d: stream at byte %0d does not start a packet (%02x %02x, last packet %0d)",
                           line, stream_base, stream[0], stream[1], last_seq));
            stream.delete();
            current_seq = -2;
            break;
          end
          for (int s = last_seq + 1; s < seq; s++) begin
            packet_state[s] = 3;
            dropped++;
          end
          check_timestamp_at_start(seq);
          current_seq = seq;
          current_index = 0;
          last_seq = seq;
        end
        if (current_seq == -2)
          break;
        length = packet_bytes[current_seq];

        // payload bytes
        while (current_index < length && stream.size() >= 1) begin
          expected = packet_byte(line, current_seq, current_index);
          if (stream[0] != expected)
            break;
          if (current_index > 0)
            check_timestamp_at_start(current_seq);
          consume(1);
          current_index++;
          retire_records();
        end
        if (stream.size() < 2)
          break;

        // trailer
        if (stream[0] == byte'(current_index & 'hff) && stream[1] == byte'(current_index >> 8)
            && current_index == length) begin
          packet_state[current_seq] = 1;
          delivered++;
        end else if (stream[0] == byte'(current_index & 'hff)
                     && stream[1] == byte'('h80 | (current_index >> 8))) begin
          if (aborts_allowed <= 0)
            fail($sformatf("line %0d: packet %0d aborted after %0d of %0d bytes where no abort may be",
                           line, current_seq, current_index, length));
          aborts_allowed--;
          packet_state[current_seq] = 2;
          aborted++;
        end else begin
          fail($sformatf("line %0d: packet %0d byte %0d of %0d is %02x %02x, expected %02x",
                         line, current_seq, current_index, length, stream[0], stream[1],
                         packet_byte(line, current_seq, current_index)));
          stream.delete();
          current_seq = -2;
          break;
        end
        consume(2);
        trailer_end(stream_base);
        retire_records();
        current_seq = -1;
        checks++;
      end
    endfunction

    // lane side

    function void dtu_received(input bit [63:0] words[$], input int symcount,
                               input int first_period, input int last_period, input realtime start_time);
      int sid;
      int length;
      int bytes;
      int end_offset;
      int header_line;
      int timestamp;
      received_t entry;
      sid = int'(words[0][63:56]);
      length = int'(words[0][55:48]) + 1;
      bytes = int'(words[0][47:37]);
      end_offset = int'(words[0][36:26]);
      header_line = int'(words[0][25:24]);
      timestamp = int'(words[0][23:0]);
      entry.sid = sid;
      entry.first_period = first_period;
      entry.last_period = last_period;

      if (sid != next_sid) begin
        if (original_length[sid] == 0) begin
          fail($sformatf("line %0d: dtu sid %0d is neither the next new sid (%0d) nor one sent before",
                         line, sid, next_sid));
          return;
        end
        if (!nack_pending[sid])
          fail($sformatf("line %0d: replay of sid %0d that was not lost", line, sid));
        nack_pending[sid] = 0;
        replay_count[sid]++;
        if (words.size() != original_length[sid])
          fail($sformatf("line %0d: replay of sid %0d has %0d words, first sending had %0d",
                         line, sid, words.size(), original_length[sid]));
        else
          foreach (words[w])
            if (words[w] != original[sid][w]) begin
              fail($sformatf("line %0d: replay of sid %0d word %0d is %016x, first sending had %016x",
                             line, sid, w, words[w], original[sid][w]));
              break;
            end
        replays_seen++;
        replay_words += words.size();
        if (first_period != last_period)
          split_dtus++;
        entry.replay = 1;
        checks++;
        // the far end already holds an acknowledged copy and discards this one
        if (duplicate[sid]) begin
          duplicate[sid] = 0;
          return;
        end
        received.push_back(entry);
        return;
      end

      // new dtu header
      if (header_line != line)
        fail($sformatf("line %0d sid %0d: header line field %0d", line, sid, header_line));
      if (length == length_now)
        length_now_seen = 1;
      else if (length_now_seen || length != length_before)
        fail($sformatf("line %0d sid %0d: length %0d, allocation gives %0d", line, sid, length, length_now));
      else if (length_change_time >= 0 && start_time > length_change_time)
        old_after_change++;
      if (bytes < 1 || bytes > (length - 1) * 8)
        fail($sformatf("line %0d sid %0d: payload byte count %0d for length %0d", line, sid, bytes, length));
      if (end_offset > bytes)
        fail($sformatf("line %0d sid %0d: end offset %0d beyond %0d payload bytes", line, sid, end_offset, bytes));
      if (timestamp < last_timestamp || timestamp > (symcount & 'hffffff))
        fail($sformatf("line %0d sid %0d: time stamp %0d outside %0d to %0d",
                       line, sid, timestamp, last_timestamp, symcount));
      last_timestamp = timestamp;
      for (int k = bytes; k < (length - 1) * 8; k++)
        if (words[1 + k / 8][8 * (k % 8) +: 8] != 0) begin
          fail($sformatf("line %0d sid %0d: padding byte %0d is not zero", line, sid, k));
          break;
        end

      for (int w = 0; w < words.size() && w < 256; w++)
        original[sid][w] = words[w];
      original_length[sid] = words.size();
      nack_pending[sid] = 0;
      replay_count[sid] = 0;
      next_sid = (next_sid + 1) % 256;
      new_dtus++;
      if (first_period != last_period)
        split_dtus++;
      entry.replay = 0;
      received.push_back(entry);
      dtu_payload(sid, timestamp, bytes, end_offset, words);
      checks++;
    endfunction

    // far end: acknowledge everything received since the last batch
    function void build_acks(ref ack_word_t acks[$], input bit include_replays = 1);
      ack_word_t word;
      bit        open;
      bit        lost;
      open = 0;
      if (ack_hold)
        return;
      if (replay_check)
        for (int s = 0; s < 256; s++)
          if (nack_pending[s])
            fail($sformatf("line %0d: lost sid %0d was not replayed before the next acknowledgement",
                           line, s));
      count_expiry();
      foreach (received[r]) begin
        lost = 0;
        if (nack_enable) begin
          if (force_nack[received[r].sid])
            lost = 1;
          if (lost_period >= 0 && received[r].first_period <= lost_period
              && received[r].last_period >= lost_period)
            lost = 1;
          if (nack_permille > 0 && $urandom_range(999) < nack_permille)
            lost = 1;
          // a dtu whose write may have been lost to a reset, or ran across
          // it, is never replayed
          if (nack_block_to > 0 && (header_b_time[line][received[r].sid] < 0
              || (header_b_time[line][received[r].sid] >= nack_block_from
                  && payload_begun[line][received[r].sid] <= nack_block_to)))
            lost = 0;
        end
        if (lost) begin
          nacks_sent++;
          if (replay_count[received[r].sid] < retry_limit) begin
            nack_pending[received[r].sid] = 1;
            expected_replays++;
          end else begin
            expected_failed++;
          end
        end
        if (open && (received[r].replay || word.count == 32
                     || received[r].sid != ((word.sid + word.count) % 256))) begin
          acks.push_back(word);
          open = 0;
        end
        if (!open) begin
          word.line = line;
          word.sid = received[r].sid;
          word.count = 0;
          word.bitmap = '0;
          open = 1;
        end
        word.bitmap[word.count] = !lost;
        word.count++;
        if (received[r].replay) begin
          acks.push_back(word);
          open = 0;
        end
      end
      if (open)
        acks.push_back(word);
      received.delete();
      ack_batches++;
    endfunction

    // keep a dtu out of the next batch, to answer it on its own later
    function bit withhold(int sid);
      foreach (received[r])
        if (received[r].sid == sid && !received[r].replay) begin
          received.delete(r);
          return 1;
        end
      return 0;
    endfunction

    // an ack word for one dtu
    function ack_word_t single_ack(int sid, bit acknowledged);
      ack_word_t word;
      word.line = line;
      word.sid = sid;
      word.count = 1;
      word.bitmap = 32'(acknowledged);
      if (!acknowledged) begin
        nacks_sent++;
        if (replay_count[sid] < retry_limit) begin
          nack_pending[sid] = 1;
          expected_replays++;
        end else begin
          expected_failed++;
        end
      end
      return word;
    endfunction

    // every dtu closed between two batches holds a window entry until the second
    function void count_expiry();
      int fresh;
      fresh = 0;
      foreach (received[r])
        if (!received[r].replay)
          fresh++;
      if (fresh > window)
        expire_bound += fresh - window;
    endfunction

    function bit replays_outstanding();
      for (int s = 0; s < 256; s++)
        if (nack_pending[s])
          return 1;
      return 0;
    endfunction

    // packets after the last one seen were dropped once the stream has ended
    function void drop_tail();
      for (int s = last_seq + 1; s < packet_bytes.size(); s++) begin
        packet_state[s] = 3;
        dropped++;
      end
      last_seq = packet_bytes.size() - 1;
    endfunction
  endclass

  line_ref lines[LINES];

  // symbol timing as the south driver gave it
  int symcount;
  int period_index;
  localparam int PERIODS = 512;
  int period_words[PERIODS][LINES];
  int period_start_cycle[PERIODS];
  int period_dtu_words[PERIODS][LINES];
  int period_idle_words[PERIODS][LINES];
  bit period_downstream[PERIODS];
  bit period_measured[PERIODS];

  longint base_allowed[$];

  // LINE_CTRL in force from the start of each period, by line
  localparam byte LINE_ON = 0;
  localparam byte LINE_DISABLED = 1;
  localparam byte LINE_LOW_POWER = 2;
  byte period_line_state[PERIODS][LINES];

  // a line enabled again while its flush may still run returns at a later boundary
  bit  period_return_open[PERIODS][LINES];

  function automatic bit line_off(int p, int k);
    return p >= 0 && p < PERIODS && period_line_state[p][k] != LINE_ON;
  endfunction

  // after the symbol of the boundary at which a line goes off, its lane is silent
  function automatic bit lane_silent(int p, int k);
    return line_off(p, k) && (p == 0 || line_off(p - 1, k));
  endfunction

  function automatic bit lane_optional(int p, int k);
    return p >= 0 && p < PERIODS && period_return_open[p][k];
  endfunction

  // the period in which the line's present run of off periods began
  function automatic int off_since(int p, int k);
    while (p > 0 && line_off(p - 1, k))
      p--;
    return p;
  endfunction

  function automatic void model_init();
    for (int k = 0; k < LINES; k++)
      lines[k] = new(k);
    errors = 0;
    checks = 0;
    printed = 0;
    kind_count.delete();
    symcount = 0;
    period_index = -1;
    base_allowed.delete();
    for (int p = 0; p < PERIODS; p++) begin
      period_start_cycle[p] = 0;
      period_downstream[p] = 0;
      period_measured[p] = 0;
      for (int k = 0; k < LINES; k++) begin
        period_line_state[p][k] = LINE_ON;
        period_return_open[p][k] = 0;
        period_words[p][k] = 0;
        period_dtu_words[p][k] = 0;
        period_idle_words[p][k] = 0;
      end
    end
    for (int k = 0; k < LINES; k++)
      for (int s = 0; s < 256; s++) begin
        header_b_time[k][s] = -1;
        payload_begun[k][s] = -1;
      end
  endfunction

  function automatic bit base_ok(longint base);
    foreach (base_allowed[b])
      if (base_allowed[b] == base)
        return 1;
    return 0;
  endfunction

endpackage
