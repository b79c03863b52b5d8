# the kit's main DRC rules, as a release run (--release) of over 10,000
# cells takes them; the extra rules ran over 2.8 hours in one part alone
# inside a whole run, so they run with the density rules in
# dtu_tx_decks.toml (make drc-full)
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/dtu_tx.sdc", "constraints/dtu_tx_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtu_tx.sdc", "constraints/dtu_tx_scan.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after the first placement; inferred clock gates take their test enable from test_mode there"

# reset inputs reach only their reset synchronizers in func; shift bypasses them
[[crossing]]
scheme = "reset"
from = ["rst_sym_n", "rst_pkt_n", "rst_mem_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through its two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_sym_n", "rst_pkt_n", "rst_mem_n", "rst_apb_n"]
modes = ["shift"]
reason = "test_mode drives every reset straight from its pin while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["*.wr_gray*", "*.rd_gray*"]
reason = "Gray-coded pointers of the clock-crossing FIFOs, one sync_bit per bit"

[[crossing]]
scheme = "synchroniser"
from = ["*.rd_fresh*", "*.rd_ack*", "*.flush_req*", "u_apb_regs.cfg_req*", "u_apb_regs.cfg_ack*", "u_apb_regs.fetch_req", "u_apb_regs.fetch_ack"]
reason = "request and acknowledge toggles of the FIFO flush, configuration and register fetch handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.link_req", "u_apb_regs.sym_fresh", "u_apb_regs.sym_ack"]
reason = "request and acknowledge levels of the exchange that follows a reset of either side of the register file"

[[crossing]]
scheme = "qualified"
from = ["*.storage*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_hold"]
reason = "configuration held in clk_apb while cfg_req toggles, copied into the clk_sym registers only once the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.fetch_select"]
reason = "counter select held in clk_apb while fetch_req toggles, used in clk_sym only once the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.fetch_hold"]
reason = "fetched counter held in clk_sym while fetch_ack toggles, copied into apb_prdata only once the toggle has passed its synchronizer"

# fixed AXI attributes
[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst", "axi_arsize", "axi_arburst", "axi_wstrb"]
reason = "every burst is INCR with 8-byte beats and every strobe set, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]"]
reason = "no register holds write bits 20 to 8: LINE_CTRL uses 7 to 0 and DRAM_BASE 31 to 21"

[[allow]]
what = "unread_input"
names = ["axi_bid[2]", "axi_bid[3]", "axi_rid[2]", "axi_rid[3]"]
reason = "the master issues IDs 0 to 3, one per line, so the upper ID bits of a response are always zero"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "an error response is one with bit 1 set (SLVERR or DECERR); bit 0 alone marks an exclusive success, which this master never asks for"

[[allow]]
what = "unread_input"
names = ["pkt_keep[0]"]
reason = "keep is contiguous from byte 0, so byte 0 is valid in every word and the byte count follows from the highest set bit"
