source [file dirname [info script]]/views.tcl
read_db $::env(IN_DB)

# the specification's targets; a test case may load tighter ones
set targets [dict create insertion_ns 2.7 skew_ns 0.6 spread_ns 0.15 gated_pct 60.0]
if {[info exists ::env(CLOCK_TARGETS)] && $::env(CLOCK_TARGETS) ne ""} {
  source $::env(CLOCK_TARGETS)
}

# slow corner, functional mode, derates from the SDC, clocks propagated
set ::clock_tree_built 1
read_sdc constraints/dtu_tx.sdc
read_sdc constraints/dtu_tx_scan.sdc
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set root [[$block findBTerm clk_sym] getNet]
set routed [expr {[$root getWire] ne "NULL"}]
if {$routed} {
  set spef [file rootname $::env(REPORT)].spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc late {pin} { arrival $pin arrival_max_rise }
proc early {pin} { arrival $pin arrival_min_rise }
proc arrival {pin property} {
  set value [get_property [get_pins $pin] $property]
  if {![string is double -strict $value]} { error "no clock arrival at $pin" }
  return $value
}
# a clock sink: a macro's pin, a pin that the library calls a clock, or CLK
proc is_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"}
}
proc driver_pin {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "[$net getName] has no driver" }
  return [[$driver getInst] getName]/[[$driver getMTerm] getName]
}

# regional gates
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_line_gate([0-9]+)\.} [$inst getName] -> line]
      && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    dict set gates [$inst getName] u_line$line
  }
}
if {[dict size $gates] != 4} { error "found [dict size $gates] regional gates, expected 4" }

# walk the clk_sym network from the pin: each sink keeps the trunk pins
# above it and the tap that it hangs on
set sinks {}
set taps {}
proc walk {net path tap} {
  global sinks taps gates
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      foreach term [$inst getITerms] { if {[$term isOutputSignal]} { set output $term } }
      set here $path
      set next_tap $tap
      if {$tap eq "" && [llength [$net getITerms]] > 2} { lappend here [driver_pin $net] }
      if {$tap eq "" && [string match clk_sym_tap_shared* $name]} {
        set next_tap shared
        dict set taps shared [list $name/$pin [$inst getName]/[[$output getMTerm] getName] $here]
      }
      walk [$output getNet] $here $next_tap
    } elseif {[string match sg13g2_*lgcp_* [$master getName]] && $pin eq "CLK"} {
      set next_tap $tap
      if {[dict exists $gates $name]} {
        if {$tap ne ""} { error "regional gate $name sits below the tap $tap" }
        set next_tap [dict get $gates $name]
        dict set taps $next_tap [list $name/CLK $name/GCLK [concat $path [list [driver_pin $net]]]]
      }
      walk [[$inst findITerm GCLK] getNet] $path $next_tap
    } elseif {[is_clock_pin $iterm]} {
      if {$tap eq ""} { error "clock pin $name/$pin hangs on the trunk above the taps" }
      lappend sinks [list $name/$pin $tap [$master isBlock]]
    } else {
      error "clk_sym reaches $name/$pin ([$master getName]), which is neither a clock pin nor a clock cell"
    }
  }
}
walk $root {} {}
if {[dict size $taps] != 5} { error "found [dict size $taps] taps on the clk_sym trunk, expected 5" }

# latest and earliest arrival of each tap's sinks, and the gated share
set latest {}
set earliest {}
set insertion 0.0
set flops 0
set gated 0
foreach sink $sinks {
  lassign $sink pin tap macro
  set late_arrival [late $pin]
  set early_arrival [early $pin]
  set insertion [expr {max($insertion, $late_arrival)}]
  if {![dict exists $latest $tap] || $late_arrival > [dict get $latest $tap]} { dict set latest $tap $late_arrival }
  if {![dict exists $earliest $tap] || $early_arrival < [dict get $earliest $tap]} { dict set earliest $tap $early_arrival }
  if {!$macro} {
    incr flops
    if {$tap ne "shared"} { incr gated }
  }
}
set share [expr {100.0 * $gated / $flops}]

