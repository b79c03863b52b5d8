source [file dirname [info script]]/views.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set faults {}
proc fault {text} {
  global faults
  puts "FAULT: $text"
  lappend faults $text
}

# every query of the constraints must find something
namespace eval checked {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ::checked::$query
  proc $query {args} [format {
    set found [::checked::%1$s {*}$args]
    if {[llength $found] == 0} { fault "constraint query matches nothing: %1$s $args" }
    return $found
  } $query]
}
set sdc_mode func
read_sdc constraints/dtu_tx.sdc
read_sdc constraints/dtu_tx_scan.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename ::checked::$query $query
}

# every endpoint is timed
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  fault "check_setup found unconstrained endpoints, unclocked registers or loops"
}

# macros inside the core, on the manufacturing grid, fixed and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fault "macro $name is off the manufacturing grid" }
  foreach other $macros {
    set area [$other getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      fault "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} { fault "found [llength $macros] macros, expected 8" }

# supply pins on their nets, and the nets one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fault "power grid of $net: $message" }
}

if {[llength $faults]} {
  puts "check_flow: [llength $faults] faults"
  exit 1
}
puts "check_flow: clean"
