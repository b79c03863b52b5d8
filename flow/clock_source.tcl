# clock of a net, traced back through buffers, inverters and clock gates to a
# port; an odd number of inversions marks the falling edge
proc clock_source {net} {
  global clock_of
  if {[info exists clock_of($net)]} { return $clock_of($net) }
  set source {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set source [list [$bterm getName] 0] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input {}
    if {[string match sg13g2_*lgcp_* $master]} { set input CLK }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} { set input A }
    if {$input eq "" || [[$inst findITerm $input] getNet] eq "NULL"} { error "clock of [$net getName] comes from [$inst getName] ($master)" }
    lassign [clock_source [[$inst findITerm $input] getNet]] port inverted
    if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
    set source [list $port $inverted]
  }
  if {$source eq ""} { error "clock net [$net getName] has no driver" }
  set clock_of($net) $source
  return $source
}

# the first stage of a synchronizer reads a flop of another clock, or a
# constant where the chain releases a reset, perhaps through buffers that
# repair put on the wire; no scan chain may end on one, because its output
# would then also reach a port
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [expr {[llength [$net getBTerms]] == 0}] }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    set clk [$driver findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL" || [string match sg13g2_*lgcp_* $master]} { return 0 }
    return [expr {[lindex [clock_source [$clk getNet]] 0] ne $clock}]
  }
  return 1
}
