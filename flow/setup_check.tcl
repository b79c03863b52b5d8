# Func setup at the slow corner on the extraction with the sign-off spread of
# capacitance: fails where any path keeps less slack than the fill allowance,
# eco_setup_margin of the settings. The ECO stage sources it at its end, with
# the design loaded; alone it reads CHECK_DB, and ECO_SETUP_MARGIN may give
# another allowance (make eco-check-fails).
if {[info exists ::env(CHECK_DB)]} {
  set db $::env(CHECK_DB)
  source [file dirname [info script]]/routed_session.tcl
  set reports $::env(CHECK_DIR)
  file mkdir $reports
  set slow_rules [scaled_rules $platform/rcx_patterns.rules $reports/slow.rules [dict get $cap_spread slow]]
}
if {[info exists ::env(ECO_SETUP_MARGIN)]} { set eco_setup_margin $::env(ECO_SETUP_MARGIN) }

set_case_analysis 0 [get_ports scan_en]
extract_parasitics -ext_model_file $slow_rules
write_spef $reports/func_slow.spef
read_spef -corner slow $reports/func_slow.spef
with_output_to_variable text { report_worst_slack -max -digits 3 }
if {![regexp {worst slack[^-\d]*(-?\d+\.\d+)} $text -> slack]} { error "no worst slack in: $text" }
report_checks -path_delay max -group_path_count 10 -format end -digits 3
puts "setup check: func setup slack at slow with the sign-off spread [format %+.3f $slack] ns,\
  allowance for fill $eco_setup_margin ns"
if {$slack < $eco_setup_margin} {
  error "FAULT: func setup slack $slack ns at slow is under the fill allowance of $eco_setup_margin ns"
}
