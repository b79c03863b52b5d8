`timescale 1ns/1ps

module dtu_tx_tb;
  import dtu_ref_pkg::*;

  localparam int CHAINS = dtu_pkg::SCAN_CHAINS;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] LINE_CTRL = 12'h004;
  localparam logic [11:0] RETRY_LIMIT = 12'h008;
  localparam logic [11:0] DRAM_BASE = 12'h00c;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4454_0001;

  // counters, in register order
  localparam int ADMIT_PKTS = 0;
  localparam int DROP_PKTS = 1;
  localparam int DTUS = 2;
  localparam int REPLAYS = 3;
  localparam int EXPIRED = 4;
  localparam int FAILED = 5;
  localparam int ACK_DROPS = 6;
  localparam int AXI_ERRORS = 7;
  localparam int COUNTERS = 8;

  // how a counter is judged at the end of a run
  localparam int SKIP = 0;
  localparam int EQUAL = 1;
  localparam int AT_MOST = 2;
  localparam int AT_LEAST = 3;

  logic clk_sym;
  logic clk_pkt;
  logic clk_mem;
  logic clk_apb;
  logic rst_sym_n;
  logic rst_pkt_n;
  logic rst_mem_n;
  logic rst_apb_n;

  logic [CHAINS-1:0] scan_out;

  logic        pkt_valid;
  logic        pkt_ready;
  logic [63:0] pkt_data;
  logic [7:0]  pkt_keep;
  logic        pkt_last;
  logic [1:0]  pkt_line;

  logic        rx_ack_valid;
  logic [1:0]  rx_ack_line;
  logic [7:0]  rx_ack_sid;
  logic [5:0]  rx_ack_count;
  logic [31:0] rx_ack_bitmap;
  logic        rx_alloc_valid;
  logic [1:0]  rx_alloc_line;
  logic [10:0] rx_alloc_data_words;
  logic [10:0] rx_alloc_rmc_words;
  logic [8:0]  rx_alloc_dtu_words;
  logic        rx_sym_start;
  logic        rx_sym_rmc;
  logic [3:0]  rx_sym_down;
  logic        rx_tdd_up;

  logic [3:0]   sym_valid;
  logic [3:0]   sym_start;
  logic [3:0]   sym_idle;
  logic [255:0] sym_data;

  logic [3:0]  axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [3:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [3:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        checking;

  // the derivative with 64 window entries has the same ports
`ifdef DTU_TX_W64
  dtu_tx_w64 dut (
`else
  dtu_tx dut (
`endif
    .clk_sym             (clk_sym),
    .clk_pkt             (clk_pkt),
    .clk_mem             (clk_mem),
    .clk_apb             (clk_apb),
    .rst_sym_n           (rst_sym_n),
    .rst_pkt_n           (rst_pkt_n),
    .rst_mem_n           (rst_mem_n),
    .rst_apb_n           (rst_apb_n),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             ({CHAINS{1'b0}}),
    .scan_out            (scan_out),
    .pkt_valid           (pkt_valid),
    .pkt_ready           (pkt_ready),
    .pkt_data            (pkt_data),
    .pkt_keep            (pkt_keep),
    .pkt_last            (pkt_last),
    .pkt_line            (pkt_line),
    .rx_ack_valid        (rx_ack_valid),
    .rx_ack_line         (rx_ack_line),
    .rx_ack_sid          (rx_ack_sid),
    .rx_ack_count        (rx_ack_count),
    .rx_ack_bitmap       (rx_ack_bitmap),
    .rx_alloc_valid      (rx_alloc_valid),
    .rx_alloc_line       (rx_alloc_line),
    .rx_alloc_data_words (rx_alloc_data_words),
    .rx_alloc_rmc_words  (rx_alloc_rmc_words),
    .rx_alloc_dtu_words  (rx_alloc_dtu_words),
    .rx_sym_start        (rx_sym_start),
    .rx_sym_rmc          (rx_sym_rmc),
    .rx_sym_down         (rx_sym_down),
    .rx_tdd_up           (rx_tdd_up),
    .sym_valid           (sym_valid),
    .sym_start           (sym_start),
    .sym_idle            (sym_idle),
    .sym_data            (sym_data),
    .axi_awid            (axi_awid),
    .axi_awaddr          (axi_awaddr),
    .axi_awlen           (axi_awlen),
    .axi_awsize          (axi_awsize),
    .axi_awburst         (axi_awburst),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wlast           (axi_wlast),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bid             (axi_bid),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_arsize          (axi_arsize),
    .axi_arburst         (axi_arburst),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr)
  );

  pkt_source u_source (
    .clk_pkt   (clk_pkt),
    .rst_pkt_n (rst_pkt_n),
    .rst_sym_n (rst_sym_n),
    .active    (checking),
    .pkt_valid (pkt_valid),
    .pkt_ready (pkt_ready),
    .pkt_data  (pkt_data),
    .pkt_keep  (pkt_keep),
    .pkt_last  (pkt_last),
    .pkt_line  (pkt_line)
  );

  south_driver u_south (
    .clk_sym             (clk_sym),
    .rst_sym_n           (rst_sym_n),
    .rx_ack_valid        (rx_ack_valid),
    .rx_ack_line         (rx_ack_line),
    .rx_ack_sid          (rx_ack_sid),
    .rx_ack_count        (rx_ack_count),
    .rx_ack_bitmap       (rx_ack_bitmap),
    .rx_alloc_valid      (rx_alloc_valid),
    .rx_alloc_line       (rx_alloc_line),
    .rx_alloc_data_words (rx_alloc_data_words),
    .rx_alloc_rmc_words  (rx_alloc_rmc_words),
    .rx_alloc_dtu_words  (rx_alloc_dtu_words),
    .rx_sym_start        (rx_sym_start),
    .rx_sym_rmc          (rx_sym_rmc),
    .rx_sym_down         (rx_sym_down),
    .rx_tdd_up           (rx_tdd_up)
  );

  lane_monitor u_lanes (
    .clk_sym   (clk_sym),
    .rst_sym_n (rst_sym_n),
    .active    (checking),
    .sym_valid (sym_valid),
    .sym_start (sym_start),
    .sym_idle  (sym_idle),
    .sym_data  (sym_data)
  );

  axi_slave u_axi (
    .clk_mem     (clk_mem),
    .rst_mem_n   (rst_mem_n),
    .rst_sym_n   (rst_sym_n),
    .active      (checking),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  apb_master u_apb (
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .rst_sym_n   (rst_sym_n),
    .active      (checking),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // payload of every new dtu, for the close of a packet cut by rst_pkt_n
  typedef struct {
    int sid;
    int start;
    int bytes;
    int capacity;
  } dtu_span_t;

  bit           keep_stream;
  int           kept_dtus[LINES];
  byte unsigned stream_bytes[LINES][$];
  dtu_span_t    stream_dtus[LINES][$];

  initial begin
    keep_stream = 0;
    for (int k = 0; k < LINES; k++)
      kept_dtus[k] = 0;
  end

  // the lane monitor keeps a finished dtu until the next one starts, at
  // least two cycles later
  always @(negedge clk_sym)
    if (keep_stream)
      for (int k = 0; k < LINES; k++)
        if (lines[k].new_dtus != kept_dtus[k]) begin
          dtu_span_t span;
          bit [63:0] header;
          kept_dtus[k] = lines[k].new_dtus;
          header = u_lanes.dtu_words[k][0];
          span.sid = int'(header[63:56]);
          span.start = stream_bytes[k].size();
          span.bytes = int'(header[47:37]);
          span.capacity = 8 * int'(header[55:48]);
          for (int b = 0; b < span.bytes; b++)
            stream_bytes[k].push_back(byte'(u_lanes.dtu_words[k][1 + b / 8] >> (8 * (b % 8))));
          stream_dtus[k].push_back(span);
        end

  // write bursts of each line at the AXI port: accepted on AW and not yet
  // answered, the open dtu's sid and whether its payload has been written,
  // and the time of the last response
  int      bursts_open[LINES];
  int      open_sid[LINES];
  bit      open_written[LINES];
  realtime last_response[LINES];
  int      w_beats;

  initial begin
    w_beats = 0;
    for (int k = 0; k < LINES; k++) begin
      bursts_open[k] = 0;
      open_sid[k] = 0;
      open_written[k] = 0;
      last_response[k] = 0;
    end
  end

  // payload bursts of line 1 given on AW after a clk_mem reset, by word address
  bit      mem_reset_seen;
  longint  fresh_bursts[$];
  int      fresh_lengths[$];

  initial begin
    mem_reset_seen = 0;
    fresh_bursts.delete();
    fresh_lengths.delete();
  end

  always @(posedge clk_mem)
    if (!rst_mem_n) begin
      for (int k = 0; k < LINES; k++)
        bursts_open[k] = 0;
      w_beats = 0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        int line;
        int sid;
        line = int'(axi_awaddr[20:19]);
        sid = int'(axi_awaddr[18:11]);
        if (mem_reset_seen && line == 1 && axi_awaddr[10:3] != 0) begin
          fresh_bursts.push_back(longint'(axi_awaddr) >> 3);
          fresh_lengths.push_back(int'(axi_awlen) + 1);
        end
        bursts_open[line]++;
        open_written[line] = axi_awaddr[10:3] != 0;
        open_sid[line] = axi_awaddr[10:3] != 0 ? sid : (sid + 1) % 256;
      end
      if (axi_wvalid && axi_wready)
        w_beats = axi_wlast ? 0 : w_beats + 1;
      if (axi_bvalid && axi_bready) begin
        bursts_open[int'(axi_bid) & 3]--;
        last_response[int'(axi_bid) & 3] = $realtime;
      end
    end

  // run settings
  string       test;
  real         period_sym;
  int          seed;
  realtime     time_limit;
  logic [31:0] dram_base;
  int          counter_mode[LINES][COUNTERS];
  int          baseline[LINES][COUNTERS];
  int          expected_ack_drops[LINES];
  bit          acks_auto;
  int          line_words[LINES];
  int          line_rmc[LINES];
  int          line_length[LINES];
  real         surplus;
  string       figures[$];

  // clocks
  // The four clocks start at unrelated phases, so no two edges keep a fixed
  // relation over a run.
  task automatic start_clocks();
    real sym_high;
    sym_high = $rtoi(period_sym * 500.0) / 1000.0;
    fork
      begin
        #1.7;
        forever begin
          clk_sym = 1;
          #(sym_high);
          clk_sym = 0;
          #(period_sym - sym_high);
        end
      end
      begin
        #2.9;
        forever begin
          clk_pkt = 1;
          #4.0;
          clk_pkt = 0;
          #4.0;
        end
      end
      begin
        #0.45;
        forever begin
          clk_mem = 1;
          #3.75;
          clk_mem = 0;
          #3.75;
        end
      end
      begin
        #6.3;
        forever begin
          clk_apb = 1;
          #10.0;
          clk_apb = 0;
          #10.0;
        end
      end
    join_none
  endtask

  // reporting
  task automatic finish_run();
    foreach (figures[f])
      $display("%s", figures[f]);
    $display("NOTE checks %0d, errors %0d", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "run %s failed with %0d errors in %0d checks", test, errors, checks);
    end
  endtask

  function automatic void figure(string name, int value);
    figures.push_back($sformatf("FIGURE %s %0d", name, value));
  endfunction

  // waits
  task automatic sym_cycles(int count);
    repeat (count) @(posedge clk_sym);
  endtask

  task automatic wait_period(int target);
    while (period_index < target)
      @(posedge clk_sym);
  endtask

  task automatic wait_phase(int target, int phase);
    while (period_index < target || (period_index == target && u_south.phase < phase))
      @(posedge clk_sym);
  endtask

  task automatic wait_config_in_force();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_apb.read(STATUS, status);
      polls++;
    end while (!status[0] && polls < 200);
    if (!status[0])
      fail("STATUS never shows the configuration in force");
  endtask

  // registers
  task automatic read_counter(int line, int index, output int value);
    logic [31:0] data;
    u_apb.read(12'(12'h100 + 32 * line + 4 * index), data);
    if (data[31:16] != 0)
      fail($sformatf("counter %0d of line %0d reads %08x", index, line, data));
    value = int'(data[15:0]);
  endtask

  // STATUS and the counters of the clk_sym domain just after its reset
  // Bit 0 of STATUS rises once the configuration has been sent again, at a
  // time that is not specified, so it is judged only while rst_sym_n is held.
  task automatic reset_values(string when, logic [31:0] status_mask = 32'hffff_fffe);
    logic [31:0] data;
    int value;
    u_apb.read(STATUS, data);
    if ((data & (rst_sym_n ? status_mask : 32'hffff_ffff)) != 0)
      fail($sformatf("STATUS reads %08x %s", data, when));
    for (int k = 0; k < LINES; k++)
      for (int c = 0; c < COUNTERS; c++) begin
        read_counter(k, c, value);
        if (value != 0)
          fail($sformatf("counter %0d of line %0d is %0d %s", c, k, value, when));
      end
  endtask

  task automatic register_checks();
    logic [31:0] data;
    u_apb.expect_read(ID_ADDRESS, ID_VALUE);
    u_apb.expect_read(LINE_CTRL, 0);
    u_apb.expect_read(RETRY_LIMIT, 2);
    u_apb.expect_read(DRAM_BASE, 0);
    reset_values("after reset");

    // addresses outside the map, and writes to read-only registers
    u_apb.read(12'h014, data, 1);
    u_apb.read(12'h0fc, data, 1);
    u_apb.read(12'h180, data, 1);
    u_apb.read(12'hffc, data, 1);
    u_apb.write(12'h018, 32'hffff_ffff, 1);
    u_apb.write(ID_ADDRESS, 32'h1234_5678, 1);
    u_apb.write(STATUS, 32'hffff_ffff, 1);
    u_apb.write(12'h100, 32'h0000_ffff, 1);
    u_apb.write(12'h17c, 32'h0000_ffff, 1);
    u_apb.expect_read(ID_ADDRESS, ID_VALUE);
    u_apb.expect_read(12'h100, 0);
    u_apb.expect_read(12'h17c, 0);

    // unnamed fields read as zero
    u_apb.write(RETRY_LIMIT, 32'hffff_fffd);
    u_apb.expect_read(RETRY_LIMIT, 5);
    u_apb.write(DRAM_BASE, 32'h1234_56ff);
    u_apb.expect_read(DRAM_BASE, 32'h1220_0000);
    u_apb.write(LINE_CTRL, 32'hffff_ff00);
    u_apb.expect_read(LINE_CTRL, 0);
    u_apb.write(RETRY_LIMIT, 2);
    u_apb.write(DRAM_BASE, 0);
  endtask

  // LINE_CTRL as last written, and the state that each period starts with
  logic [7:0] line_control;
  realtime    start_time[PERIODS];

  // an AR for a disabled line may follow its boundary by this many clk_sym
  // cycles, for a burst that was on its way to the clk_mem side
  localparam int AR_MARGIN = 32;

  initial begin
    line_control = 0;
    for (int p = 0; p < PERIODS; p++)
      start_time[p] = 1.0e18;
  end

  function automatic byte control_state(logic [7:0] control, int k);
    if (!control[k])
      return LINE_DISABLED;
    return control[4 + k] ? LINE_LOW_POWER : LINE_ON;
  endfunction

  // return_slack periods from the boundary on, a line enabled again may
  // still wait for its flush
  function automatic void plan_line_states(logic [7:0] control, int first, int return_slack);
    for (int k = 0; k < LINES; k++) begin
      byte state;
      bit returning;
      state = control_state(control, k);
      returning = first > 0 && line_off(first - 1, k) && state == LINE_ON;
      for (int p = first < 0 ? 0 : first; p < PERIODS; p++) begin
        period_line_state[p][k] = state;
        period_return_open[p][k] = returning && p < first + return_slack;
      end
    end
  endfunction

  // a write takes effect at the next rx_sym_start, so it must not come close to one
  task automatic write_line_control(logic [7:0] control, int return_slack = 0);
    u_apb.write(LINE_CTRL, control);
    if (u_south.running && u_south.phase > SYMBOL_CYCLES - 64)
      fail($sformatf("LINE_CTRL written %0d cycles before rx_sym_start, too close to tell its boundary",
                     SYMBOL_CYCLES - u_south.phase));
    plan_line_states(control, period_index + 1, return_slack);
    line_control = control;
  endtask

  // a disabled line is flushed after the symbol of its boundary, and its sids restart
  always @(posedge clk_sym) begin
    if (rx_sym_start && period_index >= 0 && period_index < PERIODS) begin
      int p;
      p = period_index;
      start_time[p] = $realtime;
      for (int k = 0; k < LINES; k++)
        if (p >= 1 && period_line_state[p - 1][k] == LINE_DISABLED
            && (p == 1 || period_line_state[p - 2][k] != LINE_DISABLED)) begin
          lines[k].restart();
          u_lanes.restart_lane(k);
        end
    end
  end

  // only a replay burst in flight at the boundary finishes for a disabled line
  always @(posedge clk_mem)
    if (checking && rst_mem_n && axi_arvalid && axi_arready && period_index >= 0 && period_index < PERIODS) begin
      int line;
      int first;
      line = int'(axi_araddr[20:19]);
      first = period_index;
      if (period_line_state[first][line] == LINE_DISABLED) begin
        while (first > 0 && period_line_state[first - 1][line] == LINE_DISABLED)
          first--;
        if ($realtime > start_time[first] + AR_MARGIN * period_sym)
          fail($sformatf("line %0d: AR at %08x %0d cycles after the rx_sym_start that disabled it (period %0d)",
                         line, axi_araddr, int'(($realtime - start_time[first]) / period_sym), first));
      end
    end

  task automatic configure(logic [31:0] base, int retry, logic [7:0] control);
    dram_base = base;
    base_allowed.push_back(longint'(base[31:21]));
    u_apb.write(DRAM_BASE, base);
    u_apb.write(RETRY_LIMIT, retry);
    u_apb.write(LINE_CTRL, control);
    plan_line_states(control, period_index + 1, 0);
    line_control = control;
    u_apb.expect_read(DRAM_BASE, base);
    u_apb.expect_read(RETRY_LIMIT, retry);
    u_apb.expect_read(LINE_CTRL, control);
    for (int k = 0; k < LINES; k++)
      lines[k].retry_limit = retry;
    wait_config_in_force();
    sym_cycles(40);
  endtask

  task automatic send_allocs();
    for (int k = 0; k < LINES; k++)
      u_south.send_alloc(k, line_words[k], line_rmc[k], line_length[k]);
  endtask

  // new symbol sizes for one line, in an allocation word sampled together
  // with the rx_sym_start of a period that has a symbol of the line, or the
  // given number of cycles after it
  task automatic alloc_at_start(int line, int words, int rmc, int delay);
    do begin
      @(posedge clk_sym);
      #1;
    end while (!(u_south.running && u_south.phase == 0 && u_south.next_down[line]));
    repeat (delay) begin
      @(posedge clk_sym);
      #1;
    end
    line_words[line] = words;
    line_rmc[line] = rmc;
    u_south.send_alloc(line, words, rmc, line_length[line]);
    if (u_south.alloc_with_start != (delay == 0))
      fail($sformatf("line %0d: allocation word %s rx_sym_start", line,
                     delay == 0 ? "missed" : "sampled with"));
  endtask

  // traffic at the lines' symbol rates plus a surplus
  task automatic set_rates(real factor);
    for (int k = 0; k < LINES; k++)
      u_source.rate[k] = factor * line_words[k] / SYMBOL_CYCLES;
  endtask

  // acknowledgements from the far end at every upstream interval
  task automatic ack_batch();
    ack_word_t words[$];
    for (int k = 0; k < LINES; k++) begin
      words.delete();
      lines[k].build_acks(words);
      foreach (words[w])
        u_south.send_ack(words[w]);
    end
  endtask


  // the receive path repeats every line's allocation ahead of each frame
  bit allocs_auto;

  initial begin
    allocs_auto = 0;
    forever begin
      @(posedge clk_sym);
      if (rx_sym_start && rx_sym_rmc && allocs_auto) begin
        sym_cycles(100);
        send_allocs();
      end
    end
  end

  initial begin
    acks_auto = 0;
    forever begin
      @(posedge rx_tdd_up);
      if (acks_auto) begin
        sym_cycles(64);
        ack_batch();
      end
    end
  end

  // dtu words per 1000 cycles over the downstream periods in a range
  function automatic int words_per_kcycle(int first, int last, bit [3:0] lanes);
    longint words;
    longint periods;
    words = 0;
    periods = 0;
    for (int p = first; p <= last && p < PERIODS; p++)
      if (period_downstream[p]) begin
        periods++;
        for (int k = 0; k < LINES; k++)
          if (lanes[k])
            words += period_dtu_words[p][k];
      end
    if (periods == 0)
      return 0;
    return int'(words * 1000 / (periods * SYMBOL_CYCLES));
  endfunction

  function automatic int idle_words(int first, int last, int lane);
    int words;
    words = 0;
    for (int p = first; p <= last && p < PERIODS; p++)
      words += period_idle_words[p][lane];
    return words;
  endfunction

  // stop ingress and send everything that is staged
  task automatic drain();
    int quiet;
    int start;
    u_source.enable = 0;
    while (!u_source.idle())
      @(posedge clk_pkt);
    wait_period(period_index + 1);
    sym_cycles(200);
    for (int k = 0; k < LINES; k++) begin
      line_words[k] = 1104;
      line_rmc[k] = 1104;
    end
    send_allocs();
    u_south.up_periods = 0;
    for (int k = 0; k < LINES; k++)
      u_south.line_every[k] = 1;
    start = period_index;
    quiet = 0;
    while (quiet == 0 && period_index < start + 10) begin
      wait_period(period_index + 1);
      if (period_index >= start + 3) begin
        quiet = 1;
        for (int k = 0; k < LINES; k++)
          if (period_dtu_words[period_index - 1][k] != 0 || lines[k].replays_outstanding())
            quiet = 0;
      end
    end
    if (quiet == 0)
      fail("lanes still busy ten periods after ingress stopped");
    for (int k = 0; k < LINES; k++)
      lines[k].drop_tail();
  endtask

  task automatic snapshot_baseline();
    for (int k = 0; k < LINES; k++) begin
      baseline[k][ADMIT_PKTS] = lines[k].delivered + lines[k].aborted;
      baseline[k][DROP_PKTS] = lines[k].dropped;
      baseline[k][DTUS] = lines[k].new_dtus;
      baseline[k][REPLAYS] = lines[k].replays_seen;
      baseline[k][EXPIRED] = 0;
      baseline[k][FAILED] = lines[k].expected_failed;
      baseline[k][ACK_DROPS] = expected_ack_drops[k];
      baseline[k][AXI_ERRORS] = u_axi.errors_sent[k];
    end
  endtask

  task automatic final_counters();
    int value;
    int expected;
    $display("NOTE axi: %0d write bursts, %0d read bursts, %0d write bursts cut by a clk_sym reset",
             u_axi.writes_total, u_axi.reads_total, u_axi.flushed_bursts);
    $display("NOTE apb: %0d accesses, fetched reads took %0d to %0d wait states", u_apb.accesses,
             u_apb.fetch_waits_low, u_apb.fetch_waits_high);
    for (int k = 0; k < LINES; k++) begin
      if (lines[k].replay_check && lines[k].replays_outstanding())
        fail($sformatf("line %0d: lost dtus were never replayed", k));
      for (int c = 0; c < COUNTERS; c++) begin
        case (c)
          ADMIT_PKTS: expected = lines[k].delivered + lines[k].aborted;
          DROP_PKTS:  expected = lines[k].dropped;
          DTUS:       expected = lines[k].new_dtus;
          REPLAYS:    expected = lines[k].replays_seen;
          EXPIRED:    expected = lines[k].expire_bound;
          FAILED:     expected = lines[k].expected_failed;
          ACK_DROPS:  expected = expected_ack_drops[k];
          default:    expected = u_axi.errors_sent[k];
        endcase
        expected = (expected - baseline[k][c]) & 'hffff;
        read_counter(k, c, value);
        case (counter_mode[k][c])
          EQUAL:
            if (value != expected)
              fail($sformatf("line %0d counter %0d is %0d, expected %0d", k, c, value, expected));
          AT_MOST:
            if (value > expected)
              fail($sformatf("line %0d counter %0d is %0d, expected at most %0d", k, c, value, expected));
          AT_LEAST:
            if (value < expected)
              fail($sformatf("line %0d counter %0d is %0d, expected at least %0d", k, c, value, expected));
          default: ;
        endcase
      end
      $display("NOTE line %0d: %0d packets delivered, %0d aborted, %0d dropped, %0d dtus, %0d replays, %0d failed",
               k, lines[k].delivered, lines[k].aborted, lines[k].dropped, lines[k].new_dtus,
               lines[k].replays_seen, lines[k].expected_failed);
    end
  endtask

  // common start of every run
  task automatic bring_up(logic [7:0] control, int retry);
    configure(32'h6ae0_0000, retry, control);
    send_allocs();
    u_south.start();
    allocs_auto = 1;
    wait_period(1);
    u_source.enable = 1;
    acks_auto = 1;
  endtask

  task automatic finish_traffic();
    acks_auto = 0;
    allocs_auto = 0;
    drain();
    final_counters();
  endtask

  // runs

  task automatic run_workload();
    int figure_value;
    int split_before;
    int new_before;
    int sent_before;
    line_words = '{300, 552, 648, 708};
    line_rmc = '{352, 552, 652, 652};
    line_length = '{256, 242, 200, 256};
    for (int k = 0; k < LINES; k++) begin
      lines[k].nack_enable = 1;
      lines[k].nack_permille = 40;
    end
    lines[3].force_nack[5] = 1;
    lines[3].force_nack[7] = 1;
    set_rates(1.15);
    bring_up(8'h0f, 3);
    wait_period(21);
    figure_value = words_per_kcycle(6, 19, 4'b1111);
    figure("sym_words_per_kcycle", figure_value);
    for (int k = 0; k < LINES; k++)
      $display("NOTE lane %0d: %0d idle words in periods 6 to 19", k, idle_words(6, 19, k));

    // 242-word dtus fill 552-word symbols exactly by spanning them
    if (idle_words(6, 19, 1) != 0)
      fail($sformatf("lane 1: %0d idle words at full load with 242-word dtus", idle_words(6, 19, 1)));
    if (lines[1].split_dtus == 0)
      fail("line 1: no dtu spanned two symbols");

    // cut line 1 to 200 words per symbol with 242-word dtus staged
    wait_phase(21, 1000);
    line_words[1] = 200;
    line_rmc[1] = 200;
    u_source.rate[1] = 1.15 * 200 / SYMBOL_CYCLES;
    u_south.send_alloc(1, 200, 200, 242);
    split_before = lines[1].split_dtus;
    new_before = lines[1].new_dtus;
    sent_before = lines[1].new_dtus + lines[1].replays_seen;
    wait_period(25);
    if (idle_words(22, 24, 1) != 0)
      fail($sformatf("lane 1: %0d idle words after the cut to 200 words", idle_words(22, 24, 1)));
    if (lines[1].new_dtus == new_before || lines[1].new_dtus + lines[1].replays_seen - sent_before < 3)
      fail($sformatf("line 1: %0d new and %0d replayed dtus in three 200-word symbols after the cut",
                     lines[1].new_dtus - new_before,
                     lines[1].new_dtus + lines[1].replays_seen - sent_before - (lines[1].new_dtus - new_before)));
    if (lines[1].split_dtus - split_before < 2)
      fail("line 1: dtus do not continue across 200-word symbols");
    $display("NOTE line 1: %0d of %0d dtus spanned two symbols, %0d after the cut",
             lines[1].split_dtus, lines[1].new_dtus, lines[1].split_dtus - split_before);

    // line 2 cut to 600 words by a word sampled with rx_sym_start, which
    // sets that period's symbol, and back to its own sizes one cycle after
    // a later start, whose symbol keeps 600
    alloc_at_start(2, 600, 600, 0);
    alloc_at_start(2, 648, 652, 1);
    wait_period(period_index + 2);
    finish_traffic();
  endtask

  task automatic run_oversubscribed();
    int rate_other;
    set_rates(1.1);
    u_source.rate[0] = 2.0 * line_words[0] / SYMBOL_CYCLES;
    bring_up(8'h0f, 2);
    wait_period(16);
    for (int k = 1; k < LINES; k++)
      if (idle_words(6, 14, k) != 0)
        fail($sformatf("lane %0d: %0d idle words while line 0 is over-subscribed", k, idle_words(6, 14, k)));
    rate_other = words_per_kcycle(6, 14, 4'b1110);
    figure("oversubscribed_other_words_per_kcycle", rate_other);
    finish_traffic();
    if (lines[0].dropped == 0)
      fail("line 0 was over-subscribed but dropped no packet");
    figure("oversubscribed_drops", lines[0].dropped);
  endtask

  task automatic run_unleaved();
    int figure_value;
    line_words = '{300, 552, 648, 708};
    line_rmc = '{352, 552, 652, 652};
    line_length = '{256, 242, 200, 256};
    u_source.whole_packets = 1;
    u_source.credit_cap = 400.0;
    set_rates(1.15);
    bring_up(8'h0f, 2);
    wait_period(21);
    figure_value = words_per_kcycle(6, 19, 4'b1111);
    figure("unleaved_words_per_kcycle", figure_value);
    for (int k = 0; k < LINES; k++)
      $display("NOTE lane %0d: %0d idle words in periods 6 to 19", k, idle_words(6, 19, k));
    $display("NOTE west port: %0d words accepted, %0d cycles with a word offered and not taken",
             u_source.words_accepted, u_source.stall_cycles);
    finish_traffic();
    if (u_source.interleaved_words != 0)
      fail($sformatf("%0d words of another line were sent inside a packet", u_source.interleaved_words));
  endtask

  // every write response of every line is an error, so that each line's
  // AXI_ERRORS passes 4096 and its bit 12 is exercised
  task automatic run_axi_errors();
    int fewest;
    line_words = '{640, 640, 640, 640};
    line_rmc = '{640, 640, 640, 640};
    for (int k = 0; k < LINES; k++) begin
      line_length[k] = 16;
      u_axi.b_errors[k] = 1_000_000;
      counter_mode[k][EXPIRED] = AT_LEAST;
      counter_mode[k][ACK_DROPS] = SKIP;
    end
    set_rates(1.05);
    bring_up(8'h0f, 2);
    do begin
      wait_period(period_index + 1);
      fewest = u_axi.errors_sent[0];
      for (int k = 1; k < LINES; k++)
        if (u_axi.errors_sent[k] < fewest)
          fewest = u_axi.errors_sent[k];
    end while (fewest < 4200 && period_index < 70);
    if (fewest < 4200)
      fail($sformatf("a line had %0d error responses by period %0d, 4200 were due", fewest, period_index));
    for (int k = 0; k < LINES; k++)
      lines[k].count_expiry();
    finish_traffic();
    figure("axi_errors_fewest", fewest);
  endtask

  // full rate: four lines of 552 words a symbol, 256-word dtus, downstream
  // intervals of 28 symbols, and every interval acknowledged as late as the
  // window's protection assumes
  localparam int INTERVAL_SYMBOLS = 28;
  localparam int ACK_MARGIN = 3;

  // expiries per line and interval at full rate
  localparam int EXPIRED_FEWEST = ACK_WINDOW >= 64 ? 0 : 14;
  localparam int EXPIRED_MOST = ACK_WINDOW >= 64 ? 0 : 15;

  // ack words as sampled at the South pins, and the last rx_sym_start sampled
  typedef struct {
    realtime sampled;
    int      last_sid;
  } ack_seen_t;

  bit        ack_log_on;
  ack_seen_t ack_log[LINES][$];
  realtime   start_sampled;

  initial
    ack_log_on = 0;

  always @(posedge clk_sym) begin
    if (rx_sym_start)
      start_sampled = $realtime;
    if (rx_ack_valid && ack_log_on) begin
      ack_seen_t seen;
      seen.sampled = $realtime;
      seen.last_sid = int'(rx_ack_sid) + int'(rx_ack_count) - 1;
      ack_log[int'(rx_ack_line)].push_back(seen);
    end
  end

  // The first word of each line is sampled 6 to 3 cycles before the
  // rx_sym_start of the next interval, the others follow it back to back.
  task automatic late_ack_batch();
    ack_word_t words[LINES][$];
    realtime first[LINES];
    int upstream;
    int cycles_before;
    int latest;
    upstream = period_index;
    for (int k = 0; k < LINES; k++)
      lines[k].build_acks(words[k]);
    wait_phase(upstream, SYMBOL_CYCLES - 20);
    do
      @(negedge clk_sym);
    while (u_south.phase != SYMBOL_CYCLES - ACK_MARGIN - LINES + 1);
    for (int k = 0; k < LINES; k++) begin
      first[k] = -1;
      if (words[k].size() > 0)
        u_south.send_ack(words[k].pop_front());
    end
    for (int k = 0; k < LINES; k++)
      foreach (words[k][w])
        u_south.send_ack(words[k][w]);
    u_south.wait_acks_sent();
    wait_period(upstream + 1);
    sym_cycles(2);

    latest = SYMBOL_CYCLES;
    for (int k = 0; k < LINES; k++) begin
      foreach (ack_log[k][a])
        if (ack_log[k][a].sampled < start_sampled && ack_log[k][a].sampled > start_sampled - 20 * period_sym
            && first[k] < 0)
          first[k] = ack_log[k][a].sampled;
      cycles_before = first[k] < 0 ? -1 : int'((start_sampled - first[k]) / period_sym);
      if (cycles_before < ACK_MARGIN)
        fail($sformatf("line %0d: first ack word of period %0d sampled %0d cycles before the next interval",
                       k, upstream, cycles_before));
      else if (cycles_before < latest)
        latest = cycles_before;
    end
    if (latest != ACK_MARGIN)
      fail($sformatf("acknowledgement of period %0d came %0d cycles before the next interval, not %0d",
                     upstream, latest, ACK_MARGIN));
  endtask

  // Entries are taken at each close, in sid order, and the header's write on
  // AXI follows the close within a few cycles. An ack word merges two edges
  // after it is sampled and retires every live entry up to its last sid, and
  // a close into a full window retires the oldest entry unacknowledged.
  function automatic void window_model(int line, output int expired, output int dropped_words);
    int head;
    int next_word;
    realtime close_time;
    expired = 0;
    dropped_words = 0;
    head = 0;
    next_word = 0;
    for (int sid = 0; sid <= lines[line].new_dtus; sid++) begin
      close_time = sid < lines[line].new_dtus ? u_axi.header_write_time[line][sid] : 1.0e12;
      while (next_word < ack_log[line].size() && ack_log[line][next_word].sampled < close_time) begin
        if (ack_log[line][next_word].last_sid < head)
          dropped_words++;
        else
          head = ack_log[line][next_word].last_sid + 1;
        next_word++;
      end
      if (sid < lines[line].new_dtus && sid - head == ACK_WINDOW) begin
        head++;
        expired++;
      end
    end
  endfunction

  // losses at a retry limit of 0
  // Every line loses every second dtu of each interval from its 20th on. The
  // run sets RETRY_LIMIT to 0, so each entry is retired at its pick and
  // nothing is replayed. The first 16 of an interval are skipped because 48
  // entries expire up to 15 of them before the merge. At 64 entries the first
  // interval's losses fall on entries 19 to 59 and the second's on entries 15
  // to 55, where entry 15 is the only one marked in its group.
  localparam int INTERVAL_DTUS = INTERVAL_SYMBOLS * 552 / 256;
  localparam int LOST_FIRST = 19;
  localparam int LOST_STEP = 2;

  task automatic full_rate_losses();
    for (int k = 0; k < LINES; k++) begin
      lines[k].nack_enable = 1;
      for (int interval = 0; interval < 2; interval++)
        for (int s = LOST_FIRST; s < INTERVAL_DTUS; s += LOST_STEP)
          lines[k].force_nack[interval * INTERVAL_DTUS + s] = 1;
    end
  endtask

  // Once the acknowledgement has been merged, every lost dtu must have been
  // retired once and its entry freed. An ack word for the newest of them then
  // lies below the window's head and is dropped, where a stale entry would
  // still hold the head and take it.
  task automatic check_retired(int interval);
    ack_word_t word;
    int value;
    int newest[LINES];
    int drops[LINES];
    sym_cycles(400);
    for (int k = 0; k < LINES; k++) begin
      read_counter(k, FAILED, value);
      if (value != lines[k].expected_failed)
        fail($sformatf("line %0d: FAILED is %0d after interval %0d, %0d dtus were lost at the retry limit",
                       k, value, interval, lines[k].expected_failed));
      read_counter(k, ACK_DROPS, drops[k]);
      newest[k] = -1;
      if (ack_log[k].size() > 0)
        for (int s = 0; s <= ack_log[k][$].last_sid && s < 256; s++)
          if (lines[k].force_nack[s])
            newest[k] = s;
      if (newest[k] < 0) begin
        fail($sformatf("line %0d: no dtu lost by interval %0d", k, interval));
        return;
      end
      word.line = k;
      word.sid = newest[k];
      word.count = 1;
      word.bitmap = 0;
      u_south.send_ack(word);
    end
    u_south.wait_acks_sent();
    sym_cycles(8);
    for (int k = 0; k < LINES; k++) begin
      read_counter(k, ACK_DROPS, value);
      if (value != drops[k] + 1)
        fail($sformatf("line %0d: ack word for sid %0d, retired at the retry limit, was taken by the window",
                       k, newest[k]));
    end
  endtask

  task automatic run_full_rate();
    int expired[LINES];
    int dropped_words;
    int total;
    int value;
    int stimulus;

    // One packet stream for every start state, so that gate runs from random
    // starts replay the traffic of the sign-off start. Lanes idle at full
    // rate under some other streams (make full-rate-stimuli).
    if (!$value$plusargs("stimulus=%d", stimulus))
      stimulus = 2;
    void'($urandom(stimulus));
    line_words = '{552, 552, 552, 552};
    line_rmc = '{552, 552, 552, 552};
    line_length = '{256, 256, 256, 256};
    u_south.down_periods = INTERVAL_SYMBOLS;
    u_south.ack_back_to_back = 1;
    set_rates(1.1);
    configure(32'h6ae0_0000, 0, 8'h0f);
    full_rate_losses();
    send_allocs();

    // staging holds whole dtus before the first symbol
    u_source.enable = 1;
    sym_cycles(SYMBOL_CYCLES);
    ack_log_on = 1;
    u_south.start();
    allocs_auto = 1;

    // two whole downstream intervals, each followed by its acknowledgement
    for (int interval = 1; interval <= 2; interval++) begin
      wait_period(interval * (INTERVAL_SYMBOLS + 1));
      late_ack_batch();
      check_retired(interval);
    end
    for (int k = 0; k < LINES; k++)
      if (idle_words(1, 2 * INTERVAL_SYMBOLS + 1, k) != 0)
        fail($sformatf("lane %0d: %0d idle words at full rate", k, idle_words(1, 2 * INTERVAL_SYMBOLS + 1, k)));

    allocs_auto = 0;
    drain();
    for (int k = 0; k < LINES; k++) begin
      if (lines[k].new_dtus > 255)
        fail($sformatf("line %0d: %0d dtus, sids reused", k, lines[k].new_dtus));
      window_model(k, expired[k], dropped_words);
      lines[k].expire_bound = expired[k];
      expected_ack_drops[k] += dropped_words;
      $display("NOTE line %0d: %0d dtus, %0d expire in a window of %0d entries", k, lines[k].new_dtus,
               expired[k], ACK_WINDOW);
    end
    final_counters();

    total = 0;
    for (int k = 0; k < LINES; k++) begin
      read_counter(k, EXPIRED, value);
      total += value;
      if (value < 2 * EXPIRED_FEWEST || value > 2 * EXPIRED_MOST)
        fail($sformatf("line %0d: EXPIRED is %0d at full rate, %0d to %0d in two intervals", k, value,
                       2 * EXPIRED_FEWEST, 2 * EXPIRED_MOST));
    end
    figure("expired_at_full_rate", total);
  endtask

  // gate enables seen in STATUS
  int gate_closed_seen[LINES];
  int gate_reopened[LINES];
  bit gate_last[LINES];

  task automatic poll_until(int target, int offset);
    logic [31:0] status;
    while (period_index < target || (period_index == target
           && u_south.phase < offset)) begin
      u_apb.read(STATUS, status);
      for (int k = 0; k < LINES; k++) begin
        if (!status[4 + k])
          gate_closed_seen[k]++;
        if (status[4 + k] && !gate_last[k])
          gate_reopened[k]++;
        gate_last[k] = status[4 + k];
      end
      repeat (20) @(posedge clk_apb);
    end
  endtask

  // Line 2 in low power and line 3 disabled again, while rx_sym_down goes
  // on announcing both. An ack word for each is sampled together with
  // rx_sym_start, and must only be counted in ACK_DROPS.
  task automatic lanes_off_while_announced();
    ack_word_t word;
    u_south.line_on = 4'hf;
    lines[2].ack_hold = 1;
    lines[3].ack_hold = 1;
    wait_phase(period_index + 1, 600);
    write_line_control(8'h47);
    lines[2].aborts_allowed++;
    wait_period(period_index + 2);
    for (int round = 0; round < 2; round++) begin
      word.line = 3;
      word.sid = 16;
      word.count = 19;
      word.bitmap = 32'h0005_a5a5;
      u_south.send_ack_at_start(word);
      expected_ack_drops[3]++;
      word.line = 2;
      word.sid = (lines[2].next_sid + 100) % 256;
      word.count = 4;
      word.bitmap = 32'h5;
      u_south.send_ack_at_start(word);
      expected_ack_drops[2]++;
    end
    u_south.wait_acks_sent();
    wait_phase(period_index + 1, 600);
    write_line_control(8'h0f);
    wait_period(period_index + 2);
    lines[2].ack_hold = 0;
    lines[3].ack_hold = 0;
  endtask

  task automatic run_gates();
    ack_word_t word;
    ack_word_t words[$];
    int closed_low_power;
    int closed_disabled;
    int lost[$];
    int accepted[LINES];
    for (int k = 0; k < LINES; k++) begin
      gate_closed_seen[k] = 0;
      gate_reopened[k] = 0;
      gate_last[k] = 1;
    end
    set_rates(1.1);
    u_south.line_every[1] = 3;
    u_source.rate[1] = 0.01;
    lines[1].nack_enable = 1;
    lines[1].nack_permille = 150;
    lines[0].nack_enable = 1;
    lines[0].nack_permille = 50;
    line_length[2] = 128;
    lines[2].ack_hold = 1;
    bring_up(8'h0f, 2);

    // line 2 into low power at the start of period 8, with a packet half received
    poll_until(6, 600);
    u_south.line_on[2] = 0;
    poll_until(7, 600);
    write_line_control(8'h4f);
    lines[2].aborts_allowed++;
    u_source.split_words = 40;
    u_source.split_hold = 1;
    u_source.split_line = 2;

    // two dtus of line 2 lost, one read back across the boundary and one
    // NACKed a few edges before it, so that its pick straddles the boundary
    wait_phase(7, 2040);
    foreach (lines[2].received[r])
      if (!lines[2].received[r].replay && lines[2].received[r].last_period < 5 && lost.size() < 2)
        lost.push_back(lines[2].received[r].sid);
    if (lost.size() < 2) begin
      fail("line 2 sent fewer than two dtus before period 5");
      return;
    end
    foreach (lost[l])
      void'(lines[2].withhold(lost[l]));
    lines[2].ack_hold = 0;
    lines[2].build_acks(words);
    lines[2].ack_hold = 1;
    words.push_back(lines[2].single_ack(lost[0], 0));
    foreach (words[w])
      u_south.send_ack(words[w]);
    wait_phase(7, SYMBOL_CYCLES - 5);
    u_south.send_ack(lines[2].single_ack(lost[1], 0));
    wait_period(8);
    if (u_axi.first_read_time[2][lost[0]] < 0 || u_axi.read_beats[2][lost[0]] >= line_length[2])
      fail($sformatf("line 2 sid %0d: no replay read in flight at the low-power boundary (%0d beats)",
                     lost[0], u_axi.read_beats[2][lost[0]]));
    if (!u_source.split_waiting())
      fail("line 2 has no packet half received at the low-power boundary");

    // the rest of the packet is discarded while the other lines go on
    sym_cycles(200);
    for (int k = 0; k < LINES; k++)
      accepted[k] = u_source.line_accepted[k];
    u_source.split_hold = 0;
    poll_until(8, 2000);
    if (u_source.busy[2] && u_source.seq[2] == u_source.split_seq)
      fail("the rest of line 2's packet was not taken after low-power entry");
    for (int k = 0; k < LINES; k += 3)
      if (u_source.line_accepted[k] - accepted[k] < 200)
        fail($sformatf("line %0d: %0d words taken while line 2 entered low power", k,
                       u_source.line_accepted[k] - accepted[k]));

    // line 3 disabled in the middle of its symbol of period 9
    poll_until(8, 600);
    u_south.line_on[3] = 0;
    poll_until(9, 600);
    write_line_control(8'h47);
    lines[3].ack_hold = 1;

    // an ack word for a line in low power is dropped
    poll_until(10, 300);
    word.line = 2;
    word.sid = (lines[2].next_sid + 255) % 256;
    word.count = 1;
    word.bitmap = 1;
    u_south.send_ack(word);
    expected_ack_drops[2]++;
    closed_low_power = gate_closed_seen[2];
    closed_disabled = gate_closed_seen[3];

    // line 2 back from low power, line 3 enabled again
    poll_until(11, 600);
    if (gate_closed_seen[2] == 0)
      fail("gate of line 2 never closed in low power");
    write_line_control(8'h07);
    poll_until(12, 100);
    u_south.line_on[2] = 1;
    lines[2].ack_hold = 0;
    poll_until(12, 600);
    if (gate_closed_seen[3] == 0)
      fail("gate of line 3 never closed while disabled");
    write_line_control(8'h0f);
    lines[3].restart();
    u_lanes.restart_lane(3);
    lines[3].ack_hold = 0;
    poll_until(13, 100);
    u_south.line_on[3] = 1;
    poll_until(21, 0);

    if (gate_reopened[1] < 2)
      fail($sformatf("gate of line 1 reopened %0d times in traffic", gate_reopened[1]));
    if (lines[2].packet_state[u_source.split_seq] != 2)
      fail($sformatf("line 2 packet %0d, cut by low power, was not closed as aborted", u_source.split_seq));
    foreach (lost[l])
      if (u_axi.header_reads[2][lost[l]] != 1 || lines[2].replay_count[lost[l]] != 1)
        fail($sformatf("line 2 sid %0d, lost at low-power entry: %0d reads, %0d replays", lost[l],
                       u_axi.header_reads[2][lost[l]], lines[2].replay_count[lost[l]]));
    figure("gate_reopenings_line1", gate_reopened[1]);
    lanes_off_while_announced();
    for (int c = 0; c < COUNTERS; c++)
      counter_mode[3][c] = SKIP;
    counter_mode[3][ADMIT_PKTS] = AT_LEAST;
    counter_mode[3][DROP_PKTS] = AT_MOST;
    counter_mode[3][DTUS] = AT_LEAST;
    counter_mode[3][REPLAYS] = AT_LEAST;
    finish_traffic();
  endtask

  task automatic run_replay_request();
    ack_word_t words[$];
    ack_word_t nack_word;
    ack_word_t word;
    ack_word_t quiet_words[$];
    int target;
    int in_flight;
    int quiet[$];
    int found;
    int waited;
    realtime ack_time;
    realtime latency;
    realtime bound;
    realtime first_read;
    logic [31:0] status;
    int drops_before;
    int drops_read;
    u_south.down_periods = 2;
    line_length[3] = 128;
    set_rates(1.1);
    u_axi.ready_permille = 1000;
    u_axi.b_errors[2] = 1;
    u_axi.r_errors[0] = 1;
    configure(32'h6ae0_0000, 2, 8'h0f);
    u_apb.expect_read(RETRY_LIMIT, 2);
    send_allocs();
    u_south.start();
    allocs_auto = 1;
    wait_period(1);
    u_source.enable = 1;
    bound = 11 * period_sym + 4 * 7.5;

    // one NACK for line 0 at the first upstream interval
    wait_period(3);
    sym_cycles(64);
    if (lines[0].received.size() < 2 || lines[1].received.size() < 2) begin
      fail("lines 0 and 1 sent fewer than two dtus in the first frame");
      return;
    end
    target = lines[0].received[1].sid;
    lines[0].force_nack[target] = 1;
    lines[0].nack_enable = 1;
    lines[0].build_acks(words);
    found = -1;
    foreach (words[w])
      for (int b = 0; b < words[w].count; b++)
        if (!words[w].bitmap[b])
          found = w;
    if (found < 0) begin
      fail("no NACK word was built");
      return;
    end
    nack_word = words[found];
    u_south.send_ack(nack_word);
    u_south.wait_acks_sent();
    ack_time = u_south.ack_sample_time;

    // the same NACK again while the replay is pending, and line 1 loses one dtu
    u_south.send_ack(nack_word);
    u_south.send_ack(nack_word);
    foreach (words[w])
      if (w != found)
        u_south.send_ack(words[w]);
    in_flight = lines[1].received[1].sid;
    lines[1].force_nack[in_flight] = 1;
    lines[1].nack_enable = 1;
    for (int k = 1; k < LINES; k++) begin
      words.delete();
      lines[k].build_acks(words);
      foreach (words[w])
        u_south.send_ack(words[w]);
    end
    lines[1].force_nack[in_flight] = 0;
    word.line = 1;
    word.sid = (lines[1].next_sid + 64) % 256;
    word.count = 4;
    word.bitmap = 32'hf;
    u_south.send_ack(word);
    expected_ack_drops[1]++;
    sym_cycles(20);
    u_south.send_ack(nack_word);

    // line 1's dtu acknowledged while its replay is being read
    waited = 0;
    while (u_axi.first_read_time[1][in_flight] < 0 && waited < 2000) begin
      @(posedge clk_sym);
      waited++;
    end
    if (u_axi.first_read_time[1][in_flight] < 0) begin
      fail($sformatf("no replay read of line 1 sid %0d after its NACK", in_flight));
    end else begin
      lines[1].duplicate[in_flight] = 1;
      u_south.send_ack(lines[1].single_ack(in_flight, 1));
      u_south.wait_acks_sent();
      if (u_axi.read_beats[1][in_flight] >= line_length[1])
        fail($sformatf("replay of line 1 sid %0d was read before its ack bit arrived", in_flight));
    end

    sym_cycles(400);
    if (u_axi.first_read_time[0][target] < 0) begin
      fail($sformatf("no replay read of line 0 sid %0d after its NACK", target));
    end else begin
      latency = u_axi.first_read_time[0][target] - ack_time;
      figure("ack_to_read_ps", int'(latency * 1000));
      if (latency > bound)
        fail($sformatf("first replay read %0.3f ns after the ack word, bound %0.3f ns", latency, bound));
    end

    // the replay reads are paced by the readback buffer, so count them later
    acks_auto = 1;
    wait_period(6);
    if (u_axi.header_reads[0][target] != 1)
      fail($sformatf("one NACK gave %0d replay reads of sid %0d", u_axi.header_reads[0][target], target));
    if (u_axi.read_words[0][target] != line_length[0])
      fail($sformatf("replay of sid %0d read %0d words", target, u_axi.read_words[0][target]));
    if (lines[1].replay_count[in_flight] != 1)
      fail($sformatf("acknowledged replay of line 1 sid %0d sent %0d times", in_flight,
                     lines[1].replay_count[in_flight]));

    // line 3 with no symbol in period 9 or 10, and no ingress
    wait_phase(8, 100);
    u_south.line_on[3] = 0;
    u_source.packets_left[3] = 0;
    wait_period(9);
    for (int r = lines[3].received.size() - 1; r >= 0 && quiet.size() < 2; r--)
      if (!lines[3].received[r].replay)
        quiet.push_back(lines[3].received[r].sid);
    if (quiet.size() < 2) begin
      fail("line 3 sent fewer than two dtus in periods 7 and 8");
      return;
    end
    foreach (quiet[q])
      void'(lines[3].withhold(quiet[q]));

    // NACKs to the quiet line still meet the bound
    sym_cycles(1000);
    u_apb.read(STATUS, status);
    if (status[7])
      fail("gate of line 3 open in a period without symbol, ingress or ack; no closed gate to test");
    foreach (quiet[q])
      quiet_words.push_back(lines[3].single_ack(quiet[q], 0));
    u_south.send_ack(quiet_words[0]);
    u_south.wait_acks_sent();
    ack_time = u_south.ack_sample_time;
    u_south.send_ack(quiet_words[1]);
    sym_cycles(400);
    first_read = -1;
    foreach (quiet[q])
      if (u_axi.first_read_time[3][quiet[q]] >= 0
          && (first_read < 0 || u_axi.first_read_time[3][quiet[q]] < first_read))
        first_read = u_axi.first_read_time[3][quiet[q]];
    if (first_read < 0) begin
      fail("no replay read after NACKs to line 3 without a symbol");
    end else begin
      latency = first_read - ack_time;
      figure("quiet_ack_to_read_ps", int'(latency * 1000));
      if (latency > bound)
        fail($sformatf("line 3 without a symbol: first replay read %0.3f ns after the ack word, bound %0.3f ns",
                       latency, bound));
    end
    u_south.line_on[3] = 1;
    u_source.packets_left[3] = -1;

    // two more NACKs of line 0's dtu: one replay, then the retry limit
    wait_period(13);
    if (u_axi.header_reads[0][target] != 2)
      fail($sformatf("sid %0d was read %0d times, the retry limit allows 2",
                     target, u_axi.header_reads[0][target]));
    if (lines[0].expected_failed != 1)
      fail("the retry limit was not reached");
    if (u_axi.header_reads[1][in_flight] != 1)
      fail($sformatf("acknowledged dtu of line 1 sid %0d was read %0d times", in_flight,
                     u_axi.header_reads[1][in_flight]));
    foreach (quiet[q])
      if (u_axi.header_reads[3][quiet[q]] != 1)
        fail($sformatf("NACKed dtu of line 3 sid %0d was read %0d times", quiet[q],
                       u_axi.header_reads[3][quiet[q]]));

    // an ack word dropped after the fetch of ACK_DROPS was answered
    // The count is sampled at most four clk_sym periods after the access
    // starts, so a word sampled later must not be in the value read.
    u_south.wait_acks_sent();
    sym_cycles(4);
    read_counter(1, ACK_DROPS, drops_before);
    word.sid = (lines[1].next_sid + 64) % 256;
    fork
      read_counter(1, ACK_DROPS, drops_read);
      begin
        @(u_apb.setup_edge);
        sym_cycles(3);
        @(negedge clk_sym);
        u_south.send_ack(word);
      end
    join
    u_south.wait_acks_sent();
    expected_ack_drops[1]++;
    if (u_south.ack_sample_time - u_apb.setup_time <= 4 * period_sym)
      fail($sformatf("ack word sampled %0.3f ns into the fetch, too early to test its answer",
                     u_south.ack_sample_time - u_apb.setup_time));
    else if (drops_read != drops_before)
      fail($sformatf("ACK_DROPS of line 1 read %0d, with the word sampled %0.3f ns after the access started it was %0d",
                     drops_read, u_south.ack_sample_time - u_apb.setup_time, drops_before));
    finish_traffic();
  endtask

  task automatic run_common_loss();
    int replay_words_before;
    int replay_words;
    int start_cycle;
    int cycles;
    for (int k = 0; k < LINES; k++) begin
      line_length[k] = 128;
      lines[k].nack_enable = 1;
      lines[k].lost_period = 8;
    end
    set_rates(1.1);
    bring_up(8'h0f, 2);
    wait_period(11);
    replay_words_before = 0;
    for (int k = 0; k < LINES; k++)
      replay_words_before += lines[k].replay_words;
    start_cycle = period_start_cycle[11];
    wait_period(15);
    replay_words = -replay_words_before;
    for (int k = 0; k < LINES; k++) begin
      replay_words += lines[k].replay_words;
      if (lines[k].replays_outstanding())
        fail($sformatf("line %0d: replays of the lost symbol not complete by period 15", k));
    end
    cycles = u_lanes.last_replay_cycle - start_cycle;
    if (replay_words == 0 || cycles <= 0) begin
      fail("no replay of the lost symbol");
    end else begin
      figure("replay_words_per_kcycle", replay_words * 1000 / cycles);
      figure("replay_cycles", cycles);
    end
    wait_period(16);
    finish_traffic();
  endtask

  // packets of 118 bytes, which with their trailer fill one 16-word dtu each,
  // sent inside one symbol period so that no close request cuts them
  task automatic dtu_packets(int line, int count);
    u_source.fixed_bytes[line] = 118;
    u_source.rate[line] = 0.5;
    u_source.packets_left[line] = count;
  endtask

  localparam int WRAP_FIRST = ACK_WINDOW - 6;
  localparam int WRAP_END = 2 * ACK_WINDOW - 10;

  task automatic run_single_packet();
    realtime latency;
    ack_word_t word;
    longint slot;
    for (int k = 0; k < LINES; k++) begin
      u_source.packets_left[k] = 0;
      u_source.rate[k] = 0.0;
    end
    line_length[1] = 16;
    line_length[3] = 16;
    lines[1].nack_enable = 1;
    lines[3].nack_enable = 1;
    configure(32'h6ae0_0000, 2, 8'h0f);
    send_allocs();
    u_south.start();
    allocs_auto = 1;
    acks_auto = 1;
    wait_period(1);
    sym_cycles(800);
    u_source.fixed_bytes[2] = 64;
    u_source.packets_left[2] = 1;
    u_source.rate[2] = 1.0;
    u_source.enable = 1;
    while (lines[2].packet_bytes.size() == 0 || !u_source.idle())
      @(posedge clk_pkt);
    wait_period(4);
    if (lines[2].new_dtus != 1) begin
      fail("the single packet has not left by period 4");
    end else begin
      latency = u_lanes.dtu_end_time[2] - u_source.last_accept_time[2];
      figure("single_packet_cycles", int'(latency / period_sym));
      if (latency > 2 * SYMBOL_CYCLES * period_sym)
        fail($sformatf("single packet took %0.1f cycles", latency / period_sym));
    end
    if (lines[2].delivered != 1)
      fail("the single packet was not delivered");

    // lines 1 and 3: window entries at both ends of the ring
    wait_phase(4, 50);
    dtu_packets(1, ACK_WINDOW - 1);
    dtu_packets(3, ACK_WINDOW - 6);

    // line 1: bits past the newest entry acknowledge nothing
    // dtu 22 is kept unacknowledged at the first interval, so that it stays
    // in the window while bits of the word below reach ACK_WINDOW sids beyond it
    wait_period(5);
    if (!lines[1].withhold(22))
      fail("line 1 did not send dtu 22 in period 4");
    while (lines[1].next_sid < ACK_WINDOW - 1 && period_index < 8)
      @(posedge clk_sym);
    if (lines[1].next_sid != ACK_WINDOW - 1)
      fail($sformatf("line 1 sent %0d of %0d dtus by period 8", lines[1].next_sid, ACK_WINDOW - 1));
    word.line = 1;
    word.sid = ACK_WINDOW - 2;
    word.count = 32;
    word.bitmap = '1;
    void'(lines[1].withhold(ACK_WINDOW - 2));
    u_south.send_ack(word);
    u_south.wait_acks_sent();
    sym_cycles(10);
    u_south.send_ack(lines[1].single_ack(22, 0));

    // line 1: dtu ACK_WINDOW takes the entry of dtu 0 again
    // The responses of the dtu before it are held until it has closed, and
    // its own until after its NACK, which must then wait for its own write.
    wait_phase(9, 1000);
    slot = longint'(dram_base >> 11) + 256;
    u_axi.b_hold_slot[1] = slot + ACK_WINDOW - 1;
    lines[1].force_nack[ACK_WINDOW] = 1;
    dtu_packets(1, 2);
    while (u_axi.header_write_time[1][ACK_WINDOW] < 0 && period_index < 10)
      @(posedge clk_sym);
    if (u_axi.header_write_time[1][ACK_WINDOW] < 0)
      fail($sformatf("line 1 dtu %0d was not written in period 9", ACK_WINDOW));
    u_axi.b_hold_slot[1] = slot + ACK_WINDOW;
    wait_period(10);
    sym_cycles(600);
    lines[1].force_nack[ACK_WINDOW] = 0;
    if (!lines[1].nack_pending[ACK_WINDOW])
      fail($sformatf("line 1 dtu %0d was not lost at the interval of period 10", ACK_WINDOW));
    u_axi.b_hold_slot[1] = -1;

    // line 3: ACK_WINDOW - 4 dtus after the interval that emptied its window
    // The window then runs from entry ACK_WINDOW - 6 through the wrap to
    // entry ACK_WINDOW - 11 (42 to 37 at 48 entries), and all are lost. The
    // entries past the wrap sit below the head, so their bits are decoded on
    // the positions one window further on.
    wait_phase(11, 50);
    if (lines[3].next_sid != WRAP_FIRST)
      fail($sformatf("line 3 sent %0d of %0d dtus by period 11", lines[3].next_sid, WRAP_FIRST));
    dtu_packets(3, WRAP_END - WRAP_FIRST);
    wait_period(15);
    if (lines[3].next_sid != WRAP_END)
      fail($sformatf("line 3 sent %0d of %0d dtus by period 15", lines[3].next_sid, WRAP_END));
    for (int s = WRAP_FIRST; s < WRAP_END; s++)
      lines[3].force_nack[s] = 1;
    sym_cycles(600);
    for (int s = WRAP_FIRST; s < WRAP_END; s++) begin
      lines[3].force_nack[s] = 0;
      if (!lines[3].nack_pending[s])
        fail($sformatf("line 3 dtu %0d was not lost at the interval of period 15", s));
    end
    wait_period(17);
    finish_traffic();
    for (int s = WRAP_FIRST; s < WRAP_END; s++)
      if (lines[3].replay_count[s] != 1)
        fail($sformatf("line 3 dtu %0d, lost in the wrapped window, was replayed %0d times",
                       s, lines[3].replay_count[s]));
  endtask

  // A new dtu length reaches the framer while a packet of 1522 bytes is
  // half taken at the port, so that the packet spans dtus of both lengths.
  task automatic change_length_in_packet(int line, int words);
    int waited;
    int packet;
    u_source.fixed_bytes[line] = 1522;
    waited = 0;
    while (!(u_source.busy[line] && u_source.length[line] == 1522 && u_source.position[line] >= 8 * 64)
           && waited < 20000) begin
      @(posedge clk_pkt);
      waited++;
    end
    u_source.fixed_bytes[line] = 0;
    if (waited >= 20000) begin
      fail($sformatf("line %0d: no long packet to change the dtu length in", line));
      return;
    end
    packet = u_source.seq[line];
    line_length[line] = words;
    u_south.send_alloc(line, line_words[line], line_rmc[line], words);
    if (!u_source.busy[line] || u_source.seq[line] != packet)
      fail($sformatf("line %0d: packet %0d ended before the new dtu length was sampled", line, packet));
  endtask

  task automatic change_lengths(int words);
    fork
      change_length_in_packet(0, words);
      change_length_in_packet(1, words);
      change_length_in_packet(2, words);
      change_length_in_packet(3, words);
    join
  endtask

  // The dtus of the old length that start on the lane after a change are the
  // one open at the change and those whole in the new-dtu ring (768 words),
  // whose open dtu holds a word at least.
  task automatic check_length_change(string what, int first, int last);
    for (int k = 0; k < LINES; k++) begin
      if (!lines[k].length_now_seen)
        fail($sformatf("line %0d: no dtu of %0d words after the %s", k, lines[k].length_now, what));
      if (lines[k].old_after_change > 767 / lines[k].length_before + 1)
        fail($sformatf("line %0d: %0d dtus of %0d words started after the %s, at most %0d can", k,
                       lines[k].old_after_change, lines[k].length_before, what,
                       767 / lines[k].length_before + 1));
      if (idle_words(first, last, k) != 0)
        fail($sformatf("lane %0d: %0d idle words in periods %0d to %0d around the %s", k,
                       idle_words(first, last, k), first, last, what));
      $display("NOTE line %0d: %0d dtus of %0d words started after the %s, %0d idle words", k,
               lines[k].old_after_change, lines[k].length_before, what, idle_words(first, last, k));
    end
  endtask

  // 65-byte packets, then 16-word dtus that fill the window, with each
  // line's dtu length changed in the middle of a packet on the way in and out
  task automatic run_short_dtus();
    int figure_value;
    for (int k = 0; k < LINES; k++) begin
      u_source.fixed_bytes[k] = 65;
      u_source.rate[k] = 0.3;
    end
    bring_up(8'h0f, 2);
    wait_period(16);
    figure_value = words_per_kcycle(6, 14, 4'b1111);
    figure("packets65_words_per_kcycle", figure_value);
    if (figure_value < 1000)
      fail($sformatf("65-byte packets give %0d words per 1000 cycles", figure_value));

    // 256 to 16 words, below the 26 at which admission reserves more
    for (int k = 0; k < LINES; k++)
      u_source.fixed_bytes[k] = 0;
    set_rates(1.1);
    change_lengths(16);
    wait_period(20);
    check_length_change("cut to 16 words", 16, 19);
    wait_period(31);
    figure_value = words_per_kcycle(21, 29, 4'b1111);
    figure("short_dtus_words_per_kcycle", figure_value);
    if (figure_value < 1000)
      fail($sformatf("16-word dtus give %0d words per 1000 cycles", figure_value));
    for (int k = 0; k < LINES; k++)
      if (lines[k].expire_bound == 0)
        fail($sformatf("line %0d: the window never filled", k));

    // 16 back to 256 words
    change_lengths(256);
    wait_period(35);
    check_length_change("rise to 256 words", 31, 34);
    for (int k = 0; k < LINES; k++) begin
      lines[k].count_expiry();
      counter_mode[k][EXPIRED] = AT_LEAST;
      counter_mode[k][ACK_DROPS] = SKIP;
    end
    finish_traffic();
    figure("short_dtus_expired_bound_line0", lines[0].expire_bound);
  endtask

  // resets of one domain alone, in mid-traffic

  task automatic reset_traffic_setup();
    line_words = '{300, 500, 700, 708};
    line_rmc = '{300, 500, 700, 708};
    for (int k = 0; k < LINES; k++) begin
      lines[k].nack_enable = 1;
      lines[k].nack_permille = 50;
    end
    set_rates(1.1);
    bring_up(8'h0f, 2);
    wait_period(8);
    sym_cycles(1000 + $urandom_range(50));
  endtask

  // a line's packet is open at the port and its first word is past the head
  // of the ingress FIFO
  function automatic bit packet_open(int line);
    return u_source.busy[line] && u_source.position[line] >= 8 * 24;
  endfunction

  // a packet cut by rst_pkt_n ends in a dtu that is padded right after its
  // trailer, but for one word of the line's next packet that may have
  // reached the packer first
  localparam int ABORT_SLACK = 8;

  task automatic check_abort_closes();
    for (int k = 0; k < LINES; k++) begin
      int position;
      int cut;
      position = 0;
      cut = 0;
      for (int seq = 0; seq < lines[k].packet_state.size() && lines[k].packet_state[seq] != 0; seq++) begin
        int length;
        int trailer_end;
        bit found;
        if (lines[k].packet_state[seq] == 1)
          position += lines[k].packet_bytes[seq] + 2;
        if (lines[k].packet_state[seq] != 2)
          continue;
        length = 0;
        while (position + length < stream_bytes[k].size()
               && stream_bytes[k][position + length] == packet_byte(k, seq, length))
          length++;
        trailer_end = position + length + 2;
        position = trailer_end;
        cut++;
        found = 0;
        foreach (stream_dtus[k][d]) begin
          dtu_span_t span;
          int after;
          span = stream_dtus[k][d];
          if (trailer_end <= span.start || trailer_end > span.start + span.bytes)
            continue;
          found = 1;
          after = span.start + span.bytes - trailer_end;
          $display("NOTE line %0d: packet %0d cut after %0d bytes, trailer ends %0d bytes into sid %0d, %0d bytes follow, %0d of padding",
                   k, seq, length, trailer_end - span.start, span.sid, after, span.capacity - span.bytes);
          checks++;
          if (trailer_end - span.start < span.capacity && after > ABORT_SLACK)
            fail($sformatf("line %0d sid %0d: %0d bytes follow the trailer of packet %0d, cut by rst_pkt_n, before the padding",
                           k, span.sid, after, seq));
        end
        if (!found)
          fail($sformatf("line %0d: no dtu holds the trailer of packet %0d, cut by rst_pkt_n", k, seq));
      end
      if (cut != 1)
        fail($sformatf("line %0d: %0d packets cut by rst_pkt_n, one was open", k, cut));
    end
  endtask

  // Line 3 has no symbol until after the reset, so that its ring holds two
  // closed dtus of 189 words and a third that the cut packet leaves open.
  // That dtu is padded after the abort, and the ring then holds 3 x 189 =
  // 567 words, the admission limit, while the line's next packet comes.
  // HELD_WORDS leaves about 20 words of padding to write at that decision.
  localparam int LIMIT_DTU_WORDS = 189;
  localparam int HELD_WORDS = 157;

  task automatic run_reset_pkt();
    int waited;
    int next_packet;
    int accepted;
    keep_stream = 1;
    line_words = '{300, 500, 700, 708};
    line_rmc = '{300, 500, 700, 708};
    line_length[3] = LIMIT_DTU_WORDS;
    for (int k = 0; k < LINES; k++) begin
      lines[k].nack_enable = 1;
      lines[k].nack_permille = 50;
    end

    // below the lines' rates over a frame, so that every packet is admitted
    set_rates(0.7);
    u_south.line_on[3] = 0;
    u_source.fixed_bytes[3] = 1522;
    u_source.packets_left[3] = 2;
    bring_up(8'h0f, 2);
    while (u_source.packets_left[3] != 0 || u_source.busy[3])
      @(posedge clk_pkt);
    u_source.split_line = 3;
    u_source.split_words = HELD_WORDS;
    u_source.split_hold = 1;
    u_source.packets_left[3] = 1;
    wait_period(8);
    sym_cycles(1000 + $urandom_range(50));

    // every line has a packet open, line 3 the held one
    waited = 0;
    while (!(packet_open(0) && packet_open(1) && packet_open(2) && u_source.split_waiting())
           && waited < 5000) begin
      @(posedge clk_pkt);
      waited++;
    end
    if (!u_source.split_waiting())
      fail("line 3 has no held packet for the clk_pkt reset");
    for (int k = 0; k < 3; k++)
      if (!packet_open(k))
        fail($sformatf("line %0d has no packet open for the clk_pkt reset", k));
    #($urandom_range(7000) / 1000.0);
    rst_pkt_n = 0;
    $display("NOTE rst_pkt_n asserted at %0.3f ns", $realtime);
    for (int k = 0; k < LINES; k++)
      lines[k].aborts_allowed++;

    // only line 3 sends until its next packet has been decided
    for (int k = 0; k < 3; k++)
      u_source.packets_left[k] = 0;
    u_source.split_hold = 0;
    u_source.fixed_bytes[3] = 0;
    u_source.packets_left[3] = -1;
    next_packet = lines[3].packet_bytes.size();
    accepted = u_source.line_accepted[3];
    #(40.0 + $urandom_range(7000) / 1000.0);
    rst_pkt_n = 1;
    waited = 0;
    while (u_source.line_accepted[3] < accepted + 24 && waited < 5000) begin
      @(posedge clk_pkt);
      waited++;
    end
    for (int k = 0; k < 3; k++)
      u_source.packets_left[k] = -1;
    u_south.line_on[3] = 1;
    for (int k = 0; k < LINES; k++)
      counter_mode[k][DROP_PKTS] = AT_MOST;
    sym_cycles(20);
    wait_config_in_force();
    wait_period(16);
    finish_traffic();
    check_abort_closes();
    if (next_packet >= lines[3].packet_state.size() || lines[3].packet_state[next_packet] != 1)
      fail($sformatf("line 3: packet %0d, offered with %0d words held while the cut dtu was padded, was not delivered",
                     next_packet, 3 * LIMIT_DTU_WORDS));
  endtask

  task automatic run_reset_sym();
    int waited;
    reset_traffic_setup();

    // write responses held across the reset come back as errors, which
    // predate the reset and must not be counted
    u_axi.stale_errors = 1;
    u_axi.b_stall = 1;
    sym_cycles(100);

    // no word waits at the West port, so that the counters stay at zero
    // until they have been read; packets stay open in the block
    u_source.paused = 1;
    waited = 0;
    while (u_source.holding && waited < 1000) begin
      @(posedge clk_pkt);
      waited++;
    end
    @(posedge clk_sym);
    #($urandom_range(9000) / 1000.0);
    rst_sym_n = 0;
    $display("NOTE rst_sym_n asserted at %0.3f ns", $realtime);
    for (int k = 0; k < LINES; k++)
      lines[k].restart();
    snapshot_baseline();
    reset_values("while rst_sym_n is asserted");

    // an allocation and an ack word in the first cycle after the reset
    @(negedge clk_sym);
    #($urandom_range(3500) / 1000.0);
    rst_sym_n = 1;
    u_south.first_cycle_access();
    sym_cycles(20);
    if (u_axi.stale_bursts == 0)
      fail("no write burst outstanding at the clk_sym reset");
    u_axi.b_stall = 0;
    reset_values("after rst_sym_n", 32'hffff_ff0e);
    u_source.paused = 0;
    for (int k = 0; k < LINES; k++)
      counter_mode[k][DROP_PKTS] = AT_MOST;
    u_apb.expect_read(LINE_CTRL, 32'h0f);
    u_apb.expect_read(DRAM_BASE, 32'h6ae0_0000);
    wait_config_in_force();
    sym_cycles(40);
    send_allocs();
    u_south.start();
    wait_period(period_index + 12);
    finish_traffic();
  endtask

  function automatic bit sent_new(int line, int sid);
    return lines[line].original_length[sid] != 0;
  endfunction

  // The reset comes while a payload burst of line 1 is half pushed into the
  // clk_mem crossing and line 0 has written part of its open dtu, with every
  // response of that line back. Lines 0, 2 and 3 stop, with no symbol to ask
  // for a close, so that only line 1 writes. W then stops after the first
  // beat of a burst of line 1, which leaves three of its four entries in the
  // data FIFO of eight. The next burst and the first entry of a third fill it.
  task automatic run_reset_mem();
    realtime asserted;
    realtime released;
    int whole_sid;
    int cut_sid;
    bit stalled;
    bit held_whole;
    bit held_cut;
    ack_word_t word;
    line_words = '{300, 500, 700, 708};
    line_rmc = '{300, 500, 700, 708};
    for (int k = 0; k < LINES; k++) begin
      lines[k].nack_enable = 1;
      lines[k].nack_permille = 50;
    end
    set_rates(1.1);
    bring_up(8'h0f, 2);
    // a replay read cut by the reset is not judged, so wait for the replays to end
    wait_period(8);
    while ((lines[0].replays_outstanding() || lines[1].replays_outstanding()
            || lines[2].replays_outstanding() || lines[3].replays_outstanding())
           && period_index < 10)
      @(posedge clk_sym);
    if (period_index >= 10)
      fail("replays still pending when the clk_mem reset was due");
    sym_cycles(200 + $urandom_range(50));

    for (int k = 0; k < LINES; k++)
      if (k != 1)
        u_source.packets_left[k] = 0;
    u_south.line_on = 4'b0010;

    // A dropped packet pads the open dtu, so line 0 then takes one more. All
    // is done before the acknowledgement of period 10 can ask for a read.
    while (!(open_written[0] && bursts_open[0] == 0 && $realtime - last_response[0] > 1000.0
             && !u_source.busy[0]) && period_index < 10) begin
      if (!open_written[0] && !u_source.busy[0] && u_source.packets_left[0] == 0)
        u_source.packets_left[0] = 1;
      @(posedge clk_sym);
    end
    if (period_index >= 10) begin
      fail("line 0 has no dtu partly written for the clk_mem reset");
      return;
    end
    whole_sid = open_sid[0];

    stalled = 0;
    while (!stalled && period_index < 10) begin
      @(negedge clk_mem);
      if (axi_wvalid && axi_wready && w_beats == 0 && u_axi.write_queue.size() > 0
          && u_axi.write_queue[0].length == 8 && u_axi.write_queue[0].address[20:19] == 1) begin
        u_axi.ready_permille = 0;
        cut_sid = int'(u_axi.write_queue[0].address[18:11]);
        stalled = 1;
      end
    end
    if (!stalled) begin
      fail("no burst of line 1 to stop W in");
      return;
    end
    sym_cycles(400);
    if (period_index >= 10)
      fail("the clk_mem reset came after period 9");
    #($urandom_range(7000) / 1000.0);
    asserted = $realtime;
    rst_mem_n = 0;
    $display("NOTE rst_mem_n asserted at %0.3f ns, W stopped in a burst of line 1 sid %0d, line 0 sid %0d open",
             $realtime, cut_sid, whole_sid);
    #(45.0 + $urandom_range(7000) / 1000.0);
    rst_mem_n = 1;
    released = $realtime;
    mem_reset_seen = 1;
    u_axi.ready_permille = 1000;
    u_axi.disturbed_until = released + 3000.0;
    for (int k = 0; k < LINES; k++) begin
      lines[k].nack_block_from = asserted - 500.0;
      lines[k].nack_block_to = released + 500.0;
      u_source.packets_left[k] = -1;
    end
    u_south.line_on = 4'hf;
    counter_mode[0][AXI_ERRORS] = EQUAL;
    sym_cycles(20);
    wait_config_in_force();

    // the far end loses both dtus: line 0's, whose written bursts were all
    // answered, is replayed, and line 1's, whose write was cut, is never read
    held_whole = 0;
    held_cut = 0;
    while (!(held_whole && held_cut) && period_index < 14) begin
      @(negedge clk_sym);
      if (!held_whole && sent_new(0, whole_sid))
        held_whole = lines[0].withhold(whole_sid);
      if (!held_cut && sent_new(1, cut_sid))
        held_cut = lines[1].withhold(cut_sid);
    end
    if (!(held_whole && held_cut)) begin
      fail($sformatf("line 0 sid %0d and line 1 sid %0d were not sent for the far end to lose",
                     whole_sid, cut_sid));
      return;
    end
    @(posedge rx_tdd_up);
    sym_cycles(100);
    u_south.send_ack(lines[0].single_ack(whole_sid, 0));
    word.line = 1;
    word.sid = cut_sid;
    word.count = 1;
    word.bitmap = 0;
    u_south.send_ack(word);

    // the unwritten dtu leaves the window once it is acknowledged
    sym_cycles(SYMBOL_CYCLES);
    word.bitmap = 1;
    u_south.send_ack(word);
    wait_period(period_index < 16 ? 16 : period_index + 1);
    replays_across_mem_reset();
    finish_traffic();
    if (lines[0].replay_count[whole_sid] != 1 || u_axi.header_reads[0][whole_sid] != 1)
      fail($sformatf("line 0 sid %0d, open across the clk_mem reset with its bursts answered: %0d replays, %0d reads",
                     whole_sid, lines[0].replay_count[whole_sid], u_axi.header_reads[0][whole_sid]));
    if (u_axi.header_reads[1][cut_sid] != 0)
      fail($sformatf("line 1 sid %0d, whose write the clk_mem reset cut, was read back %0d times",
                     cut_sid, u_axi.header_reads[1][cut_sid]));

    // a burst of the cut dtu that is given after the reset was pushed after the
    // flush, so every word in it must be the one sent on the lane
    checks++;
    foreach (fresh_bursts[b]) begin
      longint slot;
      int offset;
      slot = fresh_bursts[b] >> 8;
      offset = int'(fresh_bursts[b] & 255);
      if (int'(slot & 255) != cut_sid)
        continue;
      for (int beat = 0; beat < fresh_lengths[b]; beat++)
        if (u_axi.memory[fresh_bursts[b] + beat] != lines[1].original[cut_sid][offset + beat]) begin
          fail($sformatf("line 1 sid %0d word %0d, written after the clk_mem reset, is %016x, the lane sent %016x",
                         cut_sid, offset + beat, u_axi.memory[fresh_bursts[b] + beat],
                         lines[1].original[cut_sid][offset + beat]));
          break;
        end
    end
  endtask

  // The newest dtu of every line is lost at an upstream interval and read
  // back after 1500 clk_mem cycles. rst_mem_n, which resets the slave too,
  // comes while each line's first burst is outstanding. The replays must
  // still be sent, whole, in the four downstream periods after it.
  localparam int SLOW_READ = 1500;

  task automatic replays_across_mem_reset();
    int sid[LINES];
    int upstream;
    int waited;
    bit issued;
    realtime released;
    for (int k = 0; k < LINES; k++)
      lines[k].nack_permille = 0;
    @(posedge rx_tdd_up);
    upstream = period_index;
    sym_cycles(32);
    for (int k = 0; k < LINES; k++) begin
      sid[k] = -1;
      foreach (lines[k].received[r])
        if (!lines[k].received[r].replay)
          sid[k] = lines[k].received[r].sid;
      if (sid[k] < 0) begin
        fail($sformatf("line %0d sent no dtu for the far end to lose before the second clk_mem reset", k));
        return;
      end
      lines[k].force_nack[sid[k]] = 1;
    end
    u_axi.read_latency_least = SLOW_READ;
    u_axi.read_latency_most = SLOW_READ;
    sym_cycles(64);
    for (int k = 0; k < LINES; k++)
      lines[k].force_nack[sid[k]] = 0;

    waited = 0;
    do begin
      @(posedge clk_sym);
      waited++;
      issued = 1;
      for (int k = 0; k < LINES; k++)
        if (u_axi.first_read_time[k][sid[k]] < 0)
          issued = 0;
    end while (!issued && waited < 2000);
    if (!issued) begin
      fail("a line issued no replay read after its NACK");
      return;
    end
    sym_cycles(100);
    for (int k = 0; k < LINES; k++)
      if (u_axi.read_beats[k][sid[k]] != 0)
        fail($sformatf("line %0d sid %0d: replay data came back before the clk_mem reset", k, sid[k]));
    @(posedge clk_mem);
    #($urandom_range(7000) / 1000.0);
    rst_mem_n = 0;
    $display("NOTE rst_mem_n asserted at %0.3f ns with the first replay burst of sids %0d %0d %0d %0d outstanding",
             $realtime, sid[0], sid[1], sid[2], sid[3]);
    #100.0;
    rst_mem_n = 1;
    released = $realtime;
    u_axi.read_latency_most = 0;
    u_axi.disturbed_until = released + 3000.0;
    sym_cycles(20);
    wait_config_in_force();

    wait_period(upstream + u_south.down_periods + 1);
    for (int k = 0; k < LINES; k++)
      if (lines[k].replay_count[sid[k]] != 1)
        fail($sformatf("line %0d sid %0d: replay whose first burst was outstanding at rst_mem_n sent %0d times in the %0d periods after it, %0d reads of its header",
                       k, sid[k], lines[k].replay_count[sid[k]], u_south.down_periods,
                       u_axi.header_reads[k][sid[k]]));
  endtask

  // one lost dtu per line, named in a batch of the far end at the present
  // upstream interval; force holds the sid of each line's newest new dtu
  task automatic lose_newest(output int sid[LINES]);
    ack_word_t words[$];
    for (int k = 0; k < LINES; k++) begin
      sid[k] = -1;
      foreach (lines[k].received[r])
        if (!lines[k].received[r].replay)
          sid[k] = lines[k].received[r].sid;
      if (sid[k] < 0) begin
        fail($sformatf("line %0d sent no dtu for the far end to lose", k));
        continue;
      end
      lines[k].nack_enable = 1;
      lines[k].force_nack[sid[k]] = 1;
      words.delete();
      lines[k].build_acks(words);
      foreach (words[w])
        u_south.send_ack(words[w]);
      lines[k].force_nack[sid[k]] = 0;
    end
    u_south.wait_acks_sent();
  endtask

  task automatic check_replayed(int sid[LINES], bit [3:0] which, string when);
    for (int k = 0; k < LINES; k++)
      if (which[k] && sid[k] >= 0 && lines[k].replay_count[sid[k]] != 1)
        fail($sformatf("line %0d sid %0d: replay sent %0d times by period %0d, %s", k, sid[k],
                       lines[k].replay_count[sid[k]], period_index, when));
  endtask

  // Disable and low power against replays read slowly from DRAM, and
  // against write bursts held at AW.
  task automatic run_line_off();
    int sid[LINES];
    int boundary;
    line_words = '{600, 600, 600, 600};
    line_rmc = '{600, 600, 600, 600};
    u_south.down_periods = 2;
    u_south.up_periods = 2;
    for (int k = 0; k < LINES; k++) begin
      u_source.fixed_bytes[k] = 1522;
      u_source.packets_left[k] = 1;
      u_source.rate[k] = 0.2;
    end
    configure(32'h6ae0_0000, 7, 8'h0f);
    send_allocs();
    u_south.start();
    allocs_auto = 1;
    wait_period(1);
    u_source.enable = 1;

    // every line's dtu lost and read back 1800 clk_mem cycles a burst, line 1
    // disabled and line 3 put in low power while the reads go on
    while (!(lines[0].new_dtus > 0 && lines[1].new_dtus > 0 && lines[2].new_dtus > 0 && lines[3].new_dtus > 0)
           && period_index < 12)
      @(posedge clk_sym);
    @(posedge rx_tdd_up);
    sym_cycles(64);
    u_axi.read_latency_least = 1800;
    u_axi.read_latency_most = 1800;
    lose_newest(sid);
    sym_cycles(100);
    lines[1].ack_hold = 1;
    lines[3].ack_hold = 1;
    write_line_control(8'h8d);
    boundary = period_index + 1;

    // both back four periods later, at the boundary ahead of a downstream period
    wait_phase(boundary + 3, 180);
    u_axi.read_latency_most = 0;
    write_line_control(8'h0f);
    wait_phase(boundary + 4, 100);
    for (int k = 0; k < LINES; k++)
      u_source.packets_left[k] = 1;
    wait_period(boundary + 5);
    lines[1].ack_hold = 0;
    lines[3].ack_hold = 0;
    wait_period(boundary + 7);
    check_replayed(sid, 4'b1101, "lost before line 1 was disabled and line 3 put in low power");
    if (lines[1].next_sid != 1)
      fail($sformatf("line 1: %0d new dtus after it was enabled again, one was due, from sid 0",
                     lines[1].next_sid));

    // lost again with reads of 100 to 1500 cycles, lines 2 and 3 put in low power
    sym_cycles(64);
    u_axi.read_latency_least = 100;
    u_axi.read_latency_most = 1500;
    lose_newest(sid);
    sym_cycles(100);
    lines[2].ack_hold = 1;
    lines[3].ack_hold = 1;
    write_line_control(8'hcf);
    boundary = period_index + 1;
    wait_phase(boundary + 3, 180);
    u_axi.read_latency_most = 0;
    write_line_control(8'h0f);
    wait_period(boundary + 5);
    lines[2].ack_hold = 0;
    lines[3].ack_hold = 0;
    wait_period(boundary + 7);
    check_replayed(sid, 4'b1111, "lost before lines 2 and 3 were put in low power");

    // line 1 disabled while every line's DRAM queue is held at AW
    line_words = '{500, 500, 500, 500};
    line_rmc = '{500, 500, 500, 500};
    line_length = '{128, 128, 128, 128};
    send_allocs();
    u_source.shortest = 500;
    for (int k = 0; k < LINES; k++) begin
      u_source.fixed_bytes[k] = 0;
      u_source.packets_left[k] = -1;
      lines[k].nack_enable = 0;
    end
    u_south.down_periods = 4;
    u_south.up_periods = 1;
    acks_auto = 1;
    wait_period(period_index + 4);
    u_axi.aw_hold = 1;
    wait_phase(period_index + 1, 1000);
    lines[1].ack_hold = 1;
    write_line_control(8'h0d);
    lines[1].aborts_allowed++;
    boundary = period_index + 1;

    // the padding of the cut dtu waits for AW, so the flush may end a boundary late
    wait_phase(boundary + 2, 600);
    u_axi.aw_hold = 0;
    wait_phase(boundary + 3, 600);
    write_line_control(8'h0f, 1);
    wait_period(boundary + 6);
    lines[1].ack_hold = 0;

    counter_mode[1][FAILED] = SKIP;
    counter_mode[1][EXPIRED] = SKIP;
    counter_mode[1][ACK_DROPS] = SKIP;
    counter_mode[1][ADMIT_PKTS] = AT_LEAST;
    counter_mode[1][DROP_PKTS] = AT_MOST;
    counter_mode[1][DTUS] = AT_LEAST;
    counter_mode[1][REPLAYS] = AT_LEAST;
    finish_traffic();
  endtask

  // One read of a fetched register with its setup phase sampled at clk_apb
  // edge setup_edge after the release of rst_apb_n, or in the reset when it
  // is 0. rst_apb_n alone is held low for 60 to 200 ns; the register file
  // then waits for its exchange with the clk_sym domain, which was never in
  // reset and keeps its values.
  localparam realtime APB_PERIOD = 20.0;

  task automatic read_across_apb_reset(int setup_edge, logic [11:0] address, output logic [31:0] data);
    int held;
    int first;
    realtime frac;
    held = setup_edge == 0 ? $urandom_range(9, 5) : $urandom_range(9, 3);
    frac = $urandom_range(16, 4);
    // edges from the assertion: the release falls between edges held and held + 1
    first = setup_edge == 0 ? held : held + setup_edge;
    @(posedge clk_apb);
    #2.0;
    rst_apb_n = 0;
    fork
      begin
        #(APB_PERIOD * held + frac - 2.0);
        rst_apb_n = 1;
      end
    join_none
    // the access is set up two edges after it is posted
    repeat (first - 2) @(posedge clk_apb);
    #2.0;
    u_apb.read(address, data);
    if (u_apb.last_setup_edge != setup_edge)
      fail($sformatf("bench: read of %03x set up at edge %0d after the release of rst_apb_n, meant for %0d",
                     address, u_apb.last_setup_edge, setup_edge));
    $display("NOTE read of %03x set up at edge %0d after a %0.1f ns rst_apb_n: %0d wait states, %08x, completed at edge %0d",
             address, setup_edge, APB_PERIOD * held + frac - 2.0, u_apb.last_waits, data, u_apb.last_done_edge);
    if (u_apb.last_waits < 3)
      fail($sformatf("read of %03x set up at edge %0d after rst_apb_n took %0d wait states, not fetched",
                     address, setup_edge, u_apb.last_waits));
    repeat (40) @(posedge clk_apb);
  endtask

  task automatic run_reset_apb();
    int dtus_before[LINES];
    int kept[LINES][2];
    bit released;
    logic [31:0] new_base;
    logic [31:0] status;
    int boundary;
    int polls;
    line_words = '{300, 500, 700, 708};
    line_rmc = '{300, 500, 700, 708};
    for (int k = 0; k < LINES; k++) begin
      lines[k].nack_enable = 1;
      lines[k].nack_permille = 50;
    end
    set_rates(1.1);
    bring_up(8'h0f, 3);
    wait_phase(8, 500);
    for (int k = 0; k < LINES; k++)
      read_counter(k, DTUS, dtus_before[k]);

    // the register file alone in reset in mid-traffic, with a write waiting
    // at its port. The lines go off at the next boundary and write what they
    // hold at the base in force, the only one allowed, until they are flushed.
    wait_phase(8, 700);
    @(posedge clk_apb);
    #($urandom_range(9000) / 1000.0);
    rst_apb_n = 0;
    $display("NOTE rst_apb_n asserted at %0.3f ns", $realtime);
    boundary = period_index + 1;
    plan_line_states(8'h00, boundary, 0);
    line_control = 0;
    // a packet open at the boundary is closed as aborted, as on any disable
    for (int k = 0; k < LINES; k++)
      lines[k].aborts_allowed++;
    released = 0;
    fork
      begin
        #(190.0 + $urandom_range(9000) / 1000.0);
        rst_apb_n = 1;
        released = 1;
      end
    join_none
    repeat (2) @(posedge clk_apb);
    u_apb.write(RETRY_LIMIT, 5);
    if (!released)
      fail("APB write completed while the register file was in reset");
    wait (released);
    repeat (5) @(posedge clk_apb);
    u_apb.expect_read(ID_ADDRESS, ID_VALUE);
    u_apb.expect_read(DRAM_BASE, 0);
    u_apb.expect_read(LINE_CTRL, 0);
    u_apb.expect_read(RETRY_LIMIT, 5);
    for (int k = 0; k < LINES; k++) begin
      int after;
      read_counter(k, DTUS, after);
      if (after < dtus_before[k])
        fail($sformatf("line %0d: DTUS fell from %0d to %0d across the APB reset", k, dtus_before[k], after));
    end

    // software waits for the configuration in force and every gate closed,
    // and one period more, then writes a new base and enables the lines
    polls = 0;
    do begin
      u_apb.read(STATUS, status);
      polls++;
    end while ((!status[0] || status[7:4] != 0) && polls < 2000);
    if (!status[0] || status[7:4] != 0)
      fail($sformatf("STATUS reads %08x long after rst_apb_n, lines not flushed", status));
    wait_phase(period_index + 2, 100);
    for (int k = 0; k < LINES; k++) begin
      counter_mode[k][ADMIT_PKTS] = AT_LEAST;
      counter_mode[k][DROP_PKTS] = SKIP;
      counter_mode[k][DTUS] = AT_LEAST;
      counter_mode[k][REPLAYS] = AT_LEAST;
      counter_mode[k][EXPIRED] = SKIP;
      counter_mode[k][FAILED] = SKIP;
      counter_mode[k][ACK_DROPS] = SKIP;
      lines[k].retry_limit = 3;
    end
    new_base = 32'h3520_0000;
    dram_base = new_base;
    base_allowed.delete();
    base_allowed.push_back(longint'(new_base[31:21]));
    u_apb.write(DRAM_BASE, new_base);
    u_apb.write(RETRY_LIMIT, 3);
    // a line becomes active at the boundary after the write and sends its
    // first symbol in the period after that boundary
    write_line_control(8'h0f, 1);
    u_apb.expect_read(DRAM_BASE, new_base);
    wait_config_in_force();
    wait_period(period_index + 12);
    finish_traffic();

    // Counters and STATUS read with their setup phase in a clk_apb reset
    // alone or just after it: the counters are kept, and every such read is
    // fetched. The first reset turns the lines off.
    plan_line_states(8'h00, period_index + 1, 0);
    for (int k = 0; k < LINES; k++) begin
      counter_mode[k][DTUS] = SKIP;
      counter_mode[k][ACK_DROPS] = SKIP;
    end
    read_across_apb_reset(6, STATUS, status);
    wait_period(period_index + 2);
    for (int k = 0; k < LINES; k++) begin
      read_counter(k, ADMIT_PKTS, kept[k][0]);
      read_counter(k, DROP_PKTS, kept[k][1]);
    end
    for (int edge_index = 0; edge_index <= 7; edge_index++)
      for (int k = 0; k < LINES; k += 3) begin
        logic [31:0] data;
        read_across_apb_reset(edge_index, 12'(12'h100 + 32 * k + 4 * ADMIT_PKTS), data);
        if (data != kept[k][0])
          fail($sformatf("line %0d: ADMIT_PKTS read set up at edge %0d after rst_apb_n gives %0d, kept %0d",
                         k, edge_index, data, kept[k][0]));
        read_across_apb_reset(edge_index, 12'(12'h100 + 32 * k + 4 * DROP_PKTS), data);
        if (data != kept[k][1])
          fail($sformatf("line %0d: DROP_PKTS read set up at edge %0d after rst_apb_n gives %0d, kept %0d",
                         k, edge_index, data, kept[k][1]));
        read_across_apb_reset(edge_index, STATUS, data);
        if (data[31:1] != 0)
          fail($sformatf("STATUS read set up at edge %0d after rst_apb_n gives %08x with every line off",
                         edge_index, data));
      end
  endtask

  initial begin
    model_init();
    clk_sym = 0;
    clk_pkt = 0;
    clk_mem = 0;
    clk_apb = 0;
    checking = 0;

    // A random start may hold a reset at 0 already, which gives no edge, so
    // the resets fall just after time 0 and act ahead of the first clock edge.
    rst_sym_n = 1;
    rst_pkt_n = 1;
    rst_mem_n = 1;
    rst_apb_n = 1;
    #0.1;
    rst_sym_n = 0;
    rst_pkt_n = 0;
    rst_mem_n = 0;
    rst_apb_n = 0;
    figures.delete();
    for (int k = 0; k < LINES; k++) begin
      expected_ack_drops[k] = 0;
      line_words[k] = 552;
      line_rmc[k] = 552;
      line_length[k] = 256;
      for (int c = 0; c < COUNTERS; c++) begin
        counter_mode[k][c] = EQUAL;
        baseline[k][c] = 0;
      end
    end

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_sym))
      period_sym = 9.435;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    u_source.cycle_ratio = 8.0 / period_sym;
    start_clocks();

    time_limit = test inside {"axi_errors", "full_rate", "short_dtus", "line_off"} ? 2_000_000.0 : 1_000_000.0;
    fork
      begin
        #(time_limit);
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test, time_limit));
        finish_run();
      end
    join_none

    // all four resets act before any output is judged
    #150.0;
    checking = 1;
    #53.3;
    rst_apb_n = 1;
    #8.4;
    rst_pkt_n = 1;
    #5.4;
    rst_mem_n = 1;

    // fetched registers read zero at once while clk_sym is still in reset
    repeat (5) @(posedge clk_apb);
    reset_values("while rst_sym_n is asserted");
    #7.8;
    rst_sym_n = 1;
    sym_cycles(20);

    register_checks();
    $display("NOTE run %s, clk_sym period %0.3f ns", test, period_sym);
    case (test)
      "workload":       run_workload();
      "oversubscribed": run_oversubscribed();
      "gates":          run_gates();
      "full_rate":      run_full_rate();
      "replay_request": run_replay_request();
      "common_loss":    run_common_loss();
      "single_packet":  run_single_packet();
      "short_dtus":     run_short_dtus();
      "reset_pkt":      run_reset_pkt();
      "reset_sym":      run_reset_sym();
      "reset_mem":      run_reset_mem();
      "reset_apb":      run_reset_apb();
      "unleaved":       run_unleaved();
      "axi_errors":     run_axi_errors();
      "line_off":       run_line_off();
      default:          fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end
endmodule
