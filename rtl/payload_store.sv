module payload_store
  import dtu_pkg::*;
(
  input  logic                         clk_sym,
  input  logic                         sym_rst_n,
  input  logic                         clk_mem,
  input  logic                         mem_rst_n,

  input  logic [10:0]                  cfg_dram_base,
  input  logic [LINES-1:0]             gate_en,
  input  logic [LINES-1:0]             line_active,
  input  logic [LINES-1:0]             line_flush,

  // dram queues
  input  logic [LINES-1:0]             dq_valid,
  input  logic [LINES-1:0][127:0]      dq_data,
  input  logic [LINES-1:0]             dq_two,
  input  logic [LINES-1:0]             dq_header,
  input  logic [LINES-1:0][4:0]        dq_words,
  input  logic [LINES-1:0]             dq_has_header,
  output logic [LINES-1:0]             dq_pop,

  // replay requests
  input  logic                         req_valid,
  input  logic [1:0]                   req_line,
  input  logic [7:0]                   req_sid,
  input  logic [20:0]                  req_addr,
  input  logic [7:0]                   req_len,
  output logic [LINES-1:0][2:0]        req_free,

  // readback and write completion
  output logic [LINES-1:0]             rb_valid,
  output logic [63:0]                  rb_data,
  output logic                         rb_last,
  input  logic [LINES-1:0][3:0]        rb_free,
  input  logic [LINES-1:0][8:0]        replay_free,
  output logic [LINES-1:0]             wr_done_valid,
  output logic [7:0]                   wr_done_sid,

  output logic [LINES-1:0]             store_busy,
  output logic [LINES-1:0][15:0]       cnt_axi_errors,

  // AXI4 master, clk_mem
  output logic [3:0]                   axi_awid,
  output logic [31:0]                  axi_awaddr,
  output logic [7:0]                   axi_awlen,
  output logic [2:0]                   axi_awsize,
  output logic [1:0]                   axi_awburst,
  output logic                         axi_awvalid,
  input  logic                         axi_awready,
  output logic [63:0]                  axi_wdata,
  output logic [7:0]                   axi_wstrb,
  output logic                         axi_wlast,
  output logic                         axi_wvalid,
  input  logic                         axi_wready,
  input  logic [3:0]                   axi_bid,
  input  logic [1:0]                   axi_bresp,
  input  logic                         axi_bvalid,
  output logic                         axi_bready,
  output logic [3:0]                   axi_arid,
  output logic [31:0]                  axi_araddr,
  output logic [7:0]                   axi_arlen,
  output logic [2:0]                   axi_arsize,
  output logic [1:0]                   axi_arburst,
  output logic                         axi_arvalid,
  input  logic                         axi_arready,
  input  logic [3:0]                   axi_rid,
  input  logic [63:0]                  axi_rdata,
  input  logic [1:0]                   axi_rresp,
  input  logic                         axi_rlast,
  input  logic                         axi_rvalid,
  output logic                         axi_rready
);

  // each domain sees a reset of the other one as the command FIFO's flush,
  // which is held until both sides have taken part in it, however short the
  // reset. The other FIFOs of either direction start their flushes within a
  // cycle of it.
  logic mem_down;
  logic sym_down;

  // crossings
  logic         data_in_valid;
  logic         data_in_ready;
  logic [128:0] data_in_word;
  logic         data_out_valid;
  logic         data_out_ready;
  logic [128:0] data_out_word;

  logic        cmd_in_valid;
  logic        cmd_in_ready;
  logic [32:0] cmd_in_data;
  logic        cmd_out_valid;
  logic        cmd_out_ready;
  logic [32:0] cmd_out_data;

  logic        ar_in_valid;
  logic        ar_in_ready;
  logic [31:0] ar_in_data;
  logic        ar_out_valid;
  logic        ar_out_ready;
  logic [31:0] ar_out_data;

  logic        resp_in_valid;
  logic        resp_in_ready;
  logic [11:0] resp_in_data;
  logic        resp_out_valid;
  logic        resp_out_ready;
  logic [11:0] resp_out_data;

  logic        rdata_in_valid;
  logic        rdata_in_ready;
  logic [66:0] rdata_in_data;
  logic        rdata_out_valid;
  logic        rdata_out_ready;
  logic [66:0] rdata_out_data;

  // second read ports and most flush flags of the FIFOs are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic         data_second_valid;
  logic [128:0] data_second_word;
  logic        cmd_second_valid;
  logic [32:0] cmd_second_data;
  logic        ar_second_valid;
  logic [31:0] ar_second_data;
  logic        resp_second_valid;
  logic [11:0] resp_second_data;
  logic        rdata_second_valid;
  logic [66:0] rdata_second_data;
  logic        data_in_flush;
  logic        data_out_flush;
  logic        ar_in_flush;
  logic        ar_out_flush;
  logic        resp_in_flush;
  logic        resp_out_flush;
  logic        rdata_in_flush;
  logic        rdata_out_flush;
  /* verilator lint_on UNUSEDSIGNAL */

  // write data is streamed to W from this FIFO, so it holds two bursts: one
  // being written while the one before it is sent. An entry carries two
  // words, so the clk_sym side moves more than the W channel takes
  cdc_fifo #(.WIDTH(129), .DEPTH(BURST_WORDS)) u_data_fifo (
    .wr_clk(clk_sym), .wr_rst_n(sym_rst_n), .wr_flush(data_in_flush),
    .wr_valid(data_in_valid), .wr_ready(data_in_ready), .wr_data(data_in_word),
    .rd_clk(clk_mem), .rd_rst_n(mem_rst_n), .rd_flush(data_out_flush),
    .rd_valid(data_out_valid), .rd_ready(data_out_ready), .rd_data(data_out_word),
    .rd_valid2(data_second_valid), .rd_data2(data_second_word), .rd_ready2(1'b0)
  );

  // a command's entry is seen free by the writer about seven clk_sym cycles
  // after it is written, and header bursts of four lines can write one every
  // two cycles, so four entries would stall the writer
  cdc_fifo #(.WIDTH(33), .DEPTH(8)) u_cmd_fifo (
    .wr_clk(clk_sym), .wr_rst_n(sym_rst_n), .wr_flush(mem_down),
    .wr_valid(cmd_in_valid), .wr_ready(cmd_in_ready), .wr_data(cmd_in_data),
    .rd_clk(clk_mem), .rd_rst_n(mem_rst_n), .rd_flush(sym_down),
    .rd_valid(cmd_out_valid), .rd_ready(cmd_out_ready), .rd_data(cmd_out_data),
    .rd_valid2(cmd_second_valid), .rd_data2(cmd_second_data), .rd_ready2(1'b0)
  );

  cdc_fifo #(.WIDTH(32), .DEPTH(4)) u_ar_fifo (
    .wr_clk(clk_sym), .wr_rst_n(sym_rst_n), .wr_flush(ar_in_flush),
    .wr_valid(ar_in_valid), .wr_ready(ar_in_ready), .wr_data(ar_in_data),
    .rd_clk(clk_mem), .rd_rst_n(mem_rst_n), .rd_flush(ar_out_flush),
    .rd_valid(ar_out_valid), .rd_ready(ar_out_ready), .rd_data(ar_out_data),
    .rd_valid2(ar_second_valid), .rd_data2(ar_second_data), .rd_ready2(1'b0)
  );

  cdc_fifo #(.WIDTH(12), .DEPTH(4)) u_resp_fifo (
    .wr_clk(clk_mem), .wr_rst_n(mem_rst_n), .wr_flush(resp_in_flush),
    .wr_valid(resp_in_valid), .wr_ready(resp_in_ready), .wr_data(resp_in_data),
    .rd_clk(clk_sym), .rd_rst_n(sym_rst_n), .rd_flush(resp_out_flush),
    .rd_valid(resp_out_valid), .rd_ready(resp_out_ready), .rd_data(resp_out_data),
    .rd_valid2(resp_second_valid), .rd_data2(resp_second_data), .rd_ready2(1'b0)
  );

  cdc_fifo #(.WIDTH(67), .DEPTH(8)) u_rdata_fifo (
    .wr_clk(clk_mem), .wr_rst_n(mem_rst_n), .wr_flush(rdata_in_flush),
    .wr_valid(rdata_in_valid), .wr_ready(rdata_in_ready), .wr_data(rdata_in_data),
    .rd_clk(clk_sym), .rd_rst_n(sym_rst_n), .rd_flush(rdata_out_flush),
    .rd_valid(rdata_out_valid), .rd_ready(rdata_out_ready), .rd_data(rdata_out_data),
    .rd_valid2(rdata_second_valid), .rd_data2(rdata_second_data), .rd_ready2(1'b0)
  );

  // clk_sym side
  logic [LINES-1:0] write_busy;
  logic [LINES-1:0] read_busy;
  logic [LINES-1:0] write_error;
  logic [LINES-1:0] read_error;

  store_writer u_writer (
    .clk(clk_sym), .rst_n(sym_rst_n),
    .cfg_dram_base, .gate_en, .line_flush, .mem_down,
    .dq_valid, .dq_data, .dq_two, .dq_header, .dq_words, .dq_has_header, .dq_pop,
    .data_valid(data_in_valid), .data_ready(data_in_ready), .data_word(data_in_word),
    .cmd_valid(cmd_in_valid), .cmd_ready(cmd_in_ready), .cmd_data(cmd_in_data),
    .resp_valid(resp_out_valid), .resp_ready(resp_out_ready), .resp_data(resp_out_data),
    .wr_done_valid, .wr_done_sid,
    .busy(write_busy), .err_inc(write_error)
  );

  // the SID is already part of the request's address
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] unused_sid;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_sid = req_sid;

  store_reader u_reader (
    .clk(clk_sym), .rst_n(sym_rst_n),
    .gate_en, .line_active, .line_flush, .mem_down,
    .req_valid, .req_line, .req_addr, .req_len, .req_free,
    .rb_valid, .rb_data, .rb_last, .rb_free, .replay_free,
    .ar_valid(ar_in_valid), .ar_ready(ar_in_ready), .ar_data(ar_in_data),
    .rdata_valid(rdata_out_valid), .rdata_ready(rdata_out_ready), .rdata_data(rdata_out_data),
    .busy(read_busy), .err_inc(read_error)
  );

  assign store_busy = write_busy | read_busy;

  // error counters, one cycle behind the responses
  logic [LINES-1:0] write_error_seen;
  logic [LINES-1:0] read_error_seen;

  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      write_error_seen <= '0;
      read_error_seen <= '0;
      cnt_axi_errors <= '0;
    end else begin
      write_error_seen <= write_error;
      read_error_seen <= read_error;
      for (int line = 0; line < LINES; line++) begin
        cnt_axi_errors[line] <= cnt_axi_errors[line] + 16'(write_error_seen[line]) + 16'(read_error_seen[line]);
      end
    end
  end

  // clk_mem side
  axi_master u_master (
    .clk(clk_mem), .rst_n(mem_rst_n), .sym_down,
    .data_valid(data_out_valid), .data_ready(data_out_ready), .data_word(data_out_word),
    .cmd_valid(cmd_out_valid), .cmd_ready(cmd_out_ready), .cmd_data(cmd_out_data),
    .ar_cmd_valid(ar_out_valid), .ar_cmd_ready(ar_out_ready), .ar_cmd_data(ar_out_data),
    .resp_valid(resp_in_valid), .resp_ready(resp_in_ready), .resp_data(resp_in_data),
    .rdata_valid(rdata_in_valid), .rdata_ready(rdata_in_ready), .rdata_data(rdata_in_data),
    .axi_awid, .axi_awaddr, .axi_awlen, .axi_awsize, .axi_awburst, .axi_awvalid, .axi_awready,
    .axi_wdata, .axi_wstrb, .axi_wlast, .axi_wvalid, .axi_wready,
    .axi_bid, .axi_bresp, .axi_bvalid, .axi_bready,
    .axi_arid, .axi_araddr, .axi_arlen, .axi_arsize, .axi_arburst, .axi_arvalid, .axi_arready,
    .axi_rid, .axi_rdata, .axi_rresp, .axi_rlast, .axi_rvalid, .axi_rready
  );

endmodule
