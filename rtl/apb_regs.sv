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
  localparam int SNAP_BITS = 1 + LINES + LINES * 8 * 16;

  // register offsets, in words
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] LINE_CTRL_WORD = 10'h001;
  localparam logic [9:0] RETRY_LIMIT_WORD = 10'h002;
  localparam logic [9:0] DRAM_BASE_WORD = 10'h003;
  localparam logic [9:0] STATUS_WORD = 10'h004;
  localparam logic [4:0] COUNTER_BLOCK = 5'b00010;

  // handshake ends on the clk_sym side
  logic apb_alive;
  logic cfg_ack;
  logic cfg_req_sym;
  logic snap_ack;
  logic snap_req_sym;

  // clk_apb side
  logic [2*LINES-1:0]     line_ctrl;
  logic [2:0]             retry_limit;
  logic [10:0]            dram_base;
  logic                   sym_alive;

  // either reset ending is seen from the other side through a synchronizer
  // cleared by that reset, as the FIFOs do
  sync_bit u_sym_alive (.clk(clk_apb), .rst_n(sym_rst_n), .d(1'b1), .q(sym_alive));

  // address decode
  logic [9:0]  word;
  logic        is_counter;
  logic        mapped;
  logic        writable;
  logic        setup;
  logic        write_access;

  assign word = apb_paddr[11:2];
  assign is_counter = (word[9:5] == COUNTER_BLOCK);
  assign mapped = (apb_paddr[1:0] == 2'b00) && (is_counter || (word <= STATUS_WORD));
  assign writable = (word == LINE_CTRL_WORD) || (word == RETRY_LIMIT_WORD) || (word == DRAM_BASE_WORD);
  assign setup = apb_psel && !apb_penable;
  assign write_access = apb_psel && apb_penable && apb_pwrite && writable;
  assign apb_pready = 1'b1;

  // counter snapshot as seen on the clk_apb side
  logic [SNAP_BITS-1:0]          snap_apb;
  logic                          status_cfg_valid;
  logic [LINES-1:0]              status_gate_en;
  logic [LINES-1:0][7:0][15:0]   counters_apb;

  assign {status_cfg_valid, status_gate_en, counters_apb} = snap_apb;

  // read data and error are registered in the setup phase, so the access
  // phase drives them from flops
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_counter) begin
      read_value = {16'd0, counters_apb[word[4:3]][word[2:0]]};
    end else begin
      case (word)
        ID_WORD: read_value = BLOCK_ID;
        LINE_CTRL_WORD: read_value = {24'd0, line_ctrl};
        RETRY_LIMIT_WORD: read_value = {29'd0, retry_limit};
        DRAM_BASE_WORD: read_value = {dram_base, 21'd0};
        STATUS_WORD: read_value = {24'd0, status_gate_en, 3'd0, status_cfg_valid};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (setup) begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= !mapped || (apb_pwrite && !writable);
    end else begin
      apb_pslverr <= 1'b0;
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

  // the holding register has no reset. It changes only while no transfer is
  // in flight, and a reset of it could change it under the other side's capture
  always_ff @(posedge clk_apb) begin
    if (!write_access && cfg_dirty && cfg_idle && sym_alive) begin
      cfg_hold <= {line_ctrl, retry_limit, dram_base};
    end
  end

  // snapshot handshake, clk_apb side
  // the first round after either reset only starts the handshake, because
  // the clk_sym holding register may not have been written yet
  logic                 snap_req;
  logic                 snap_ack_apb;
  logic                 snap_primed;
  logic [SNAP_BITS-1:0] snap_hold;

  sync_bit u_snap_ack (.clk(clk_apb), .rst_n(apb_rst_n), .d(snap_ack), .q(snap_ack_apb));

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      snap_req <= 1'b0;
      snap_primed <= 1'b0;
      snap_apb <= '0;
    end else if (!sym_alive) begin
      snap_req <= 1'b0;
      snap_primed <= 1'b0;
    end else if (snap_ack_apb == snap_req) begin
      snap_req <= !snap_req;
      snap_primed <= 1'b1;
      if (snap_primed) begin
        snap_apb <= snap_hold;
      end
    end
  end

  // clk_sym side

  sync_bit u_apb_alive (.clk(clk_sym), .rst_n(apb_rst_n), .d(1'b1), .q(apb_alive));
  sync_bit u_cfg_req (.clk(clk_sym), .rst_n(sym_rst_n), .d(cfg_req), .q(cfg_req_sym));
  sync_bit u_snap_req (.clk(clk_sym), .rst_n(sym_rst_n), .d(snap_req), .q(snap_req_sym));

  // lines read as disabled while the clk_apb side is in reset
  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_enable <= '0;
      cfg_lowpower <= '0;
      cfg_retry_limit <= RETRY_RESET;
      cfg_dram_base <= '0;
    end else if (!apb_alive) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_enable <= '0;
      cfg_lowpower <= '0;
      cfg_retry_limit <= RETRY_RESET;
      cfg_dram_base <= '0;
    end else if (cfg_req_sym != cfg_ack) begin
      cfg_ack <= cfg_req_sym;
      cfg_valid <= 1'b1;
      {cfg_lowpower, cfg_enable, cfg_retry_limit, cfg_dram_base} <= cfg_hold;
    end
  end

  // the snapshot holding register has no reset, for the same reason as
  // cfg_hold: the clk_apb side may be copying it when rst_sym_n is asserted
  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      snap_ack <= 1'b0;
    end else if (!apb_alive) begin
      snap_ack <= 1'b0;
    end else if (snap_req_sym != snap_ack) begin
      snap_ack <= snap_req_sym;
    end
  end

  always_ff @(posedge clk_sym) begin
    if (apb_alive && snap_req_sym != snap_ack) begin
      for (int line = 0; line < LINES; line++) begin
        snap_hold[line*128 +: 16] <= cnt_admit[line];
        snap_hold[line*128 + 16 +: 16] <= cnt_drop[line];
        snap_hold[line*128 + 32 +: 16] <= cnt_dtus[line];
        snap_hold[line*128 + 48 +: 16] <= cnt_replays[line];
        snap_hold[line*128 + 64 +: 16] <= cnt_expired[line];
        snap_hold[line*128 + 80 +: 16] <= cnt_failed[line];
        snap_hold[line*128 + 96 +: 16] <= cnt_ack_drops[line];
        snap_hold[line*128 + 112 +: 16] <= cnt_axi_errors[line];
      end
      snap_hold[SNAP_BITS-1 -: 1 + LINES] <= {cfg_valid, gate_en};
    end
  end

endmodule
