`timescale 1ns/1ps

module apb_master
  import dtu_ref_pkg::*;
(
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        rst_sym_n,
  input  logic        active,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  // wait states of a STATUS or counter read
  localparam int FETCH_WAITS_MIN = 3;
  localparam int FETCH_WAITS_MAX = 5;

  // a clk_sym reset reaches the register file through synchronizers, so a
  // read that starts within three clk_apb cycles of it may still wait
  localparam int SYM_RESET_EDGES = 3;
  localparam int SYM_RESET_WAITS_MAX = 2;

  // a fetched read whose setup phase falls in a clk_apb reset or at one of
  // the first five clk_apb edges after its release waits for the exchange
  // with the clk_sym domain and is then fetched, by the 13th edge
  localparam int APB_RESET_EXCHANGE_EDGES = 5;
  localparam int APB_RESET_DONE_EDGE = 13;

  int accesses;
  int sym_reset_edges;
  int apb_release_edges;
  int fetch_waits_low;
  int fetch_waits_high;

  initial begin
    accesses = 0;
    sym_reset_edges = 0;
    apb_release_edges = 0;
    fetch_waits_low = 1000;
    fetch_waits_high = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
  end

  // clk_apb edges since rst_sym_n was asserted, and since rst_apb_n was
  // released (0 while it is asserted)
  always @(posedge clk_apb) begin
    sym_reset_edges <= rst_sym_n ? 0 : sym_reset_edges + 1;
    apb_release_edges <= rst_apb_n ? apb_release_edges + 1 : 0;
  end

  // the register file takes no transfer while it is in reset
  always @(posedge clk_apb)
    if (active && !rst_apb_n && apb_psel && apb_pready)
      fail($sformatf("apb_pready high for %03x while rst_apb_n is asserted", apb_paddr));

  function automatic bit fetched(logic [11:0] address);
    return address == 12'h010 || (address >= 12'h100 && address <= 12'h17c);
  endfunction

  // Inputs change a fixed skew after the clock edge, because a task runs in
  // the calling initial process, whose nonblocking writes Verilator may turn
  // into blocking ones.
  localparam realtime SKEW = 1.0;

  // one process performs every access, so that callers stay small
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
  } request_t;

  request_t    requests[$];
  int          issued;
  int          served;
  logic [31:0] reply_data;
  bit          reply_slverr;
  event        posted;
  event        answered;
  event        setup_edge;
  realtime     setup_time;

  // of the last access: its wait states, and the clk_apb edges after the
  // release of rst_apb_n at which its setup phase was sampled and at which
  // it completed (0: rst_apb_n was asserted at that edge)
  int          last_waits;
  int          last_setup_edge;
  int          last_done_edge;

  initial begin
    issued = 0;
    served = 0;
    forever begin
      request_t request;
      int waits;
      bit apb_reset;
      bit sym_reset_all;
      bit sym_reset_any;
      bit sym_reset_settled;
      while (requests.size() == 0)
        @(posted);
      request = requests.pop_front();
      @(posedge clk_apb);
      #(SKEW);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.wdata;
      apb_reset = !rst_apb_n;
      sym_reset_all = !rst_sym_n;
      sym_reset_any = !rst_sym_n;
      sym_reset_settled = sym_reset_edges >= SYM_RESET_EDGES;
      @(posedge clk_apb);
      setup_time = $realtime;
      -> setup_edge;
      #(SKEW);
      last_setup_edge = apb_release_edges;
      apb_penable = 1;
      @(posedge clk_apb);
      waits = 0;
      forever begin
        apb_reset |= !rst_apb_n;
        sym_reset_all &= !rst_sym_n;
        sym_reset_any |= !rst_sym_n;
        if (apb_pready && rst_apb_n)
          break;
        waits++;
        if (waits > 1000) begin
          fail($sformatf("APB access to %03x never completes", request.address));
          break;
        end
        @(posedge clk_apb);
      end
      reply_data = apb_prdata;
      reply_slverr = apb_pslverr;
      #(SKEW);
      last_waits = waits;
      last_done_edge = apb_release_edges;
      apb_psel = 0;
      apb_penable = 0;
      accesses++;

      // wait states by kind of access
      if (!request.write && fetched(request.address) && !sym_reset_any
          && last_setup_edge <= APB_RESET_EXCHANGE_EDGES) begin
        // a read set up in a clk_apb reset or just after it waits for the
        // exchange, then for its fetch
        if (last_done_edge > APB_RESET_DONE_EDGE)
          fail($sformatf("APB read of %03x set up at clk_apb edge %0d after the release of rst_apb_n completed at edge %0d",
                         request.address, last_setup_edge, last_done_edge));
      end else if (apb_reset) begin
        // a reset of the register file in the access allows any count
      end else if (request.write || !fetched(request.address)) begin
        if (waits != 0)
          fail($sformatf("APB %s of %03x took %0d wait states, none allowed",
                         request.write ? "write" : "read", request.address, waits));
      end else if (sym_reset_all) begin
        if (waits > (sym_reset_settled ? 0 : SYM_RESET_WAITS_MAX))
          fail($sformatf("APB read of %03x in clk_sym reset took %0d wait states", request.address, waits));
        if (reply_data !== 0)
          fail($sformatf("APB read of %03x in clk_sym reset gives %08x", request.address, reply_data));
      end else if (!sym_reset_any) begin
        if (waits < FETCH_WAITS_MIN || waits > FETCH_WAITS_MAX)
          fail($sformatf("APB read of %03x took %0d wait states, allowed %0d to %0d",
                         request.address, waits, FETCH_WAITS_MIN, FETCH_WAITS_MAX));
        if (waits < fetch_waits_low)
          fetch_waits_low = waits;
        if (waits > fetch_waits_high)
          fetch_waits_high = waits;
      end
      served++;
      -> answered;
    end
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit slverr);
    request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    ticket = issued++;
    requests.push_back(request);
    -> posted;
    while (served <= ticket)
      @(answered);
    rdata = reply_data;
    slverr = reply_slverr;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] unused;
    bit slverr;
    access(1, address, data, unused, slverr);
    if (slverr != expect_error)
      fail($sformatf("APB write to %03x: pslverr %0d, expected %0d", address, slverr, expect_error));
    checks++;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit slverr;
    access(0, address, 0, data, slverr);
    if (slverr != expect_error)
      fail($sformatf("APB read of %03x: pslverr %0d, expected %0d", address, slverr, expect_error));
    checks++;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("APB read of %03x gives %08x, expected %08x", address, data, expected));
  endtask

endmodule
