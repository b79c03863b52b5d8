module dtu_tx
  import dtu_pkg::*;
#(
  parameter int ACK_WINDOW = 48
) (
  input  logic                   clk_sym,
  input  logic                   clk_pkt,
  input  logic                   clk_mem,
  input  logic                   clk_apb,
  input  logic                   rst_sym_n,
  input  logic                   rst_pkt_n,
  input  logic                   rst_mem_n,
  input  logic                   rst_apb_n,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // west: ingress, clk_pkt
  input  logic                   pkt_valid,
  output logic                   pkt_ready,
  input  logic [63:0]            pkt_data,
  input  logic [7:0]             pkt_keep,
  input  logic                   pkt_last,
  input  logic [1:0]             pkt_line,

  // south: ack words, clk_sym
  input  logic                   rx_ack_valid,
  input  logic [1:0]             rx_ack_line,
  input  logic [7:0]             rx_ack_sid,
  input  logic [5:0]             rx_ack_count,
  input  logic [31:0]            rx_ack_bitmap,

  // south: allocation words
  input  logic                   rx_alloc_valid,
  input  logic [1:0]             rx_alloc_line,
  input  logic [10:0]            rx_alloc_data_words,
  input  logic [10:0]            rx_alloc_rmc_words,
  input  logic [8:0]             rx_alloc_dtu_words,

  // south: symbol timing
  input  logic                   rx_sym_start,
  input  logic                   rx_sym_rmc,
  input  logic [3:0]             rx_sym_down,
  input  logic                   rx_tdd_up,

  // east: symbol lanes, clk_sym
  output logic [3:0]             sym_valid,
  output logic [3:0]             sym_start,
  output logic [3:0]             sym_idle,
  output logic [255:0]           sym_data,

  // north: AXI4 master, clk_mem
  output logic [3:0]             axi_awid,
  output logic [31:0]            axi_awaddr,
  output logic [7:0]             axi_awlen,
  output logic [2:0]             axi_awsize,
  output logic [1:0]             axi_awburst,
  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [63:0]            axi_wdata,
  output logic [7:0]             axi_wstrb,
  output logic                   axi_wlast,
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  input  logic [3:0]             axi_bid,
  input  logic [1:0]             axi_bresp,
  input  logic                   axi_bvalid,
  output logic                   axi_bready,
  output logic [3:0]             axi_arid,
  output logic [31:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  input  logic [3:0]             axi_rid,
  input  logic [63:0]            axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,

  // north: APB, clk_apb
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

  localparam int GROUPS = ACK_WINDOW / 16;
  localparam int SLOT_BITS = $clog2(ACK_WINDOW);

  // reset synchronizers
  logic sym_rst_n;
  logic pkt_rst_n;
  logic mem_rst_n;
  logic apb_rst_n;

  reset_sync u_rst_sym (.clk(clk_sym), .rst_in_n(rst_sym_n), .test_mode(test_mode), .rst_out_n(sym_rst_n));
  reset_sync u_rst_pkt (.clk(clk_pkt), .rst_in_n(rst_pkt_n), .test_mode(test_mode), .rst_out_n(pkt_rst_n));
  reset_sync u_rst_mem (.clk(clk_mem), .rst_in_n(rst_mem_n), .test_mode(test_mode), .rst_out_n(mem_rst_n));
  reset_sync u_rst_apb (.clk(clk_apb), .rst_in_n(rst_apb_n), .test_mode(test_mode), .rst_out_n(apb_rst_n));

  // configuration in the clk_sym domain
  logic                         cfg_valid;
  logic [LINES-1:0]             cfg_enable;
  logic [LINES-1:0]             cfg_lowpower;
  logic [2:0]                   cfg_retry_limit;
  logic [10:0]                  cfg_dram_base;

  // symbol timing
  logic                         sym_begin;
  logic                         up_start;
  logic [LINES-1:0]             down_now;
  logic [LINES-1:0]             down_next;
  logic [LINES-1:0][10:0]       sym_words;
  logic [LINES-1:0][10:0]       next_words;
  logic [11:0]                  start_due;
  logic [LINES-1:0][8:0]        dtu_words;
  logic [23:0]                  sym_count;

  // line control
  logic [LINES-1:0]             gate_en;
  logic [LINES-1:0]             line_active;
  logic [LINES-1:0]             line_stop;
  logic [LINES-1:0]             line_flush;
  logic [LINES-1:0]             line_flushed;
  logic [LINES-1:0]             line_clk;

  // ingress to framers
  logic [LINES-1:0]             ing_busy;
  logic [LINES-1:0][1:0]        ing_wr;
  logic [1:0][63:0]             ing_data;
  logic [1:0][3:0]              ing_bytes;
  logic [1:0]                   ing_last;
  logic [LINES-1:0]             ing_abort;
  logic [LINES-1:0]             ing_stop;
  logic [LINES-1:0]             ing_discard;
  logic [LINES-1:0][4:0]        line_space;
  logic [LINES-1:0]             line_room;
  logic [LINES-1:0]             line_busy;

  // up-interval events held for closed gates
  logic [LINES-1:0]             up_event;

  // ack path
  logic                         ack_s1_valid;
  logic [1:0]                   ack_s1_line;
  logic [LINES-1:0]             dec_valid;
  logic [ACK_WINDOW-1:0]        dec_ack;
  logic [ACK_WINDOW-1:0]        dec_nack;
  logic [LINES-1:0][7:0]        head_sid;
  logic [LINES-1:0][SLOT_BITS-1:0] head_slot;
  logic [LINES-1:0][SLOT_BITS:0]   win_count;

  // pick
  logic [LINES-1:0][GROUPS-1:0]      cand_valid;
  logic [LINES-1:0][GROUPS-1:0][3:0] cand_index;
  logic [LINES-1:0][GROUPS-1:0][7:0] cand_sid;
  logic [LINES-1:0]             pick_valid;
  logic [SLOT_BITS-1:0]         pick_slot;
  logic [LINES-1:0]             retire_valid;
  logic [SLOT_BITS-1:0]         retire_slot;

  // new descriptors
  logic [LINES-1:0]             desc_req;
  logic [LINES-1:0][7:0]        desc_sid;
  logic [LINES-1:0][7:0]        desc_len;
  logic [LINES-1:0]             desc_ack;

  // replay requests
  logic                         req_valid;
  logic [1:0]                   req_line;
  logic [7:0]                   req_sid;
  logic [20:0]                  req_addr;
  logic [7:0]                   req_len;
  logic [LINES-1:0][2:0]        req_free;

  // dram queues
  logic [LINES-1:0]             dq_valid;
  logic [LINES-1:0][127:0]      dq_data;
  logic [LINES-1:0]             dq_two;
  logic [LINES-1:0]             dq_header;
  logic [LINES-1:0][4:0]        dq_words;
  logic [LINES-1:0]             dq_has_header;
  logic [LINES-1:0]             dq_pop;

  // readback and write completion
  logic [LINES-1:0]             rb_valid;
  logic [63:0]                  rb_data;
  logic                         rb_last;
  logic [LINES-1:0][3:0]        rb_free;
  logic [LINES-1:0][8:0]        replay_free;
  logic [LINES-1:0]             wr_done_valid;
  logic [7:0]                   wr_done_sid;
  logic [LINES-1:0]             store_busy;

  // counters
  logic [LINES-1:0][15:0]       cnt_admit;
  logic [LINES-1:0][15:0]       cnt_drop;
  logic [LINES-1:0][15:0]       cnt_dtus;
  logic [LINES-1:0][15:0]       cnt_replays;
  logic [LINES-1:0][15:0]       cnt_expired;
  logic [LINES-1:0][15:0]       cnt_failed;
  logic [LINES-1:0][15:0]       cnt_ack_drops;
  logic [LINES-1:0][15:0]       cnt_axi_errors;

  // lanes
  logic [LINES-1:0][63:0]       lane_data;

  assign sym_data = lane_data;

  // scan chains are stitched in layout
  logic scan_unused;

  assign scan_unused = scan_en ^ (^scan_in);
  assign scan_out = '0;

  apb_regs u_apb_regs (
    .clk_apb, .apb_rst_n,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_prdata, .apb_pready, .apb_pslverr,
    .clk_sym, .sym_rst_n,
    .cfg_valid, .cfg_enable, .cfg_lowpower, .cfg_retry_limit, .cfg_dram_base,
    .gate_en, .line_flushed,
    .cnt_admit, .cnt_drop, .cnt_dtus, .cnt_replays, .cnt_expired, .cnt_failed, .cnt_ack_drops, .cnt_axi_errors
  );

  sym_timer u_sym_timer (
    .clk(clk_sym), .rst_n(sym_rst_n),
    .rx_alloc_valid, .rx_alloc_line, .rx_alloc_data_words, .rx_alloc_rmc_words, .rx_alloc_dtu_words,
    .rx_sym_start, .rx_sym_rmc, .rx_sym_down, .rx_tdd_up, .line_active,
    .sym_begin, .up_start, .down_now, .down_next, .sym_words, .next_words, .dtu_words, .sym_count, .start_due
  );

  ingress u_ingress (
    .clk_pkt, .pkt_rst_n,
    .pkt_valid, .pkt_ready, .pkt_data, .pkt_keep, .pkt_last, .pkt_line,
    .clk_sym, .sym_rst_n,
    .line_active, .line_stop, .gate_en,
    .line_space, .line_room,
    .ing_busy, .ing_wr, .ing_data, .ing_bytes, .ing_last, .ing_abort, .ing_stop, .ing_discard,
    .cnt_admit, .cnt_drop
  );

  ack_decode #(.ACK_WINDOW(ACK_WINDOW)) u_ack_decode (
    .clk(clk_sym), .rst_n(sym_rst_n),
    .rx_ack_valid, .rx_ack_line, .rx_ack_sid, .rx_ack_count, .rx_ack_bitmap,
    .line_active, .head_sid, .head_slot, .win_count,
    .ack_s1_valid, .ack_s1_line,
    .dec_valid, .dec_ack, .dec_nack,
    .cnt_ack_drops
  );

  rtx_sched #(.ACK_WINDOW(ACK_WINDOW)) u_rtx_sched (
    .clk(clk_sym), .rst_n(sym_rst_n),
    .cfg_valid, .cfg_enable, .cfg_lowpower, .cfg_retry_limit, .cfg_dram_base,
    .sym_begin, .up_start, .down_now, .down_next,
    .ack_s1_valid, .ack_s1_line, .dec_valid,
    .ing_busy, .store_busy, .line_busy,
    .gate_en, .line_active, .line_stop, .line_flush, .line_flushed, .up_event,
    .head_slot, .cand_valid, .cand_index, .cand_sid,
    .pick_valid, .pick_slot, .retire_valid, .retire_slot,
    .desc_req, .desc_sid, .desc_len, .desc_ack,
    .req_valid, .req_line, .req_sid, .req_addr, .req_len, .req_free,
    .cnt_replays, .cnt_failed
  );

  payload_store u_payload_store (
    .clk_sym, .sym_rst_n, .clk_mem, .mem_rst_n,
    .cfg_dram_base, .gate_en, .line_active, .line_flush,
    .dq_valid, .dq_data, .dq_two, .dq_header, .dq_words, .dq_has_header, .dq_pop,
    .req_valid, .req_line, .req_sid, .req_addr, .req_len, .req_free,
    .rb_valid, .rb_data, .rb_last, .rb_free, .replay_free,
    .wr_done_valid, .wr_done_sid,
    .store_busy, .cnt_axi_errors,
    .axi_awid, .axi_awaddr, .axi_awlen, .axi_awsize, .axi_awburst, .axi_awvalid, .axi_awready,
    .axi_wdata, .axi_wstrb, .axi_wlast, .axi_wvalid, .axi_wready,
    .axi_bid, .axi_bresp, .axi_bvalid, .axi_bready,
    .axi_arid, .axi_araddr, .axi_arlen, .axi_arsize, .axi_arburst, .axi_arvalid, .axi_arready,
    .axi_rid, .axi_rdata, .axi_rresp, .axi_rlast, .axi_rvalid, .axi_rready
  );

  // regional gates and line regions
  clk_gate u_line_gate0 (
    .clk_in(clk_sym), .enable(gate_en[0]), .test_enable(test_mode), .clk_out(line_clk[0])
  );

  line_region #(.ACK_WINDOW(ACK_WINDOW), .LINE(0)) u_line0 (
    .clk(line_clk[0]), .rst_n(sym_rst_n), .flush(line_flush[0]),
    .ing_wr(ing_wr[0]), .ing_data, .ing_bytes, .ing_last, .ing_abort(ing_abort[0]), .ing_stop(ing_stop[0]), .ing_discard(ing_discard[0]),
    .line_space(line_space[0]), .line_room(line_room[0]), .line_busy(line_busy[0]),
    .sym_begin(sym_begin & gate_en[0]), .sym_words(sym_words[0]), .next_words(next_words[0]), .start_due,
    .dtu_words(dtu_words[0]), .sym_count, .up_event(up_event[0]),
    .dec_valid(dec_valid[0]), .dec_ack, .dec_nack,
    .head_sid(head_sid[0]), .head_slot(head_slot[0]), .win_count(win_count[0]),
    .cand_valid(cand_valid[0]), .cand_index(cand_index[0]), .cand_sid(cand_sid[0]),
    .pick_valid(pick_valid[0]), .pick_slot, .retire_valid(retire_valid[0]), .retire_slot,
    .desc_req(desc_req[0]), .desc_sid(desc_sid[0]), .desc_len(desc_len[0]), .desc_ack(desc_ack[0]),
    .dq_valid(dq_valid[0]), .dq_data(dq_data[0]), .dq_two(dq_two[0]), .dq_header(dq_header[0]), .dq_words(dq_words[0]),
    .dq_has_header(dq_has_header[0]), .dq_pop(dq_pop[0]),
    .rb_valid(rb_valid[0]), .rb_data, .rb_last, .rb_free(rb_free[0]), .replay_free(replay_free[0]),
    .wr_done_valid(wr_done_valid[0]), .wr_done_sid,
    .sym_valid(sym_valid[0]), .sym_start(sym_start[0]), .sym_idle(sym_idle[0]), .sym_data(lane_data[0]),
    .cnt_dtus(cnt_dtus[0]), .cnt_expired(cnt_expired[0])
  );

  clk_gate u_line_gate1 (
    .clk_in(clk_sym), .enable(gate_en[1]), .test_enable(test_mode), .clk_out(line_clk[1])
  );

  line_region #(.ACK_WINDOW(ACK_WINDOW), .LINE(1)) u_line1 (
    .clk(line_clk[1]), .rst_n(sym_rst_n), .flush(line_flush[1]),
    .ing_wr(ing_wr[1]), .ing_data, .ing_bytes, .ing_last, .ing_abort(ing_abort[1]), .ing_stop(ing_stop[1]), .ing_discard(ing_discard[1]),
    .line_space(line_space[1]), .line_room(line_room[1]), .line_busy(line_busy[1]),
    .sym_begin(sym_begin & gate_en[1]), .sym_words(sym_words[1]), .next_words(next_words[1]), .start_due,
    .dtu_words(dtu_words[1]), .sym_count, .up_event(up_event[1]),
    .dec_valid(dec_valid[1]), .dec_ack, .dec_nack,
    .head_sid(head_sid[1]), .head_slot(head_slot[1]), .win_count(win_count[1]),
    .cand_valid(cand_valid[1]), .cand_index(cand_index[1]), .cand_sid(cand_sid[1]),
    .pick_valid(pick_valid[1]), .pick_slot, .retire_valid(retire_valid[1]), .retire_slot,
    .desc_req(desc_req[1]), .desc_sid(desc_sid[1]), .desc_len(desc_len[1]), .desc_ack(desc_ack[1]),
    .dq_valid(dq_valid[1]), .dq_data(dq_data[1]), .dq_two(dq_two[1]), .dq_header(dq_header[1]), .dq_words(dq_words[1]),
    .dq_has_header(dq_has_header[1]), .dq_pop(dq_pop[1]),
    .rb_valid(rb_valid[1]), .rb_data, .rb_last, .rb_free(rb_free[1]), .replay_free(replay_free[1]),
    .wr_done_valid(wr_done_valid[1]), .wr_done_sid,
    .sym_valid(sym_valid[1]), .sym_start(sym_start[1]), .sym_idle(sym_idle[1]), .sym_data(lane_data[1]),
    .cnt_dtus(cnt_dtus[1]), .cnt_expired(cnt_expired[1])
  );

  clk_gate u_line_gate2 (
    .clk_in(clk_sym), .enable(gate_en[2]), .test_enable(test_mode), .clk_out(line_clk[2])
  );

  line_region #(.ACK_WINDOW(ACK_WINDOW), .LINE(2)) u_line2 (
    .clk(line_clk[2]), .rst_n(sym_rst_n), .flush(line_flush[2]),
    .ing_wr(ing_wr[2]), .ing_data, .ing_bytes, .ing_last, .ing_abort(ing_abort[2]), .ing_stop(ing_stop[2]), .ing_discard(ing_discard[2]),
    .line_space(line_space[2]), .line_room(line_room[2]), .line_busy(line_busy[2]),
    .sym_begin(sym_begin & gate_en[2]), .sym_words(sym_words[2]), .next_words(next_words[2]), .start_due,
    .dtu_words(dtu_words[2]), .sym_count, .up_event(up_event[2]),
    .dec_valid(dec_valid[2]), .dec_ack, .dec_nack,
    .head_sid(head_sid[2]), .head_slot(head_slot[2]), .win_count(win_count[2]),
    .cand_valid(cand_valid[2]), .cand_index(cand_index[2]), .cand_sid(cand_sid[2]),
    .pick_valid(pick_valid[2]), .pick_slot, .retire_valid(retire_valid[2]), .retire_slot,
    .desc_req(desc_req[2]), .desc_sid(desc_sid[2]), .desc_len(desc_len[2]), .desc_ack(desc_ack[2]),
    .dq_valid(dq_valid[2]), .dq_data(dq_data[2]), .dq_two(dq_two[2]), .dq_header(dq_header[2]), .dq_words(dq_words[2]),
    .dq_has_header(dq_has_header[2]), .dq_pop(dq_pop[2]),
    .rb_valid(rb_valid[2]), .rb_data, .rb_last, .rb_free(rb_free[2]), .replay_free(replay_free[2]),
    .wr_done_valid(wr_done_valid[2]), .wr_done_sid,
    .sym_valid(sym_valid[2]), .sym_start(sym_start[2]), .sym_idle(sym_idle[2]), .sym_data(lane_data[2]),
    .cnt_dtus(cnt_dtus[2]), .cnt_expired(cnt_expired[2])
  );

  clk_gate u_line_gate3 (
    .clk_in(clk_sym), .enable(gate_en[3]), .test_enable(test_mode), .clk_out(line_clk[3])
  );

  line_region #(.ACK_WINDOW(ACK_WINDOW), .LINE(3)) u_line3 (
    .clk(line_clk[3]), .rst_n(sym_rst_n), .flush(line_flush[3]),
    .ing_wr(ing_wr[3]), .ing_data, .ing_bytes, .ing_last, .ing_abort(ing_abort[3]), .ing_stop(ing_stop[3]), .ing_discard(ing_discard[3]),
    .line_space(line_space[3]), .line_room(line_room[3]), .line_busy(line_busy[3]),
    .sym_begin(sym_begin & gate_en[3]), .sym_words(sym_words[3]), .next_words(next_words[3]), .start_due,
    .dtu_words(dtu_words[3]), .sym_count, .up_event(up_event[3]),
    .dec_valid(dec_valid[3]), .dec_ack, .dec_nack,
    .head_sid(head_sid[3]), .head_slot(head_slot[3]), .win_count(win_count[3]),
    .cand_valid(cand_valid[3]), .cand_index(cand_index[3]), .cand_sid(cand_sid[3]),
    .pick_valid(pick_valid[3]), .pick_slot, .retire_valid(retire_valid[3]), .retire_slot,
    .desc_req(desc_req[3]), .desc_sid(desc_sid[3]), .desc_len(desc_len[3]), .desc_ack(desc_ack[3]),
    .dq_valid(dq_valid[3]), .dq_data(dq_data[3]), .dq_two(dq_two[3]), .dq_header(dq_header[3]), .dq_words(dq_words[3]),
    .dq_has_header(dq_has_header[3]), .dq_pop(dq_pop[3]),
    .rb_valid(rb_valid[3]), .rb_data, .rb_last, .rb_free(rb_free[3]), .replay_free(replay_free[3]),
    .wr_done_valid(wr_done_valid[3]), .wr_done_sid,
    .sym_valid(sym_valid[3]), .sym_start(sym_start[3]), .sym_idle(sym_idle[3]), .sym_data(lane_data[3]),
    .cnt_dtus(cnt_dtus[3]), .cnt_expired(cnt_expired[3])
  );

endmodule
