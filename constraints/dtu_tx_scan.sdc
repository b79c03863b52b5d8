# scan ports, read once the chains are stitched; each chain is timed on the
# clock of its flops, with 30% of that period outside the block each way
source [file join [file dirname [info script]] scan_chains.tcl]

set chain 0
foreach {clock count} $scan_chains {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
  for {set last [expr {$chain + $count}]} {$chain < $last} {incr chain} {
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
}
