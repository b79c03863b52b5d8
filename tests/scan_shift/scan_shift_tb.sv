// the block under test: dtu_tx or a derivative
`ifndef DUT
`define DUT dtu_tx
`endif

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 48;
  parameter real PERIOD = 40.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int unsigned length [CHAINS];
  logic [CHAINS-1:0] sent [];
  logic [31:0] state [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  // every clock in phase at the shift rate
  always #(PERIOD / 2) clock = ~clock;

  `DUT dut (
    .clk_sym(clock),
    .clk_pkt(clock),
    .clk_mem(clock),
    .clk_apb(clock),
    .rst_sym_n(1'b1),
    .rst_pkt_n(1'b1),
    .rst_mem_n(1'b1),
    .rst_apb_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pkt_valid(1'b0),
    .pkt_ready(),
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
    .rx_sym_start(1'b0),
    .rx_sym_rmc(1'b0),
    .rx_sym_down(4'd0),
    .rx_tdd_up(1'b0),
    .sym_valid(),
    .sym_start(),
    .sym_idle(),
    .sym_data(),
    .axi_awid(),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_awsize(),
    .axi_awburst(),
    .axi_awvalid(),
    .axi_awready(1'b1),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(),
    .axi_wvalid(),
    .axi_wready(1'b1),
    .axi_bid(4'd0),
    .axi_bresp(2'd0),
    .axi_bvalid(1'b0),
    .axi_bready(),
    .axi_arid(),
    .axi_araddr(),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arvalid(),
    .axi_arready(1'b1),
    .axi_rid(4'd0),
    .axi_rdata(64'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .axi_rvalid(1'b0),
    .axi_rready(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );

  // 32-bit Galois LFSR, taps 32 22 2 1
  function automatic logic [31:0] step(logic [31:0] value);
    return value[0] ? (value >> 1) ^ 32'h8020_0003 : value >> 1;
  endfunction

  task automatic read_lengths();
    string path;
    int file;
    int count;
    int unsigned value;
    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "scan shift: no +lengths= file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan shift: cannot open %s", path);
    count = 0;
    while ($fscanf(file, "%h\n", value) == 1) begin
      if (count == CHAINS) $fatal(1, "scan shift: %s lists more than %0d chains", path, CHAINS);
      if (value == 0) $fatal(1, "scan shift: chain %0d has no flops", count);
      length[count] = value;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) $fatal(1, "scan shift: %s lists %0d chains, the netlist has %0d", path, count, CHAINS);
  endtask

  initial begin
    int unsigned flops;
    int unsigned longest;
    int cycles;
    int failed;

    read_lengths();
    flops = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += length[chain];
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // a distinct pseudo-random stream per chain, so that crossed chains differ
    cycles = 2 * longest + 64;
    sent = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = state[chain][0];
        state[chain] = step(state[chain]);
      end
    end

    // drive and compare at the falling edge, half a period from the capture
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[cycle - length[chain]][chain]) begin
            if (errors[chain] == 0)
              $display("scan shift: chain %0d cycle %0d: scan_out is %b, expected %b",
                       chain, cycle, scan_out[chain], sent[cycle - length[chain]][chain]);
            errors[chain]++;
          end
        end
      end
      scan_in = sent[cycle];
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        $display("scan shift: chain %0d of %0d flops: %0d of %0d bits wrong",
                 chain, length[chain], errors[chain], checked[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, longest %0d, %0d cycles at %0.1f MHz",
               CHAINS, flops, longest, cycles, 1000.0 / PERIOD);
    end
    $finish;
  end

endmodule
