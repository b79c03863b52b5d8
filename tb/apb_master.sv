`timescale 1ns/1ps

module apb_master
  import dtu_ref_pkg::*;
(
  input  logic        clk_apb,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  // wait states are allowed only across a reset of the register file
  bit allow_wait;
  int accesses;

  initial begin
    allow_wait = 0;
    accesses = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
  end

  // Inputs change a fixed skew after the clock edge, because a task runs in
  // the calling initial process, whose nonblocking writes Verilator may turn
  // into blocking ones.
  localparam realtime SKEW = 1.0;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit slverr);
    int waits;
    @(posedge clk_apb);
    #(SKEW);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge clk_apb);
    #(SKEW);
    apb_penable = 1;
    @(posedge clk_apb);
    waits = 0;
    while (!apb_pready) begin
      waits++;
      if (!allow_wait && waits == 1)
        fail($sformatf("APB access to %03x not complete in its first access cycle", address));
      if (waits > 1000) begin
        fail($sformatf("APB access to %03x never completes", address));
        break;
      end
      @(posedge clk_apb);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    #(SKEW);
    apb_psel = 0;
    apb_penable = 0;
    accesses++;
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
