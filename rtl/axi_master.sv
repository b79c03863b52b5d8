module axi_master
  import dtu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_down,

  // burst data and commands from clk_sym
  input  logic        data_valid,
  output logic        data_ready,
  input  logic [128:0] data_word,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [32:0] cmd_data,

  // read commands from clk_sym
  input  logic        ar_cmd_valid,
  output logic        ar_cmd_ready,
  input  logic [31:0] ar_cmd_data,

  // write responses to clk_sym
  output logic        resp_valid,
  input  logic        resp_ready,
  output logic [11:0] resp_data,

  // read data to clk_sym
  output logic        rdata_valid,
  input  logic        rdata_ready,
  output logic [66:0] rdata_data,

  // AXI4
  output logic [3:0]  axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [3:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [3:0]  axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [3:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  localparam int TRACK_DEPTH = 8;
  localparam int AHEAD = 2;

  typedef struct packed {
    logic [28:0] addr;
    logic [2:0]  len1;
    logic        report;
  } write_cmd_t;

  typedef struct packed {
    logic        report;
    logic [7:0]  sid;
    logic        stale;
  } track_t;

  typedef struct packed {
    logic [3:0]  id;
    logic [63:0] data;
    logic [1:0]  resp;
    logic        last;
  } r_beat_t;

  typedef struct packed {
    logic [3:0]  id;
    logic [1:0]  resp;
  } b_beat_t;

  // fixed burst attributes
  assign axi_awsize = 3'd3;
  assign axi_awburst = 2'b01;
  assign axi_wstrb = 8'hff;
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'b01;

  // write completion tracking, per line in AW order, oldest at entry 0
  track_t [LINES-1:0][TRACK_DEPTH-1:0] track;
  logic [LINES-1:0][3:0] track_count;

  // command register
  // a command is written in the same clk_sym edge as its burst's last word,
  // but the two FIFOs synchronize their pointers apart, so the data pointer
  // can show one cycle later than the command's. Taking the command into a
  // register gives that cycle, and the whole burst is then visible.
  // a command still held when the clk_sym side resets is dropped, because it
  // was never issued and the flush removes its data. sym_down is the command
  // FIFO's own flush, so cmd_valid is low with it.
  logic       cmd_held;
  write_cmd_t aw_cmd;
  logic       aw_load;

  assign cmd_ready = !cmd_held || aw_load || sym_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_held <= 1'b0;
      aw_cmd <= '0;
    end else if (cmd_ready) begin
      cmd_held <= cmd_valid;
      if (cmd_valid) begin
        aw_cmd <= cmd_data;
      end
    end
  end

  // AW
  logic [1:0] aw_line;

  // bursts whose AW is loaded and whose W is not finished, oldest first
  logic [AHEAD-1:0]      wq_valid;
  logic [AHEAD-1:0][2:0] wq_len1;
  logic [AHEAD-1:0]      wq_lost;

  assign aw_line = aw_cmd.addr[17:16];
  // AW is loaded only into an empty register, which keeps awready out of the
  // tracker's write enables; one AW every two cycles is ample for bursts that
  // average well over two beats
  assign aw_load = !axi_awvalid && cmd_held && !sym_down && !wq_valid[AHEAD-1] && track_count[aw_line] != 4'(TRACK_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_awid <= '0;
      axi_awaddr <= '0;
      axi_awlen <= '0;
    end else if (aw_load) begin
      axi_awvalid <= 1'b1;
      axi_awid <= {2'b00, aw_line};
      axi_awaddr <= {aw_cmd.addr, 3'b000};
      axi_awlen <= {5'd0, aw_cmd.len1};
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  // W, streamed from the data FIFO after the burst's AW is accepted
  // the data of every queued burst is visible, so an empty FIFO means that a
  // clk_sym reset has flushed it. The bursts already issued are then finished
  // with zero data, and their responses are stale.
  logic [2:0] w_beat;
  logic       w_allowed;
  logic       w_load;
  logic       w_final;
  logic       w_flushed;
  logic       w_lost;
  logic       wq_pop;

  assign w_allowed = wq_valid[0] && (wq_valid[1] || !axi_awvalid);
  assign w_flushed = !data_valid && |(wq_valid & ~wq_lost);
  assign w_lost = wq_lost[0] || w_flushed;
  assign w_load = (!axi_wvalid || axi_wready) && w_allowed;
  assign w_final = w_beat == wq_len1[0];
  assign wq_pop = w_load && w_final;

  // a burst starts on an entry, so odd beats take the entry's upper word
  assign data_ready = w_load && !w_lost && (w_beat[0] || w_final || !data_word[128]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wdata <= '0;
      axi_wlast <= 1'b0;
      w_beat <= '0;
    end else if (w_load) begin
      axi_wvalid <= 1'b1;
      axi_wdata <= w_lost ? '0 : (w_beat[0] ? data_word[127:64] : data_word[63:0]);
      axi_wlast <= w_final;
      w_beat <= w_final ? 3'd0 : w_beat + 3'd1;
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wq_valid <= '0;
      wq_len1 <= '0;
      wq_lost <= '0;
    end else begin
      logic [AHEAD-1:0]      valid_next;
      logic [AHEAD-1:0][2:0] len1_next;
      logic [AHEAD-1:0]      lost_next;

      valid_next = wq_valid;
      len1_next = wq_len1;
      lost_next = wq_lost | {AHEAD{w_flushed}};
      if (wq_pop) begin
        valid_next = valid_next >> 1;
        len1_next = len1_next >> 3;
        lost_next = lost_next >> 1;
      end
      for (int slot = AHEAD - 1; slot >= 0; slot--) begin
        if (aw_load && !valid_next[slot] && (slot == 0 || valid_next[slot - 1])) begin
          valid_next[slot] = 1'b1;
          len1_next[slot] = aw_cmd.len1;
          lost_next[slot] = 1'b0;
        end
      end
      wq_valid <= valid_next;
      wq_len1 <= len1_next;
      wq_lost <= lost_next;
    end
  end

  // B, with the tracker entry taken into a register before it is forwarded
  logic       b_valid;
  logic       b_ready;
  b_beat_t    b_beat;
  logic [1:0] b_line;
  logic       b_known;
  logic       b_take;

  logic       resp_hold;
  logic [1:0] resp_line;
  track_t     resp_track;
  logic       resp_error;
  logic       resp_forward;
  logic       resp_free;

  skid_buffer #(.WIDTH($bits(b_beat_t))) u_b_skid (
    .clk, .rst_n,
    .in_valid(axi_bvalid), .in_ready(axi_bready), .in_data({axi_bid, axi_bresp}),
    .out_valid(b_valid), .out_ready(b_ready), .out_data(b_beat)
  );

  assign b_line = b_beat.id[1:0];
  assign b_known = track_count[b_line] != '0;
  // every B goes back, so the writer knows which of its bursts a clk_mem
  // reset can have lost
  assign resp_forward = !resp_track.stale;
  assign resp_free = !resp_hold || !resp_forward || resp_ready;

  // the next B is taken only into an empty register, so that the FIFO's
  // ready does not reach the tracker
  assign b_ready = !resp_hold;
  assign b_take = b_valid && b_ready;
  assign resp_valid = resp_hold && resp_forward;
  assign resp_data = {resp_line, resp_track.sid, resp_track.report, resp_error};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_hold <= 1'b0;
      resp_line <= '0;
      resp_track <= '0;
      resp_error <= 1'b0;
    end else if (!resp_hold) begin
      resp_hold <= b_valid && b_known;
      resp_line <= b_line;
      resp_track <= track[b_line][0];
      resp_track.stale <= track[b_line][0].stale || sym_down;
      resp_error <= b_beat.resp[1];
    end else begin
      if (resp_free) begin
        resp_hold <= 1'b0;
      end
      if (sym_down) begin
        resp_track.stale <= 1'b1;
      end
    end
  end

  logic [LINES-1:0] track_pushed;
  logic [LINES-1:0] track_popped;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      track_pushed[line] = aw_load && aw_line == 2'(line);
      track_popped[line] = b_take && b_known && b_line == 2'(line);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track <= '0;
      track_count <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        for (int index = 0; index < TRACK_DEPTH; index++) begin
          track_t kept;
          logic   at_end;

          kept = track[line][index];
          at_end = track_count[line] == 4'(index);
          if (track_popped[line]) begin
            kept = (index < TRACK_DEPTH - 1) ? track[line][index + 1] : track[line][index];
            at_end = track_count[line] == 4'(index + 1);
          end
          if (sym_down) begin
            kept.stale = 1'b1;
          end
          if (track_pushed[line] && at_end) begin
            kept = '{report: aw_cmd.report, sid: aw_cmd.addr[15:8], stale: 1'b0};
          end
          track[line][index] <= kept;
        end
        track_count[line] <= track_count[line] + 4'(track_pushed[line]) - 4'(track_popped[line]);
      end
    end
  end

  // AR
  logic [LINES-1:0][2:0] read_out;
  logic [LINES-1:0][2:0] read_stale;
  logic [1:0] ar_line;
  logic       ar_load;

  assign ar_line = ar_cmd_data[20:19];
  assign ar_load = !axi_arvalid && ar_cmd_valid && !sym_down;
  assign ar_cmd_ready = ar_load || sym_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_arid <= '0;
      axi_araddr <= '0;
      axi_arlen <= '0;
    end else if (ar_load) begin
      axi_arvalid <= 1'b1;
      axi_arid <= {2'b00, ar_line};
      axi_araddr <= {ar_cmd_data[31:3], 3'b000};
      axi_arlen <= {5'd0, ar_cmd_data[2:0]};
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  // R
  logic    r_valid;
  logic    r_ready;
  r_beat_t r_beat;
  logic [1:0] r_line;
  logic    r_known;
  logic    r_stale;
  logic    r_forward;
  logic    r_take;

  skid_buffer #(.WIDTH($bits(r_beat_t))) u_r_skid (
    .clk, .rst_n,
    .in_valid(axi_rvalid), .in_ready(axi_rready), .in_data({axi_rid, axi_rdata, axi_rresp, axi_rlast}),
    .out_valid(r_valid), .out_ready(r_ready), .out_data(r_beat)
  );

  assign r_line = r_beat.id[1:0];
  assign r_known = read_out[r_line] != '0;
  assign r_stale = read_stale[r_line] != '0;
  assign r_forward = r_known && !r_stale && !sym_down;
  assign r_ready = !r_forward || rdata_ready;
  assign r_take = r_valid && r_ready;
  assign rdata_valid = r_valid && r_forward;
  assign rdata_data = {r_line, r_beat.resp[1], r_beat.data};

  // reads outstanding at a clk_sym reset are drained and their beats dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_out <= '0;
      read_stale <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        logic       issued;
        logic       ended;
        logic [2:0] out_next;
        logic [2:0] stale_next;

        issued = ar_load && ar_line == 2'(line);
        ended = r_take && r_known && r_beat.last && r_line == 2'(line);
        out_next = read_out[line] + 3'(issued) - 3'(ended);
        stale_next = read_stale[line] - 3'(ended && r_stale);

        read_out[line] <= out_next;
        read_stale[line] <= sym_down ? out_next : stale_next;
      end
    end
  end

endmodule
