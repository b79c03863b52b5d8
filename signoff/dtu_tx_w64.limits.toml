# dtu_tx_w64: the specification's limits for the 64-entry ack window derivative of the four-line DTU framer and retransmission scheduler
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                    # planned size from the requirements (the size check allows 1.5 times it)

[limits]
ir_drop_pct = 3                  # static drop per rail

[routing]
top_layer = "Metal5"             # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# scan shift: 25 MHz on every clock, 3% setup uncertainty
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# functional clocks, 3% setup uncertainty and 50 ps hold uncertainty
[[timing.clock]]
name = ["clk_sym"]
modes = ["func"]
period_ns = 9.435
uncertainty_ns = [0.05, 0.283]

[[timing.clock]]
name = ["clk_pkt"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk_mem"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk_apb"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan ports: tester budget of 30% of the chain clock's period each way
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# west: ingress on clk_pkt
[[timing.port]]
name = ["pkt_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# south: ack words, allocation words and symbol timing on clk_sym
[[timing.port]]
name = ["rx_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.8]

# east: symbol lanes on clk_sym
[[timing.port]]
name = ["sym_*"]
modes = ["func", "shift"]
output_ns = [0.0, 4.2]

# north: AXI4 master on clk_mem
[[timing.port]]
name = ["axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# north: APB on clk_apb
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# clock inputs come from the chip's clock distribution
[[timing.port]]
name = ["clk_sym", "clk_pkt", "clk_mem", "clk_apb"]
driver = "sg13g2_buf_8"

# every other port: drivers and loads of neighbouring blocks
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

# sustained workload: words sent on the symbol lanes per 1000 clk_sym cycles, all four lines
[[goal]]
figure = "bench_sym_words_per_kcycle"
min = 1000

# full-rate protection: entries retired from a full window without acknowledgement while four lines run at 552 words a symbol
[[goal]]
figure = "bench_expired_at_full_rate"
max = 0

# outline ceiling: 56% starting utilization at 1.4:1 gave 6,867,546 um2 for release 1.2's netlist; 64-entry windows add about 2%
[[goal]]
figure = "die_area_um2"
max = 7150000