# common path pessimism removed at the last trunk pin that two taps share
proc credit {first second} {
  global taps
  set path_a [lindex [dict get $taps $first] 2]
  set path_b [lindex [dict get $taps $second] 2]
  if {$first eq $second} {
    set common [lindex [dict get $taps $first] 1]
  } else {
    set common ""
    foreach a $path_a b $path_b { if {$a eq $b && $a ne ""} { set common $a } else break }
    if {$common eq ""} { error "taps $first and $second share no trunk pin" }
  }
  expr {[late $common] - [early $common]}
}

# skew at the sinks over every pair of taps, a tap with itself included
set skew 0.0
dict for {launch late_arrival} $latest {
  dict for {capture early_arrival} $earliest {
    set skew [expr {max($skew, $late_arrival - $early_arrival - [credit $launch $capture])}]
  }
}

# spread of the regional gate outputs
set spread 0.0
set lines [lsort [lsearch -all -inline -not [dict keys $taps] shared]]
foreach first $lines {
  foreach second $lines {
    if {$first eq $second} continue
    set output_a [lindex [dict get $taps $first] 1]
    set output_b [lindex [dict get $taps $second] 1]
    set spread [expr {max($spread, [late $output_a] - [early $output_b] - [credit $first $second])}]
  }
}

# trunk as built: each tap's chain of trunk cells back to the pin; the chains
# share the common segment, and the split point is where they part
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc centre {inst} {
  set box [$inst getBBox]
  format "(%.1f, %.1f)" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc output_term {inst} {
  foreach term [$inst getITerms] { if {[$term isOutputSignal]} { return $term } }
  error "[$inst getName] has no output"
}
proc output_net {inst} { [output_term $inst] getNet }
proc routed_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}
}
proc instance_of {pin} { [ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]] }
proc chain_to {pin} {
  global root
  set net [[[instance_of $pin] findITerm [file tail $pin]] getNet]
  set cells {}
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "[$net getName] between $pin and the clk_sym pin has no driver" }
    set cells [linsert $cells 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $cells
}
proc describe {cells} {
  join [lmap cell $cells {
    format "%s %s %s, %.0f um, %.3f ns" [$cell getName] [[$cell getMaster] getName] [centre $cell] \
      [routed_length [output_net $cell]] [late [$cell getName]/[[[output_term $cell] getMTerm] getName]]
  }] "\n    "
}

set chains {}
foreach tap [concat $lines shared] { dict set chains $tap [chain_to [lindex [dict get $taps $tap] 0]] }
set common {}
foreach cell [dict get $chains shared] {
  if {[llength [lsort -unique [dict values [dict map {tap chain} $chains { lindex $chain [llength $common] }]]]] != 1} break
  lappend common $cell
}
if {![llength $common]} { error "the clk_sym taps share no trunk cell" }

set pin_box [[lindex [[$block findBTerm clk_sym] getBPins] 0] getBBox]
set trunk [list "" "clk_sym trunk as built: cell, centre (um), routed length of its output net, late arrival at its output" \
  [format "  pin clk_sym at (%.1f, %.1f), %.0f um to the first cell" \
    [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] \
    [routed_length $root]] \
  [format "  common segment, %d cells, %.0f um of wire from the pin to the split point:" [llength $common] \
    [expr [join [concat [routed_length $root] [lmap cell [lrange $common 0 end-1] { routed_length [output_net $cell] }]] +]]] \
  "    [describe $common]"]
foreach tap [concat $lines shared] {
  set tap_cell [instance_of [lindex [dict get $taps $tap] 0]]
  # buffers in line behind the tap: its root and the delay stages
  set stages {}
  set net [output_net $tap_cell]
  while {[llength [set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]]] == 1
         && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend stages [[lindex $loads 0] getInst]
    set net [output_net [lindex $stages end]]
  }
  lappend trunk "  branch $tap, [llength [dict get $chains $tap]] cells from the pin:" \
    "    [describe [lrange [dict get $chains $tap] [llength $common] end]]" \
    "    tap [describe [list $tap_cell]]" \
    "    [llength $stages] buffer(s) in line behind the tap: [join [lmap stage $stages { $stage getName }] {, }]"
}

