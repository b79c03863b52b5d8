source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/clock_source.tcl
source [file dirname [info script]]/../constraints/scan_chains.tcl
source [file dirname [info script]]/capture_flops.tcl
foreach settings $::env(SETTINGS) { source $settings }

set faults {}
proc fault {text} {
  global faults
  puts "FAULT: $text"
  lappend faults $text
}

# targets
set target_utilization 56.0
set utilization_margin 2.0
set target_aspect 1.4
set least_halo 5.0
# the kit's SRAMs draw Metal2 and NWell up to their edges, so no two macros
# may abut: each pair keeps at least two halos apart
set least_macro_gap [expr {2 * $least_halo}]
set capture_reach 50.0
set least_captured [expr {4 * 64 + 4 * 32}]
set top_signal_layer 5
set expected_sides {
  left   {pkt_* clk_pkt}
  bottom {rx_* scan_in* scan_out* scan_en test_mode}
  right  {sym_*}
  top    {axi_* apb_* clk_sym clk_mem clk_apb}
}

# settings of the flow
if {abs($core_utilization * 100 - $target_utilization) > 0.01} {
  fault "settings: starting utilization is [expr {$core_utilization * 100}]%, target $target_utilization%"
}
if {abs($core_aspect - $target_aspect) > 0.001} { fault "settings: aspect ratio is $core_aspect, target $target_aspect" }
if {$macro_halo < $least_halo} { fault "settings: macro halo of $macro_halo um is under $least_halo um" }
set layers [split $signal_layers -]
foreach layer [concat $layers $pin_layers_horizontal $pin_layers_vertical] {
  if {![regexp {^Metal([1-5])$} $layer]} { fault "settings: layer $layer is outside Metal1 to Metal5" }
}
dict for {side patterns} $expected_sides {
  foreach pattern $patterns {
    set found 0
    dict for {given names} $pin_sides {
      foreach name $names {
        if {[string match $name [string map {* x} $pattern]] || $name eq $pattern} { set found 1; set at $given }
      }
    }
    if {!$found} { fault "settings: no side is given for $pattern" } elseif {$at ne $side} {
      fault "settings: $pattern is put on the $at edge, target $side"
    }
  }
}

# the floorplan stage is checked after the scan swap, the placed stage with
# its chains
set stage $::env(STAGE)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  set aspect [expr {double([$core dx]) / [$core dy]}]
  puts [format "utilization at the floorplan: %.1f%%, aspect %.3f" $utilization $aspect]
  if {abs($utilization - $target_utilization) > $utilization_margin} {
    fault [format "utilization at the floorplan is %.1f%%, target %.0f%% +- %.0f" $utilization $target_utilization $utilization_margin]
  }
  if {abs($aspect - $target_aspect) > 0.02} { fault [format "core aspect ratio is %.3f, target %.1f" $aspect $target_aspect] }
}

set die [$block getDieArea]

# halos: a placement blockage around every macro
set blockages [$block getBlockages]
set halo [expr {round($least_halo * $dbu)}]
set staging {}
set descriptors {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set covered 0
  foreach blockage $blockages {
    set keep [$blockage getBBox]
    if {[$keep xMin] <= [$box xMin] - $halo && [$keep yMin] <= [$box yMin] - $halo &&
        [$keep xMax] >= [$box xMax] + $halo && [$keep yMax] >= [$box yMax] + $halo} { set covered 1 }
  }
  if {!$covered} { fault "macro [$inst getName] has no halo of $least_halo um" }
  set master [[$inst getMaster] getName]
  if {$master eq $staging_master} {
    if {[regexp {^u_line([0-3])\.} [$inst getName] -> line]} { dict set staging $line $inst }
  } elseif {$master eq $desc_master} {
    lappend descriptors $inst
  }
}

# spacing between macros: the gap between the outlines of every pair
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set least_gap [expr {round($least_macro_gap * $dbu)}]
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap < $least_gap} {
      fault [format "macros %s and %s are %.2f um apart, under %.1f um" [[lindex $macros $i] getName] \
        [[lindex $macros $j] getName] [expr {double($gap) / $dbu}] $least_macro_gap]
    }
  }
}

