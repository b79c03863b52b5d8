source [file dirname [info script]]/views.tcl
read_db $::env(IN_DB)

set sdc_mode layout
read_sdc constraints/dtu_tx.sdc
read_sdc constraints/dtu_tx_scan.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
              sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# timing-driven placement from the positions that ordered the chains
global_placement -timing_driven -incremental -density $place_density -skip_io

# ports, ties and electrical limits
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design

detailed_placement
check_placement -verbose

# setup by clock at the slow corner, derates and uncertainty from the SDC
estimate_parasitics -placement
set report [open $::env(TIMING_REPORT) w]
puts $report "clock\twns_ns\ttns_ns\tfailing"
foreach clock {clk_sym clk_pkt clk_mem clk_apb} {
  set scratch $::env(TIMING_REPORT).$clock
  report_checks -path_delay max -path_group $clock -format end -group_path_count 1000000 \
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
  puts $report [format "%s\t%s\t%.3f\t%d" $clock $worst $total $failing]
}
close $report
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
