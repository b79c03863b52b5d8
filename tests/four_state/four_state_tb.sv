// the block under test: dtu_tx or a derivative
`ifndef DUT
`define DUT dtu_tx
`endif

`timescale 1ns/1ps

module four_state_tb;

  localparam int CHAINS = dtu_pkg::SCAN_CHAINS;

  parameter int CYCLES = 5000;
  parameter int SYMBOL_CYCLES = 2208;
  parameter int RELEASE_LIMIT = 200;

  logic clk_sym = 1'b0;
  logic clk_pkt = 1'b0;
  logic clk_mem = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_sym_n = 1'b0;
  logic rst_pkt_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic rx_sym_start = 1'b0;
  logic [3:0] rx_sym_down = 4'h0;

  logic [CHAINS-1:0] scan_out;
  logic pkt_ready;
  logic [3:0] sym_valid;
  logic [3:0] sym_start;
  logic [3:0] sym_idle;
  logic axi_awvalid;
  logic axi_wvalid;
  logic axi_wlast;
  logic axi_bready;
  logic axi_arvalid;
  logic axi_rready;
  logic apb_pready;
  logic apb_pslverr;

  // functional clock periods in ns
  always #(9.435 / 2) clk_sym = ~clk_sym;
  always #4.0 clk_pkt = ~clk_pkt;
  always #3.75 clk_mem = ~clk_mem;
  always #10.0 clk_apb = ~clk_apb;

  `DUT dut (
    .clk_sym,
    .clk_pkt,
    .clk_mem,
    .clk_apb,
    .rst_sym_n,
    .rst_pkt_n,
    .rst_mem_n,
    .rst_apb_n,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out,
    .pkt_valid(1'b0),
    .pkt_ready,
    .pkt_data(64'd0),
    .pkt_keep(8'd0),
    .pkt_last(1'b0),
    .pkt_line(2'd0),
    .rx_ack_valid(1'b0),
    .rx_ack_line(2'd0),
    .rx_ack_sid(8'd0),
    .rx_ack_count(6'd0),
    .rx_ack_bitmap(32'd0),
    .rx_alloc_valid(1'b0),
    .rx_alloc_line(2'd0),
    .rx_alloc_data_words(11'd0),
    .rx_alloc_rmc_words(11'd0),
    .rx_alloc_dtu_words(9'd0),
    .rx_sym_start,
    .rx_sym_rmc(1'b0),
    .rx_sym_down,
    .rx_tdd_up(1'b0),
    .sym_valid,
    .sym_start,
    .sym_idle,
    .sym_data(),
    .axi_awid(),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_awsize(),
    .axi_awburst(),
    .axi_awvalid,
    .axi_awready(1'b1),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast,
    .axi_wvalid,
    .axi_wready(1'b1),
    .axi_bid(4'd0),
    .axi_bresp(2'd0),
    .axi_bvalid(1'b0),
    .axi_bready,
    .axi_arid(),
    .axi_araddr(),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arvalid,
    .axi_arready(1'b1),
    .axi_rid(4'd0),
    .axi_rdata(64'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .axi_rvalid(1'b0),
    .axi_rready,
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready,
    .apb_pslverr
  );

  wire released = dut.u_rst_sym.rst_out_n === 1'b1 && dut.u_rst_pkt.rst_out_n === 1'b1 &&
                  dut.u_rst_mem.rst_out_n === 1'b1 && dut.u_rst_apb.rst_out_n === 1'b1;

`define KNOWN(signal) \
    if ($isunknown(signal)) \
      $fatal(1, "FOUR STATE FAIL: %s is %b at clk_sym cycle %0d after reset, time %0t", \
             `"signal`", signal, cycle, $time);

  task automatic check_outputs(int cycle);
    `KNOWN(pkt_ready)
    `KNOWN(sym_valid)
    `KNOWN(sym_start)
    `KNOWN(sym_idle)
    `KNOWN(axi_awvalid)
    `KNOWN(axi_wvalid)
    `KNOWN(axi_wlast)
    `KNOWN(axi_bready)
    `KNOWN(axi_arvalid)
    `KNOWN(axi_rready)
    `KNOWN(apb_pready)
    `KNOWN(apb_pslverr)
    `KNOWN(scan_out)
  endtask

`undef KNOWN

  initial begin
    // Registers start unknown and take their reset only at the first edge of
    // their clock, so the design's assertions are held off until every reset
    // synchronizer has released.
    $assertoff;
    $timeformat(-9, 3, " ns", 0);
    repeat (8) @(posedge clk_apb);

    // release each reset away from its own clock edge
    @(negedge clk_pkt) rst_pkt_n = 1'b1;
    @(negedge clk_mem) rst_mem_n = 1'b1;
    @(negedge clk_apb) rst_apb_n = 1'b1;
    @(negedge clk_sym) rst_sym_n = 1'b1;

    fork
      begin
        wait (released);
      end
      begin
        repeat (RELEASE_LIMIT) @(posedge clk_sym);
        $fatal(1, "FOUR STATE FAIL: reset synchronizers not released after %0d clk_sym cycles", RELEASE_LIMIT);
      end
    join_any
    disable fork;
    $asserton;

    // Symbol timing keeps running on an idle line. Without allocation words
    // the lanes carry no words.
    fork
      forever begin
        repeat (SYMBOL_CYCLES - 1) @(posedge clk_sym);
        rx_sym_start <= 1'b1;
        rx_sym_down <= 4'hf;
        @(posedge clk_sym);
        rx_sym_start <= 1'b0;
        rx_sym_down <= 4'h0;
      end
    join_none

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_sym);
      check_outputs(cycle);
    end
    $display("FOUR STATE PASS: %0d clk_sym cycles after reset to %0t, no unknown control output", CYCLES, $time);
    $finish;
  end

endmodule
