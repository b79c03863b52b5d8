source [file dirname [info script]]/views.tcl
read_db $::env(IN_DB)

# a quick placement that only orders the scan chains
global_placement -density $place_density
source [file dirname [info script]]/capture_flops.tcl
place_capture_registers
write_db $::env(OUT_DB)
