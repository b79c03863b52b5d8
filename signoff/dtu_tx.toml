include = "signoff/dtu_tx.limits.toml"
design = "design.json"

[files]
synth = "build/dtu_tx/synth/dtu_tx.v"
def = "build/dtu_tx/layout/final.def"
gds = "build/dtu_tx/layout/final.gds"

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
from = ["*.rd_fresh*", "*.rd_ack*", "*.flush_req*", "u_apb_regs.cfg_req*", "u_apb_regs.cfg_ack*", "u_apb_regs.snap_req*", "u_apb_regs.snap_ack*"]
reason = "request and acknowledge toggles of the FIFO flush and configuration handshakes"

[[crossing]]
scheme = "qualified"
from = ["*.storage*"]
reason = "FIFO words, read only behind the synchronized write pointer"