# pins of an SRAM are on its bottom edge: R0 faces them down, MX up
proc faces {inst} { expr {[$inst getOrient] in {R0 MY} ? "down" : "up"} }
if {[dict size $staging] != 4} { fault "found [dict size $staging] staging SRAMs in the line regions" } else {
  set right [$die xMax]
  foreach {upper lower} {0 1 2 3} {
    set top [dict get $staging $upper]
    set bottom [dict get $staging $lower]
    if {[faces $top] ne "down" || [faces $bottom] ne "up" || [[$top getBBox] yMin] <= [[$bottom getBBox] yMax]} {
      fault "staging SRAMs of lines $upper and $lower do not face each other across a channel"
    }
  }
  set previous ""
  foreach line {0 1 2 3} {
    set box [[dict get $staging $line] getBBox]
    if {$right - [$box xMax] > 50 * $dbu} { fault "staging SRAM of line $line is not on the East edge" }
    if {$previous ne "" && [$box yMax] > $previous} { fault "staging SRAMs are not in line order from the top" }
    set previous [$box yMin]
  }
}
if {[llength $descriptors] != 4} { fault "found [llength $descriptors] descriptor SRAMs" } else {
  set ys [lmap inst $descriptors { [$inst getBBox] yMin }]
  set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  foreach inst $descriptors y $ys {
    set toward [expr {$y > $middle ? "down" : "up"}]
    if {[faces $inst] ne $toward} { fault "descriptor SRAM [$inst getName] does not face the scheduler band" }
  }
}

# pin sides and lane order
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [expr {$x - [$die xMin]}] left [expr {[$die xMax] - $x}] right \
    [expr {$y - [$die yMin]}] bottom [expr {[$die yMax] - $y}] top]
  return [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
}
set lane_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} continue
  set side [side_of $bterm]
  dict for {want patterns} $expected_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $side ne $want} { fault "pin $name is on the $side edge, target $want" }
    }
  }
  if {[regexp {^sym_data\[(\d+)\]$} $name -> bit]} {
    set box [$bterm getBBox]
    dict lappend lane_y [expr {$bit / 64}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
foreach line {0 1 2} {
  set next [expr {$line + 1}]
  if {[tcl::mathfunc::min {*}[dict get $lane_y $line]] <= [tcl::mathfunc::max {*}[dict get $lane_y $next]]} {
    fault "East lane $line is not above lane $next"
  }
}
set clock_x [expr {([[[$block findBTerm clk_sym] getBBox] xMin] + [[[$block findBTerm clk_sym] getBBox] xMax]) / 2}]
if {abs($clock_x - ([$die xMin] + [$die xMax]) / 2) > 0.05 * [$die dx]} { fault "clk_sym is not at the North centre" }

# scan chains: walk each from its input port, through the buffers and
# inverter pairs that placement and repair put on ports and long nets
proc scan_loads {net} {
  set shifts {}
  set ports [lmap port [$net getBTerms] { $port getName }]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend shifts $inst
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
      lassign [scan_loads [[$inst findITerm $output] getNet]] more outside
      lappend shifts {*}$more
      lappend ports {*}$outside
    }
  }
  return [list $shifts $ports]
}
if {$stage eq "placed"} {
set scan_masters [dict values $scan_map]
set chained 0
set width 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  incr width
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set seen {}
  while {$net ne "NULL"} {
    lassign [scan_loads $net] shifts ports
    if {[llength $shifts] == 0} {
      if {"scan_out\[$chain\]" ni $ports} { fault "scan chain $chain does not end at scan_out\[$chain\]" }
      break
    }
    if {[llength $shifts] > 1} { fault "scan chain $chain forks"; break }
    set inst [lindex $shifts 0]
    if {[dict exists $seen $inst]} { fault "scan chain $chain loops"; break }
    dict set seen $inst 1
    incr length
    set clock [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
    if {$clock ni $clocks} { lappend clocks $clock }
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$length > 0 && [first_stage $last [lindex $clocks 0]]} {
    fault "scan chain $chain ends on the first synchronizer stage [$last getName]"
  }
  if {$length == 0} { fault "scan chain $chain holds no flops" }
  if {$length > $scan_chain_limit} { fault "scan chain $chain holds $length flops, limit $scan_chain_limit" }
  if {[llength $clocks] > 1} { fault "scan chain $chain mixes the clocks $clocks" }
  incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters} { incr flops }
  if {[dict exists $scan_map $master]} { fault "flop [$inst getName] is not a scan flop" }
}
puts "scan: $width chains hold $chained of $flops scan flops"
if {$chained != $flops} { fault "[expr {$flops - $chained}] scan flops are on no chain" }

# read-capture registers fixed at their macro output pins; repair may have
# put one more buffer in front of them
set captured 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    foreach inst [capture_registers [$iterm getNet] [expr {$capture_depth + 1}]] {
      set data [[$inst findITerm D] getBBox]
      set distance [expr {(abs([$data xMin] - [$pin xMin]) + abs([$data yMin] - [$pin yMin])) / double($dbu)}]
      if {$distance > $capture_reach} {
        fault [format "read-capture register %s is %.0f um from its pin, limit %.0f um" [$inst getName] $distance $capture_reach]
      }
      if {![$inst isFixed]} { fault "read-capture register [$inst getName] is not fixed" }
      incr captured
    }
  }
}
puts "read capture: $captured registers at macro output pins"
if {$captured < $least_captured} { fault "found $captured read-capture registers, expected $least_captured or more" }
}

if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: clean"
