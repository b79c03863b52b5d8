source [file dirname [info script]]/views.tcl
read_db $::env(IN_DB)

# supplies, the SRAM array supply included
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -power -pin_pattern {^VDD!$}
add_global_connection -net VDD -power -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells: Metal1 rails run the same way as Metal5, so they drop
# straight from the TopMetal1 straps, which are the block's supply pins;
# TopMetal2 belongs to the chip
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: their supply pins run up and down on Metal4, so Metal5 straps cross
# them; the pitch leaves most Metal5 tracks over the macros to signals
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
write_db $::env(OUT_DB)
