# scan chains per clock, in port order: scan_in[0] and scan_out[0] belong to the
# first clk_sym chain; the sum is the width of scan_in and scan_out
set scan_chains {clk_sym 40 clk_pkt 3 clk_mem 3 clk_apb 2}
set scan_chain_limit 600
