module axi_master
  import dtu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_down,

  // burst words from clk_sym
  input  logic        burst_valid,
  output logic        burst_ready,
  input  logic [98:0] burst_data,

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

  localparam int BUFFER_WORDS = 2 * BURST_WORDS;
  localparam int COMMANDS = 4;
  localparam int TRACK_DEPTH = 8;

  typedef struct packed {
    logic        first;
    logic        last;
    logic        report;
    logic [2:0]  len1;
    logic [28:0] addr;
    logic [63:0] data;
  } burst_word_t;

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

  // input register for burst words
  logic        in_valid;
  burst_word_t in_word;
  logic        in_take;

  // write buffer, pointers one bit wider than the index
  logic [BUFFER_WORDS-1:0][63:0] buffer;
  logic [4:0] buf_read;
  logic [4:0] buf_write;
  logic [4:0] buf_commit;
  logic [4:0] buf_aw_end;
  logic [4:0] buf_used;
  logic       buf_space;

  // collected bursts from collection to the end of W
  write_cmd_t [COMMANDS-1:0] cmd;
  logic [2:0] cmd_write;
  logic [2:0] cmd_aw;
  logic [2:0] cmd_aw_done;
  logic [2:0] cmd_w;
  logic       cmd_full;

  logic       collecting;
  logic [3:0] collect_count;
  logic       in_discard;
  logic [4:0] write_pos;
  logic [3:0] count_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_word <= '0;
    end else if (burst_ready) begin
      in_valid <= burst_valid;
      in_word <= burst_data;
    end
  end

  assign burst_ready = !in_valid || in_take;

  // burst collection
  // a FIFO flush by either reset can cut a burst, so a burst is kept only
  // when it arrives whole, from its first word to a last word of its length
  assign buf_used = buf_write - buf_read;
  assign buf_space = buf_used != 5'(BUFFER_WORDS);
  assign cmd_full = (cmd_write - cmd_w) == 3'(COMMANDS);
  assign in_discard = sym_down || (!in_word.first && !collecting);
  assign in_take = in_valid && (in_discard || (buf_space && !cmd_full));
  assign write_pos = in_word.first ? buf_commit : buf_write;
  assign count_new = in_word.first ? 4'd1 : collect_count + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      buf_write <= '0;
      buf_commit <= '0;
      cmd <= '0;
      cmd_write <= '0;
      collecting <= 1'b0;
      collect_count <= '0;
    end else if (sym_down) begin
      // bursts whose AW is out are finished, the rest are dropped
      buf_write <= buf_aw_end;
      buf_commit <= buf_aw_end;
      cmd_write <= cmd_aw;
      collecting <= 1'b0;
    end else if (in_take && !in_discard) begin
      buffer[write_pos[3:0]] <= in_word.data;
      if (in_word.last) begin
        collecting <= 1'b0;
        if (count_new == 4'(in_word.len1) + 4'd1) begin
          cmd[cmd_write[1:0]] <= '{addr: in_word.addr, len1: in_word.len1, report: in_word.report};
          cmd_write <= cmd_write + 3'd1;
          buf_write <= write_pos + 5'd1;
          buf_commit <= write_pos + 5'd1;
        end else begin
          buf_write <= buf_commit;
        end
      end else if (count_new == 4'(BURST_WORDS)) begin
        collecting <= 1'b0;
        buf_write <= buf_commit;
      end else begin
        collecting <= 1'b1;
        collect_count <= count_new;
        buf_write <= write_pos + 5'd1;
      end
    end
  end

  // write completion tracking, per line in AW order, oldest at entry 0
  track_t [LINES-1:0][TRACK_DEPTH-1:0] track;
  logic [LINES-1:0][3:0] track_count;

  // AW
  write_cmd_t aw_cmd;
  logic [1:0] aw_line;
  logic       aw_load;
  logic       aw_done;

  assign aw_cmd = cmd[cmd_aw[1:0]];
  assign aw_line = aw_cmd.addr[17:16];
  // AW is loaded only into an empty register, which keeps awready out of the
  // tracker's write enables; one AW every two cycles is ample for bursts that
  // average well over two beats
  assign aw_load = !axi_awvalid && cmd_aw != cmd_write && !sym_down && track_count[aw_line] != 4'(TRACK_DEPTH);
  assign aw_done = axi_awvalid && axi_awready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_awid <= '0;
      axi_awaddr <= '0;
      axi_awlen <= '0;
      cmd_aw <= '0;
      cmd_aw_done <= '0;
      buf_aw_end <= '0;
    end else begin
      if (aw_load) begin
        axi_awvalid <= 1'b1;
        axi_awid <= {2'b00, aw_line};
        axi_awaddr <= {aw_cmd.addr, 3'b000};
        axi_awlen <= {5'd0, aw_cmd.len1};
        cmd_aw <= cmd_aw + 3'd1;
        buf_aw_end <= buf_aw_end + 5'(aw_cmd.len1) + 5'd1;
      end else if (aw_done) begin
        axi_awvalid <= 1'b0;
      end
      if (aw_done) begin
        cmd_aw_done <= cmd_aw_done + 3'd1;
      end
    end
  end

  // W follows the AW of its burst
  logic [2:0] w_len1;
  logic [2:0] w_beat;
  logic       w_load;
  logic       w_final;

  assign w_len1 = cmd[cmd_w[1:0]].len1;
  assign w_load = (!axi_wvalid || axi_wready) && cmd_w != cmd_aw_done;
  assign w_final = w_beat == w_len1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wdata <= '0;
      axi_wlast <= 1'b0;
      buf_read <= '0;
      cmd_w <= '0;
      w_beat <= '0;
    end else if (w_load) begin
      axi_wvalid <= 1'b1;
      axi_wdata <= buffer[buf_read[3:0]];
      axi_wlast <= w_final;
      buf_read <= buf_read + 5'd1;
      if (w_final) begin
        w_beat <= '0;
        cmd_w <= cmd_w + 3'd1;
      end else begin
        w_beat <= w_beat + 3'd1;
      end
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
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
  assign resp_forward = !resp_track.stale && (resp_track.report || resp_error);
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
