source [file dirname [info script]]/views.tcl
read_db $::env(IN_DB)

set sdc_mode layout
read_sdc constraints/dtu_tx.sdc
read_sdc constraints/dtu_tx_scan.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
              sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# timing-driven placement from the positions that ordered the chains; the
# pins are placed by the floorplan, and -skip_io would turn the timing off
global_placement -timing_driven -incremental -density $place_density

# ports, ties and electrical limits
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design
repair_timing -setup

# every cell joins the line region that buffering, ties and repair left it
# in, because legalization would otherwise drag a member back into its fence,
# or push a stranger out of one, across the width of a region
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}
set joined 0
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  set home "NULL"
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1 group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set home $group; break }
  }
  set group [$inst getGroup]
  if {$group eq $home} continue
  if {$group ne "NULL"} { $group removeInst $inst; incr left }
  if {$home ne "NULL"} { $home addInst $inst; incr joined }
}
puts "regions: $joined cells joined the line region they lie in, $left left theirs"

detailed_placement
check_placement -verbose

# setup by clock at the slow corner, derates and uncertainty from the SDC
estimate_parasitics -placement
set report [open $::env(TIMING_REPORT) w]
puts $report "group\twns_ns\ttns_ns\tfailing"
# the crossings' set_max_delay paths and the recovery checks form groups of
# their own, apart from the clocks
set groups {clk_sym clk_sym clk_pkt clk_pkt clk_mem clk_mem clk_apb clk_apb crossings {path delay} recovery asynchronous}
foreach {label group} $groups {
  set scratch $::env(TIMING_REPORT).$label
  report_checks -path_delay max -path_group [list $group] -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -digits 4 > $scratch
  set file [open $scratch]
  set paths [read $file]
  close $file
  file delete $scratch
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $paths \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields end] ni {(MET) (VIOLATED)}} continue
    set slack [lindex $fields end-1]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
  }
  if {$worst eq ""} { error "no paths reported in the group $group" }
  puts $report [format "%s\t%s\t%.3f\t%d" $label $worst $total $failing]
}
close $report
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
