source [file dirname [info script]]/views.tcl
read_db $::env(IN_DB)

# filler cells only: decap cells break Metal1 spacing (M1.b) in this kit
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set final [file dirname $::env(OUT_DB)]
write_db $::env(OUT_DB)
write_def $final/final.def
write_verilog $final/final.v

# GDS from the DEF and the kit's cell and SRAM layouts, before the fill that
# flow/fill.py adds; the technology file
# gets the LEF views of the layout with absolute paths, because KLayout reads
# them from the DEF's folder and drops the vias with only a warning when they
# are missing
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
set file [open $platform/sg13g2.lyt]
set technology [read $file]
close $file
set lef_files [join [lmap lef $lefs {string cat <lef-files> $lef </lef-files>}] ""]
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_files technology
regsub {<map-file>[^<]*</map-file>} $technology "<map-file>$platform/sg13g2.map</map-file>" technology
set file [open $final/klayout.lyt w]
puts -nonewline $file $technology
close $file

set layouts [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $kit/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds $kit/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds]
# the SRAM views list empty bit-cell placeholders, which have no layout of their own
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
puts [exec klayout -zz -rd design_name=$design -rd in_def=$final/final.def -rd tech_file=$final/klayout.lyt \
  -rd layer_map= -rd in_files=[join $layouts " "] -rd seal_file= -rd out_file=$final/unfilled.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py 2>@1]