# trees of the other clocks: buffers, clock gates and the arrivals at the sinks
# an antenna diode that repair put on a clock net is no sink
proc tree_of {net} {
  set found [dict create buffers 0 gates 0 diodes 0 sinks {}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      dict incr found buffers
      set below [tree_of [output_net $inst]]
    } elseif {[string match sg13g2_*lgcp_* $master] && $pin eq "CLK"} {
      dict incr found gates
      set below [tree_of [[$inst findITerm GCLK] getNet]]
    } elseif {[string match sg13g2_antenna* $master]} {
      dict incr found diodes
      continue
    } elseif {[is_clock_pin $iterm]} {
      dict lappend found sinks [$inst getName]/$pin
      continue
    } else {
      error "[$net getName] reaches [$inst getName]/$pin ($master), which is neither a clock pin nor a clock cell"
    }
    foreach key {buffers gates diodes} { dict incr found $key [dict get $below $key] }
    dict lappend found sinks {*}[dict get $below sinks]
  }
  return $found
}
set trees [list "" "other clock trees: skew is the spread of late arrivals at the sinks" \
  [format "  %-8s %6s %8s %6s %6s %14s %10s" clock sinks buffers gates diodes "insertion (ns)" "skew (ns)"]]
foreach clock {clk_pkt clk_mem clk_apb} {
  set tree [tree_of [[$block findBTerm $clock] getNet]]
  set arrivals [lmap pin [dict get $tree sinks] { late $pin }]
  if {![llength $arrivals]} { error "$clock reaches no clock pin" }
  set latest [tcl::mathfunc::max {*}$arrivals]
  lappend trees [format "  %-8s %6d %8d %6d %6d %14.3f %10.3f" $clock [llength $arrivals] [dict get $tree buffers] \
    [dict get $tree gates] [dict get $tree diodes] $latest [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]]
}

# table
set rows {}
lappend rows [list "clk_sym insertion delay, latest sink (ns)" [format %.3f $insertion] \
  [format "<= %.3f" [dict get $targets insertion_ns]] [expr {$insertion <= [dict get $targets insertion_ns]}]]
lappend rows [list "skew at flops and SRAM clock pins (ns)" [format %.3f $skew] \
  [format "<= %.3f" [dict get $targets skew_ns]] [expr {$skew <= [dict get $targets skew_ns]}]]
foreach tap [concat $lines shared] {
  lassign [dict get $taps $tap] input output
  lappend rows [list "latency at tap $tap, $input (ns)" [format "%.3f / %.3f" [early $input] [late $input]] "" ""]
}
lappend rows [list "spread of the regional gate outputs (ns)" [format %.3f $spread] \
  [format "<= %.3f" [dict get $targets spread_ns]] [expr {$spread <= [dict get $targets spread_ns]}]]
lappend rows [list "clk_sym flops behind a regional gate (%)" [format "%.1f (%d of %d)" $share $gated $flops] \
  [format ">= %.1f" [dict get $targets gated_pct]] [expr {$share >= [dict get $targets gated_pct]}]]

set table [list "clk_sym trunk at the slow corner with 5% derates, parasitics $parasitics, from [file tail $::env(IN_DB)]" \
  "tap latencies are early / late arrivals; skew and spread are late against early, less the common path" \
  [format "%-56s %-22s %-10s %s" figure measured target result]]
set missed 0
foreach row $rows {
  lassign $row figure value target met
  set result [expr {$met eq "" ? "" : ($met ? "met" : "MISSED")}]
  if {$met eq "0"} { incr missed }
  lappend table [format "%-56s %-22s %-10s %s" $figure $value $target $result]
}
lappend table {*}$trunk {*}$trees
set report [open $::env(REPORT) w]
puts $report [join $table \n]
close $report
puts [join $table \n]

if {$missed} {
  puts "FAULT: $missed clock target(s) missed"
  exit 1
}
