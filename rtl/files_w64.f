rtl/dtu_pkg.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clk_gate.sv
rtl/cdc_fifo.sv
rtl/sram_1024x64.sv
rtl/sram_256x32.sv
rtl/skid_buffer.sv
rtl/ingress.sv
rtl/dtu_framer.sv
rtl/staging.sv
rtl/sym_mapper.sv
rtl/ack_window.sv
rtl/ack_decode.sv
rtl/rtx_sched.sv
rtl/store_writer.sv
rtl/store_reader.sv
rtl/axi_master.sv
rtl/payload_store.sv
rtl/sym_timer.sv
rtl/apb_regs.sv
rtl/line_region.sv
rtl/dtu_tx_w64.sv
