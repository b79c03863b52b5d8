set db $::env(IN_DB)
source [file dirname [info script]]/routed_session.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
              sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
set_routing_layers -signal $signal_layers -clock Metal2-Metal5

# timing on the extracted routes
set reports [file dirname $::env(OUT_DB)]
proc time_extracted {name} {
  global platform reports
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/$name.spef
  read_spef $reports/$name.spef
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}
time_extracted 9_eco_before
report_checks -path_delay min -group_path_count 5 -format end -digits 3

# capacitance and slew on the extracted wires, with 15% in hand because
# sign-off reads the slow corner with the maximum RC rules, about 11% above
# these; a long scan input net was over its limit there. Then hold at both
# corners, where the SRAM data and address inputs need about 0.1 ns beyond
# what the routed timing shows
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design -cap_margin 15 -slew_margin 15
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# nets at new, resized or moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt

# setup in the func mode, the one that sign-off times at these periods, on the
# slow corner's extraction with the fill allowance in hand. The layout mode
# leaves scan_en free for the hold of the shift paths and times it as a
# clk_sym input into every domain's scan enables, which no sign-off mode
# does; the routing stage's repair aims at those paths too, and can stop
# before the func paths have the margin that the fill takes away
set slow_rules [scaled_rules $platform/rcx_patterns.rules $reports/slow.rules [dict get $cap_spread slow]]
set_case_analysis 0 [get_ports scan_en]
source tools/hooks/routed_timing.tcl
repair_routed_setup $eco_setup_margin $slow_rules [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $reports/eco_setup_drc.rpt -verbose 1]
unset_case_analysis [get_ports scan_en]
check_antennas -report_file $reports/eco_setup_antenna.rpt

# the database is written before the last extraction, which drops the
# router's patches
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
time_extracted 9_eco_after
report_checks -path_delay min -group_path_count 5 -format end -digits 3

source [file dirname [info script]]/setup_check.tcl
