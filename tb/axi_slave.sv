`timescale 1ns/1ps

module axi_slave
  import dtu_ref_pkg::*;
(
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        rst_sym_n,
  input  logic        active,
  input  logic [3:0]  axi_awid,
  input  logic [31:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic [2:0]  axi_awsize,
  input  logic [1:0]  axi_awburst,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  input  logic        axi_wlast,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [3:0]  axi_bid,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [3:0]  axi_arid,
  input  logic [31:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready
);

  typedef struct {
    longint     address;
    int         length;
    int         id;
    int         beat;
    longint     due;
    bit         error;
    bit         flushed;
    bit         stale;
  } burst_t;

  // bursts issued before a clk_sym flush reached this side finish with
  // zero data for the flushed words, so this many cycles after rst_sym_n
  localparam int FLUSH_CYCLES = 16;

  // at most this many bursts accepted on AW without a W beat
  localparam int AW_AHEAD = 2;

  // knobs
  int          ready_permille;
  int          response_delay;
  int          b_errors[LINES];
  int          r_errors[LINES];
  realtime     disturbed_until;
  bit          b_stall;
  longint      b_hold_slot[LINES];
  bit          stale_errors;

  // read data after least to most clk_mem cycles when most is above 0, and
  // awready held low while aw_hold is set
  int          read_latency_least;
  int          read_latency_most;
  bit          aw_hold;

  // dram and slots
  bit [63:0]   memory[longint];
  int          slot_payload[longint];
  bit          slot_complete[longint];
  realtime     slot_begun[longint];

  // replay reads by line and sid
  int          header_reads[LINES][256];
  int          read_words[LINES][256];
  int          read_beats[LINES][256];
  realtime     first_read_time[LINES][256];
  realtime     header_write_time[LINES][256];
  int          stale_bursts;
  int          writes_total;
  int          reads_total;
  int          errors_sent[LINES];

  burst_t      write_queue[$];
  burst_t      b_queue[$];
  burst_t      read_queue[$];
  int          b_index;
  longint      mem_cycle;
  longint      flush_until;
  int          flushed_bursts;
  bit          w_open;
  bit          in_reset;
  bit          aw_stall;
  bit          w_stall;
  bit          ar_stall;
  logic [31:0] aw_held_address;
  logic [63:0] w_held_data;
  logic [31:0] ar_held_address;

  initial begin
    ready_permille = 1000;
    response_delay = 4;
    disturbed_until = 0;
    b_stall = 0;
    stale_errors = 0;
    read_latency_least = 0;
    read_latency_most = 0;
    aw_hold = 0;
    stale_bursts = 0;
    b_index = 0;
    writes_total = 0;
    reads_total = 0;
    mem_cycle = 0;
    flush_until = -1;
    flushed_bursts = 0;
    w_open = 0;
    in_reset = 1;
    aw_stall = 0;
    w_stall = 0;
    ar_stall = 0;
    for (int k = 0; k < LINES; k++) begin
      b_errors[k] = 0;
      r_errors[k] = 0;
      errors_sent[k] = 0;
      b_hold_slot[k] = -1;
      for (int s = 0; s < 256; s++) begin
        header_write_time[k][s] = -1;
        header_reads[k][s] = 0;
        read_words[k][s] = 0;
        read_beats[k][s] = 0;
        first_read_time[k][s] = -1;
      end
    end
    axi_awready = 0;
    axi_wready = 0;
    axi_arready = 0;
    axi_bvalid = 0;
    axi_bid = 0;
    axi_bresp = 0;
    axi_rvalid = 0;
    axi_rid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
  end

  function automatic void clear_reads();
    for (int k = 0; k < LINES; k++)
      for (int s = 0; s < 256; s++) begin
        header_reads[k][s] = 0;
        read_words[k][s] = 0;
        read_beats[k][s] = 0;
        first_read_time[k][s] = -1;
      end
  endfunction

  function automatic bit coin();
    return $urandom_range(999) < ready_permille;
  endfunction

  // next write response, in order, except that an ID held at a slot lets the
  // other IDs pass
  function automatic int next_response();
    bit blocked[16];
    for (int id = 0; id < 16; id++)
      blocked[id] = 0;
    if (b_stall)
      return -1;
    foreach (b_queue[b]) begin
      int id;
      id = b_queue[b].id & 15;
      if ((b_queue[b].address >> 11) == b_hold_slot[id & 3])
        blocked[id] = 1;
      if (!blocked[id])
        return b_queue[b].due <= mem_cycle ? b : -1;
    end
    return -1;
  endfunction

  // burst rules shared by AW and AR
  function automatic void check_burst(string channel, logic [3:0] id, logic [31:0] address,
                                      logic [7:0] length, logic [2:0] size, logic [1:0] burst);
    int offset;
    if (burst != 2'b01)
      fail($sformatf("%s burst type %0d", channel, burst));
    if (size != 3'd3)
      fail($sformatf("%s size %0d", channel, size));
    if (length > 7)
      fail($sformatf("%s length %0d beats", channel, length + 1));
    if (address[2:0] != 0)
      fail($sformatf("%s address %08x not aligned", channel, address));
    offset = int'(address[10:3]);
    if (offset + length + 1 > 256)
      fail($sformatf("%s burst at %08x crosses its 2 KiB slot", channel, address));
    if (!base_ok(longint'(address[31:21])))
      fail($sformatf("%s address %08x outside the dram base", channel, address));
    if (id != {2'b00, address[20:19]})
      fail($sformatf("%s id %0d for line %0d", channel, id, address[20:19]));
    checks++;
  endfunction

  always @(posedge clk_mem) begin
    mem_cycle++;
    if (!rst_mem_n) begin
      // a transfer offered during reset must not be taken
      if (active && (axi_awvalid || axi_wvalid || axi_arvalid))
        fail("AXI valid while rst_mem_n is asserted");
      write_queue.delete();
      b_queue.delete();
      read_queue.delete();
      w_open = 0;
      in_reset = 1;
      aw_stall = 0;
      w_stall = 0;
      ar_stall = 0;
      axi_bvalid <= 0;
      axi_rvalid <= 0;
      axi_rlast <= 0;
      axi_awready <= 1;
      axi_wready <= 1;
      axi_arready <= 1;
    end else begin
      if (in_reset && active && (axi_awvalid || axi_wvalid || axi_arvalid))
        fail("AXI valid in the first clk_mem cycle after rst_mem_n");
      in_reset = 0;

      // a clk_sym reset cuts the bursts whose W is not complete, and the
      // responses of every burst issued before it are discarded
      if (!rst_sym_n) begin
        flush_until = mem_cycle + FLUSH_CYCLES;
        foreach (write_queue[b]) begin
          write_queue[b].flushed = 1;
          if (!write_queue[b].stale)
            stale_bursts++;
          write_queue[b].stale = 1;
          write_queue[b].error |= stale_errors;
        end
        foreach (b_queue[b]) begin
          if (!b_queue[b].stale)
            stale_bursts++;
          b_queue[b].stale = 1;
          b_queue[b].error |= stale_errors;
        end
      end

      // W streams from a burst that has wholly crossed
      if (w_open && !axi_wvalid && write_queue.size() > 0 && !write_queue[0].flushed)
        fail($sformatf("W gap after beat %0d of %0d at %08x", write_queue[0].beat,
                       write_queue[0].length, write_queue[0].address));

      // handshake stability
      if (aw_stall && (!axi_awvalid || axi_awaddr != aw_held_address))
        fail("AW changed before it was accepted");
      if (w_stall && (!axi_wvalid || axi_wdata != w_held_data))
        fail("W changed before it was accepted");
      if (ar_stall && (!axi_arvalid || axi_araddr != ar_held_address))
        fail("AR changed before it was accepted");
      aw_stall = axi_awvalid && !axi_awready;
      w_stall = axi_wvalid && !axi_wready;
      ar_stall = axi_arvalid && !axi_arready;
      aw_held_address = axi_awaddr;
      w_held_data = axi_wdata;
      ar_held_address = axi_araddr;

      // write address
      if (axi_awvalid && axi_awready) begin
        burst_t burst;
        check_burst("AW", axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
        if (axi_awaddr[10:3] == 0 && axi_awlen != 0)
          fail($sformatf("AW header burst at %08x has %0d beats", axi_awaddr, axi_awlen + 1));
        burst.address = longint'(axi_awaddr);
        burst.length = int'(axi_awlen) + 1;
        burst.id = int'(axi_awid);
        burst.beat = 0;
        burst.due = 0;
        burst.error = 0;
        burst.flushed = mem_cycle <= flush_until;
        burst.stale = 0;
        write_queue.push_back(burst);
        begin
          int ahead;
          ahead = 0;
          foreach (write_queue[b])
            if (write_queue[b].beat == 0)
              ahead++;
          if (ahead > AW_AHEAD)
            fail($sformatf("%0d bursts accepted on AW ahead of their W", ahead));
        end
      end

      // write data
      if (axi_wvalid && write_queue.size() == 0 && !axi_awvalid)
        fail("W beat ahead of its AW");
      if (axi_wvalid && axi_wready && write_queue.size() > 0) begin
        longint slot;
        longint word_address;
        int     offset;
        word_address = (write_queue[0].address >> 3) + write_queue[0].beat;
        slot = write_queue[0].address >> 11;
        offset = int'(word_address & 255);
        if (axi_wstrb != 8'hff)
          fail($sformatf("W strobes %02x", axi_wstrb));
        if (axi_wlast != (write_queue[0].beat == write_queue[0].length - 1))
          fail($sformatf("W last %0d on beat %0d of %0d", axi_wlast, write_queue[0].beat + 1,
                         write_queue[0].length));
        if (write_queue[0].flushed) begin
          // a cut burst carries zero words, so its slot is not judged
          if (write_queue[0].beat == 0)
            flushed_bursts++;
          slot_begun[slot] = -1.0;
          slot_payload[slot] = -1000;
        end else if (offset != 0) begin
          memory[word_address] = axi_wdata;
          if (offset == 1) begin
            slot_payload[slot] = 0;
            slot_complete[slot] = 0;
            slot_begun[slot] = $realtime;
            payload_begun[int'(write_queue[0].address[20:19])][int'(write_queue[0].address[18:11])] = longint'($realtime);
          end
          if (!slot_payload.exists(slot))
            slot_payload[slot] = 0;
          slot_payload[slot] = slot_payload[slot] + 1;
        end else begin
          int length;
          memory[word_address] = axi_wdata;
          header_write_time[int'(write_queue[0].address[20:19])][int'(write_queue[0].address[18:11])] = $realtime;
          length = int'(axi_wdata[55:48]) + 1;
          if (axi_wdata[63:56] != write_queue[0].address[18:11] || axi_wdata[25:24] != write_queue[0].address[20:19])
            fail($sformatf("header %016x written to slot %08x", axi_wdata, write_queue[0].address));
          if ($realtime > disturbed_until
              && (!slot_begun.exists(slot) || slot_begun[slot] > disturbed_until))
            if (!slot_payload.exists(slot) || slot_payload[slot] != length - 1)
              fail($sformatf("header of slot %08x written after %0d of %0d payload words",
                             write_queue[0].address, slot_payload.exists(slot) ? slot_payload[slot] : 0,
                             length - 1));
        end
        write_queue[0].beat++;
        w_open = write_queue[0].beat < write_queue[0].length;
        if (write_queue[0].beat == write_queue[0].length) begin
          burst_t done;
          done = write_queue.pop_front();
          done.due = mem_cycle + $urandom_range(response_delay);
          if (b_errors[done.id & 3] > 0) begin
            b_errors[done.id & 3]--;
            done.error = 1;
          end
          b_queue.push_back(done);
          writes_total++;
        end
      end

      // write response
      if (axi_bvalid && axi_bready) begin
        burst_t done;
        done = b_queue[b_index];
        b_queue.delete(b_index);
        if (done.error && !done.stale)
          errors_sent[done.id & 3]++;
        if (((done.address >> 3) & 255) == 0) begin
          slot_complete[done.address >> 11] = 1;
          header_b_time[done.id & 3][int'(done.address[18:11])] = longint'($realtime);
        end
      end

      // read address
      if (axi_arvalid && axi_arready) begin
        burst_t burst;
        longint slot;
        int     length;
        int     line;
        int     sid;
        check_burst("AR", axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
        slot = longint'(axi_araddr) >> 11;
        line = int'(axi_araddr[20:19]);
        sid = int'(axi_araddr[18:11]);
        if (!slot_complete.exists(slot) || !slot_complete[slot])
          fail($sformatf("AR at %08x before the dtu write completed", axi_araddr));
        else begin
          length = int'(memory[slot << 8][55:48]) + 1;
          if (int'(axi_araddr[10:3]) + int'(axi_arlen) + 1 > length)
            fail($sformatf("AR at %08x reads past the %0d-word dtu", axi_araddr, length));
        end
        if (axi_araddr[10:3] == 0)
          header_reads[line][sid]++;
        read_words[line][sid] += int'(axi_arlen) + 1;
        if (first_read_time[line][sid] < 0)
          first_read_time[line][sid] = $realtime;
        burst.address = longint'(axi_araddr);
        burst.length = int'(axi_arlen) + 1;
        burst.id = int'(axi_arid);
        burst.beat = 0;
        burst.due = mem_cycle + $urandom_range(response_delay);
        if (read_latency_most > 0)
          burst.due = mem_cycle + $urandom_range(read_latency_most, read_latency_least);
        burst.error = 0;
        burst.stale = 0;
        if (r_errors[burst.id & 3] > 0) begin
          r_errors[burst.id & 3]--;
          burst.error = 1;
        end
        read_queue.push_back(burst);
        reads_total++;
      end

      // read data
      if (axi_rvalid && axi_rready) begin
        if (axi_rresp != 0)
          errors_sent[read_queue[0].id & 3]++;
        read_beats[int'(read_queue[0].address[20:19])][int'(read_queue[0].address[18:11])]++;
        read_queue[0].beat++;
        if (read_queue[0].beat == read_queue[0].length)
          void'(read_queue.pop_front());
      end

      // outputs for the next cycle
      axi_awready <= coin() && !aw_hold;
      axi_wready <= coin() && write_queue.size() > 0;
      axi_arready <= coin() && read_queue.size() < 8;

      // a response offered and not taken stays as it is
      if (!(axi_bvalid && !axi_bready))
        b_index = next_response();
      if (b_index >= 0) begin
        axi_bvalid <= 1;
        axi_bid <= 4'(b_queue[b_index].id);
        axi_bresp <= b_queue[b_index].error ? 2'b10 : 2'b00;
      end else begin
        axi_bvalid <= 0;
      end

      if (read_queue.size() > 0 && read_queue[0].due <= mem_cycle) begin
        longint word_address;
        word_address = (read_queue[0].address >> 3) + read_queue[0].beat;
        axi_rvalid <= 1;
        axi_rid <= 4'(read_queue[0].id);
        axi_rdata <= memory.exists(word_address) ? memory[word_address] : 64'hdead_beef_dead_beef;
        axi_rlast <= read_queue[0].beat == read_queue[0].length - 1;
        axi_rresp <= (read_queue[0].error && read_queue[0].beat == 0) ? 2'b10 : 2'b00;
      end else begin
        axi_rvalid <= 0;
        axi_rlast <= 0;
      end
    end
  end

endmodule
