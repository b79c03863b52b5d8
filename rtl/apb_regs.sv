module apb_regs
  import dtu_pkg::*;
(
  input  logic                   clk_apb,
  input  logic                   apb_rst_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 20..8 belong to no field
  input  logic [31:0]            apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   clk_sym,
  input  logic                   sym_rst_n,
  output logic                   cfg_valid,
  output logic [LINES-1:0]       cfg_enable,
  output logic [LINES-1:0]       cfg_lowpower,
  output logic [2:0]             cfg_retry_limit,
  output logic [10:0]            cfg_dram_base,
  input  logic [LINES-1:0]       gate_en,
  input  logic [LINES-1:0]       line_flushed,
  input  logic [LINES-1:0][15:0] cnt_admit,
  input  logic [LINES-1:0][15:0] cnt_drop,
  input  logic [LINES-1:0][15:0] cnt_dtus,
  input  logic [LINES-1:0][15:0] cnt_replays,
  input  logic [LINES-1:0][15:0] cnt_expired,
  input  logic [LINES-1:0][15:0] cnt_failed,
  input  logic [LINES-1:0][15:0] cnt_ack_drops,
  input  logic [LINES-1:0][15:0] cnt_axi_errors
);

  localparam logic [31:0] BLOCK_ID = 32'h4454_0001;
  localparam logic [2:0]  RETRY_RESET = 3'd2;
  localparam int CFG_BITS = 2 * LINES + 3 + 11;

  // register offsets, in words
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] LINE_CTRL_WORD = 10'h001;
  localparam logic [9:0] RETRY_LIMIT_WORD = 10'h002;
  localparam logic [9:0] DRAM_BASE_WORD = 10'h003;
  localparam logic [9:0] STATUS_WORD = 10'h004;
  localparam logic [4:0] COUNTER_BLOCK = 5'b00010;

  // handshake ends on the clk_sym side
  logic apb_alive;
  logic sym_fresh;
  logic sym_ack;
  logic link_req_sym;
  logic cfg_ack;
  logic cfg_req_sym;
  logic fetch_ack;
  logic fetch_req_sym;

  // clk_apb side
  logic [2*LINES-1:0]     line_ctrl;
  logic [2:0]             retry_limit;
  logic [10:0]            dram_base;
  logic                   sym_alive;

  // reset exchange
  // a reset of either side starts an exchange like the FIFO flush: link_req,
  // raised by a clk_apb reset or by sym_fresh, is answered by sym_ack. Each
  // flag stays up until the other side has answered, so no reset is missed
  // however short. Each side holds its handshakes idle until it has seen the
  // other side's part, which the other side takes in the same edge as it
  // forces its own toggles to their reset values.
  logic link_req;
  logic link_drain;
  logic sym_fresh_apb;
  logic sym_ack_apb;

  sync_bit u_sym_fresh (.clk(clk_apb), .rst_n(apb_rst_n), .d(sym_fresh), .q(sym_fresh_apb));
  sync_bit u_sym_ack (.clk(clk_apb), .rst_n(apb_rst_n), .d(sym_ack), .q(sym_ack_apb));

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      link_req <= 1'b1;
      link_drain <= 1'b0;
    end else if (link_req) begin
      if (sym_ack_apb) begin
        link_req <= 1'b0;
        link_drain <= 1'b1;
      end
    end else if (link_drain) begin
      if (!sym_ack_apb) begin
        link_drain <= 1'b0;
      end
    end else if (sym_fresh_apb) begin
      link_req <= 1'b1;
    end
  end

  assign sym_alive = !link_req && !sym_fresh_apb;

  // address decode
  logic [9:0]  word;
  logic        is_counter;
  logic        mapped;
  logic        writable;
  logic        answered;
  logic        start;
  logic        fetch_read;
  logic        write_access;
  logic        fetch_start;
  logic        fetch_held;

  assign word = apb_paddr[11:2];
  assign is_counter = (word[9:5] == COUNTER_BLOCK);
  assign mapped = (apb_paddr[1:0] == 2'b00) && (is_counter || (word <= STATUS_WORD));
  assign writable = (word == LINE_CTRL_WORD) || (word == RETRY_LIMIT_WORD) || (word == DRAM_BASE_WORD);
  assign fetch_read = !apb_pwrite && (is_counter || word == STATUS_WORD) && apb_paddr[1:0] == 2'b00;

  // fetch of a counter or STATUS from the clk_sym side
  // the read waits in its access phase until the addressed value is back
  logic        fetch_req;
  logic        fetch_ack_apb;
  logic        fetching;
  logic [5:0]  fetch_select;
  logic [15:0] fetch_hold;

  sync_bit u_fetch_ack (.clk(clk_apb), .rst_n(apb_rst_n), .d(fetch_ack), .q(fetch_ack_apb));

  // an access is answered once, normally in its setup phase. One whose setup
  // phase fell in reset is answered in its first access cycle after it. A
  // fetched read waits while the exchange runs with the clk_sym side out of
  // reset, as after a clk_apb reset alone, since that side's values are kept
  assign fetch_held = fetch_read && link_req && !sym_fresh_apb;
  assign start = apb_psel && !answered && !fetching && !fetch_held;
  assign write_access = apb_psel && apb_penable && apb_pwrite && writable && answered;
  assign fetch_start = start && fetch_read && sym_alive;

  // the port is not ready while the register file is in reset
  assign apb_pready = answered;

  // read data and error of the other registers are registered in the setup
  // phase, so the access phase drives them from flops
  logic [31:0] read_value;

  always_comb begin
    case (word)
      ID_WORD: read_value = BLOCK_ID;
      LINE_CTRL_WORD: read_value = {24'd0, line_ctrl};
      RETRY_LIMIT_WORD: read_value = {29'd0, retry_limit};
      DRAM_BASE_WORD: read_value = {dram_base, 21'd0};
      default: read_value = '0;
    endcase
  end

  // while the clk_sym side is in reset, a fetch ends at once and reads zero,
  // the counters' reset value
  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      answered <= 1'b0;
      fetch_req <= 1'b0;
      fetching <= 1'b0;
      fetch_select <= '0;
    end else begin
      if (answered && apb_psel && apb_penable) begin
        answered <= 1'b0;
        apb_pslverr <= 1'b0;
      end else if (start) begin
        apb_prdata <= apb_pwrite ? 32'd0 : read_value;
        apb_pslverr <= !mapped || (apb_pwrite && !writable);
        answered <= !fetch_start;
      end

      if (!sym_alive) begin
        fetch_req <= 1'b0;
        if (fetching) begin
          apb_prdata <= '0;
          answered <= 1'b1;
          fetching <= 1'b0;
        end
      end else if (fetch_start) begin
        fetch_req <= !fetch_req;
        fetching <= 1'b1;
        fetch_select <= {word == STATUS_WORD, word[4:0]};
      end else if (fetching && fetch_ack_apb == fetch_req) begin
        apb_prdata <= {16'd0, fetch_hold};
        answered <= 1'b1;
        fetching <= 1'b0;
      end
    end
  end

  // configuration registers
  // cfg_dirty asks for a transfer. It is set by every write and while the
  // clk_sym side is in reset, so the configuration is sent again after it
  logic                cfg_dirty;
  logic                cfg_req;
  logic                cfg_ack_apb;
  logic [CFG_BITS-1:0] cfg_hold;
  logic                cfg_idle;

  sync_bit u_cfg_ack (.clk(clk_apb), .rst_n(apb_rst_n), .d(cfg_ack), .q(cfg_ack_apb));

  assign cfg_idle = (cfg_ack_apb == cfg_req);

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      line_ctrl <= '0;
      retry_limit <= RETRY_RESET;
      dram_base <= '0;
    end else if (write_access) begin
      case (word)
        LINE_CTRL_WORD: line_ctrl <= apb_pwdata[2*LINES-1:0];
        RETRY_LIMIT_WORD: retry_limit <= apb_pwdata[2:0];
        DRAM_BASE_WORD: dram_base <= apb_pwdata[31:21];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      cfg_dirty <= 1'b1;
      cfg_req <= 1'b0;
    end else if (!sym_alive) begin
      cfg_dirty <= 1'b1;
      cfg_req <= 1'b0;
    end else if (write_access) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_dirty && cfg_idle) begin
      cfg_dirty <= 1'b0;
      cfg_req <= !cfg_req;
    end
  end

  // no reset, so that a clk_apb reset cannot change the word while the
  // clk_sym side takes it. It is read only after a toggle of cfg_req, which
  // is made in the same edge as the capture.
  always_ff @(posedge clk_apb) begin
    if (!write_access && cfg_dirty && cfg_idle && sym_alive) begin
      cfg_hold <= {line_ctrl, retry_limit, dram_base};
    end
  end

  // clk_sym side

  sync_bit u_link_req (.clk(clk_sym), .rst_n(sym_rst_n), .d(link_req), .q(link_req_sym));
  sync_bit u_cfg_req (.clk(clk_sym), .rst_n(sym_rst_n), .d(cfg_req), .q(cfg_req_sym));
  sync_bit u_fetch_req (.clk(clk_sym), .rst_n(sym_rst_n), .d(fetch_req), .q(fetch_req_sym));

  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      sym_fresh <= 1'b1;
      sym_ack <= 1'b0;
    end else begin
      sym_ack <= link_req_sym;
      if (link_req_sym) begin
        sym_fresh <= 1'b0;
      end
    end
  end

  assign apb_alive = !sym_fresh && !link_req_sym;

  logic        cfg_take;
  logic [10:0] base_next;

  assign cfg_take = apb_alive && (cfg_req_sym != cfg_ack);

  // lines read as disabled until the exchange after a clk_apb reset ends
  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_enable <= '0;
      cfg_lowpower <= '0;
      cfg_retry_limit <= RETRY_RESET;
      base_next <= '0;
    end else if (!apb_alive) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_enable <= '0;
      cfg_lowpower <= '0;
      cfg_retry_limit <= RETRY_RESET;
    end else if (cfg_take) begin
      cfg_ack <= cfg_req_sym;
      cfg_valid <= 1'b1;
      {cfg_lowpower, cfg_enable, cfg_retry_limit, base_next} <= cfg_hold;
    end
  end

  // The base in force changes only while every line is off and has written
  // all it had, so that the lines still write their DTUs and padding at the
  // old base after a clk_apb reset. A base taken while a line is not yet
  // flushed comes into force once every line is.
  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      cfg_dram_base <= '0;
    end else if (&line_flushed) begin
      cfg_dram_base <= cfg_take ? cfg_hold[10:0] : base_next;
    end
  end

  // fetch, clk_sym side
  logic [LINES-1:0][7:0][15:0] counters;
  logic [15:0]                 fetch_value;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      counters[line][0] = cnt_admit[line];
      counters[line][1] = cnt_drop[line];
      counters[line][2] = cnt_dtus[line];
      counters[line][3] = cnt_replays[line];
      counters[line][4] = cnt_expired[line];
      counters[line][5] = cnt_failed[line];
      counters[line][6] = cnt_ack_drops[line];
      counters[line][7] = cnt_axi_errors[line];
    end
    if (fetch_select[5]) begin
      fetch_value = {8'd0, gate_en, 3'd0, cfg_valid};
    end else begin
      fetch_value = counters[fetch_select[4:3]][fetch_select[2:0]];
    end
  end

  // fetch_ack keeps its value through a clk_sym reset, which the clk_apb
  // side would otherwise take for an answer, and returns to zero only once
  // that side has seen the reset and ended its fetch
  always_ff @(posedge clk_sym) begin
    if (link_req_sym) begin
      fetch_ack <= 1'b0;
    end else if (apb_alive && fetch_req_sym != fetch_ack) begin
      fetch_ack <= fetch_req_sym;
    end
  end

  // no reset, so that a clk_sym reset cannot change the value while the
  // clk_apb side copies it
  always_ff @(posedge clk_sym) begin
    if (apb_alive && fetch_req_sym != fetch_ack) begin
      fetch_hold <= fetch_value;
    end
  end

endmodule
