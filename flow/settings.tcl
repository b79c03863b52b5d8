# floorplan
set core_utilization 0.56
set core_aspect 1.4
set core_margin 10.0
# the outline, the line regions' width and the pin places were fixed with
# release 1.1, whose abstract the chip holds: a later netlist is placed in
# them, not sized anew
set frozen_core {3069.60 2192.40}
set frozen_line_width 1052.64
set frozen_pins release_pins.tcl
set macro_halo 10.0
set line_utilization 0.55
set desc_channel 40.0
# between the staging SRAMs of lines 1 and 2, which stand back to back: the
# macros' own Metal2 and NWell reach their top edges, so they cannot abut;
# two halos keep cells out of the gap
set staging_gap 20.0
set scheduler_band 150.0

# macros
set staging_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set desc_master RM_IHPSG13_2P_256x32_c2_bm_bist

# pins by interface side
set pin_sides {
  left   {pkt_* clk_pkt rst_pkt_n}
  bottom {rx_* scan_* test_mode rst_sym_n}
  right  {sym_*}
  top    {axi_* apb_* clk_sym clk_mem clk_apb rst_mem_n rst_apb_n}
}

# routing
set signal_layers Metal2-Metal5
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}

# scan flops that replace the plain ones
set scan_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# placement
set place_density 0.62
set capture_depth 3
set capture_rows 4

# ECO: setup slack kept in hand in the func mode at the slow corner, on the
# extraction with the sign-off spread of capacitance, for the GDS's metal
# fill, which the sign-off parasitics lack; grounded, the fill took up to
# 0.19 ns from a path in make fill-timing
set eco_setup_margin 0.25
