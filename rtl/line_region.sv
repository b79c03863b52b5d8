module line_region
  import dtu_pkg::*;
#(
  parameter int ACK_WINDOW = 64,
  parameter int LINE = 0,
  localparam int GROUPS = ACK_WINDOW / 16,
  localparam int SLOT_BITS = $clog2(ACK_WINDOW)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        flush,

  // ingress
  input  logic [1:0]                  ing_wr,
  input  logic [1:0][63:0]            ing_data,
  input  logic [1:0][3:0]             ing_bytes,
  input  logic [1:0]                  ing_last,
  input  logic                        ing_abort,
  input  logic                        ing_stop,
  input  logic                        ing_discard,
  output logic [4:0]                  line_space,
  output logic                        line_room,
  output logic                        line_busy,

  // symbol timing
  input  logic                        sym_begin,
  input  logic [10:0]                 sym_words,
  input  logic [10:0]                 next_words,
  input  logic [11:0]                 start_due,
  input  logic [8:0]                  dtu_words,
  input  logic [23:0]                 sym_count,
  input  logic                        up_event,

  // ack merge
  input  logic                        dec_valid,
  input  logic [ACK_WINDOW-1:0]       dec_ack,
  input  logic [ACK_WINDOW-1:0]       dec_nack,
  output logic [7:0]                  head_sid,
  output logic [SLOT_BITS-1:0]        head_slot,
  output logic [SLOT_BITS:0]          win_count,

  // pick
  output logic [GROUPS-1:0]           cand_valid,
  output logic [GROUPS-1:0][3:0]      cand_index,
  output logic [GROUPS-1:0][7:0]      cand_sid,
  input  logic                        pick_valid,
  input  logic [SLOT_BITS-1:0]        pick_slot,
  input  logic                        retire_valid,
  input  logic [SLOT_BITS-1:0]        retire_slot,

  // new descriptor
  output logic                        desc_req,
  output logic [7:0]                  desc_sid,
  output logic [7:0]                  desc_len,
  input  logic                        desc_ack,

  // dram queue
  output logic                        dq_valid,
  output logic [127:0]                dq_data,
  output logic                        dq_two,
  output logic                        dq_header,
  output logic [4:0]                  dq_words,
  output logic                        dq_has_header,
  input  logic                        dq_pop,

  // readback and write completion
  input  logic                        rb_valid,
  input  logic [63:0]                 rb_data,
  input  logic                        rb_last,
  output logic [3:0]                  rb_free,
  output logic [8:0]                  replay_free,
  input  logic                        wr_done_valid,
  input  logic [7:0]                  wr_done_sid,

  // lane
  output logic                        sym_valid,
  output logic                        sym_start,
  output logic                        sym_idle,
  output logic [63:0]                 sym_data,

  // counters
  output logic [15:0]                 cnt_dtus,
  output logic [15:0]                 cnt_expired
);

  // framer to staging
  logic        fw_req;
  logic [9:0]  fw_addr;
  logic [63:0] fw_data;
  logic        fw_grant;

  // framer to mapper and window
  logic        new_done;
  logic [8:0]  new_done_words;
  logic        alloc_valid;
  logic [7:0]  alloc_sid;
  logic        open_dtu;
  logic        close_req;
  logic        lane_short;
  logic [10:0] close_room;
  logic [10:0] next_room;
  logic        replay_wait;
  logic        framer_busy;

  // mapper reads
  logic        rd_slot;
  logic        rd_req;
  logic [9:0]  rd_addr;
  logic        rd_data_valid;
  logic [63:0] rd_data;
  logic [9:0]  new_rd_ptr;
  logic [9:0]  replay_rd_ptr;

  // replay ring
  logic        replay_done;
  logic [8:0]  replay_done_words;
  logic        staging_busy;

  // mapper to window
  logic        sent_valid;
  logic [7:0]  sent_sid;
  logic        sent_replay;
  logic        mapper_busy;

  assign line_busy = framer_busy | staging_busy | mapper_busy;

  dtu_framer #(.LINE(LINE)) u_framer (
    .clk, .rst_n, .flush,
    .ing_wr, .ing_data, .ing_bytes, .ing_last, .ing_abort, .ing_stop, .ing_discard,
    .line_space, .line_room, .framer_busy,
    .dtu_words, .sym_count, .start_due, .close_req, .close_room, .lane_short, .next_room, .open_dtu,
    .fw_req, .fw_addr, .fw_data, .fw_grant, .new_rd_ptr,
    .new_done, .new_done_words, .alloc_valid, .alloc_sid,
    .desc_req, .desc_sid, .desc_len, .desc_ack,
    .dq_valid, .dq_data, .dq_two, .dq_header, .dq_words, .dq_has_header, .dq_pop,
    .cnt_dtus
  );

  staging u_staging (
    .clk, .rst_n, .flush,
    .fw_req, .fw_addr, .fw_data, .fw_grant,
    .rd_slot, .rd_req, .rd_addr, .rd_data_valid, .rd_data,
    .rb_valid, .rb_data, .rb_last, .rb_free, .replay_free, .replay_rd_ptr,
    .replay_done, .replay_done_words, .staging_busy
  );

  sym_mapper u_mapper (
    .clk, .rst_n, .flush,
    .sym_begin, .sym_words, .next_words,
    .rd_slot, .rd_req, .rd_addr, .rd_data_valid, .rd_data,
    .new_done, .new_done_words, .replay_done, .replay_done_words,
    .new_rd_ptr, .replay_rd_ptr,
    .open_dtu, .close_req, .close_room, .lane_short, .next_room, .replay_wait,
    .sent_valid, .sent_sid, .sent_replay,
    .sym_valid, .sym_start, .sym_idle, .sym_data, .mapper_busy
  );

  ack_window #(.ACK_WINDOW(ACK_WINDOW)) u_window (
    .clk, .rst_n, .flush,
    .alloc_valid, .alloc_sid,
    .dec_valid, .dec_ack, .dec_nack,
    .head_sid, .head_slot, .win_count,
    .cand_valid, .cand_index, .cand_sid,
    .pick_valid, .pick_slot, .retire_valid, .retire_slot,
    .wr_done_valid, .wr_done_sid,
    .sent_valid, .sent_sid, .sent_replay,
    .up_event,
    .cnt_expired, .replay_wait
  );

endmodule
