source [file dirname [info script]]/views.tcl
read_db $::env(IN_DB)

source [file dirname [info script]]/corners.tcl

set sdc_mode layout
read_sdc constraints/dtu_tx.sdc
read_sdc constraints/dtu_tx_scan.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
              sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]
}

# regional gates: the clock gates on clk_sym whose loads lie in a line region
set root [[$block findBTerm clk_sym] getNet]
set gates {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set gated [loads_of [[$inst findITerm GCLK] getNet]]
  set counts {}
  foreach load $gated {
    set group [[$load getInst] getGroup]
    if {$group ne "NULL"} { dict incr counts [$group getName] }
  }
  foreach {region count} $counts {
    if {$count > 0.9 * [llength $gated]} { dict set gates $region $inst }
  }
}
set lines [lsort [dict keys $gates]]
if {[llength $lines] != 4} { error "found regional gates for [llength $lines] line regions, expected 4" }
foreach region $lines { puts "cts: regional gate of $region is [[dict get $gates $region] getName]" }

# line bands from the regions, top to bottom
set bands {}
foreach region [$block getRegions] {
  if {[$region getName] ni $lines} continue
  set box [lindex [$region getBoundaries] 0]
  dict set bands [$region getName] [list [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
set lines [lsort -decreasing -command {apply {{a b} {
  set low_a [lindex [dict get $::bands $a] 1]
  set low_b [lindex [dict get $::bands $b] 1]
  expr {$low_a < $low_b ? -1 : ($low_a > $low_b ? 1 : 0)}
}}} $lines]

# the regions have placed the line logic; the placer would keep tree and
# repair buffers, which join no group, out of them, so they are dropped here
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# sinks of the line regions and of the shared region
set line_sinks {}
dict for {region gate} $gates { lappend line_sinks {*}[loads_of [[$gate findITerm GCLK] getNet]] }
set shared_sinks {}
foreach iterm [loads_of $root] {
  if {[$iterm getInst] ni [dict values $gates]} { lappend shared_sinks $iterm }
}
lassign [centre $line_sinks] line_x
lassign [centre $shared_sinks] shared_x shared_y

# split point at mid-height on the centre line of the line regions, which
# lie beside the staging column; the line taps sit on the band centres and
# form an H whose arms are equal, so the four gates see the same trunk
set top_band [dict get $bands [lindex $lines 0]]
set bottom_band [dict get $bands [lindex $lines 3]]
set split_y [expr {([lindex $top_band 3] + [lindex $bottom_band 1]) / 2}]
set upper_y [lindex $top_band 1]
set lower_y [lindex $bottom_band 3]
set split [list $line_x $split_y]
set taps {}
foreach region $lines {
  lassign [dict get $bands $region] -> low -> high
  dict set taps $region [list $line_x [expr {($low + $high) / 2}]]
}
set pin_box [[lindex [[$block findBTerm clk_sym] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core_top [microns [[$block getCoreArea] yMax]]
puts [format "cts: split point %.1f %.1f, shared tap %.1f %.1f" $line_x $split_y $shared_x $shared_y]

# trunk buffers along an L path from one point to another, the last one at
# the far end; returns the net that the last one drives
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_cells {}
set trunk_nets {}
proc lay_buffers {name input from to count} {
  global block dbu trunk_master trunk_cells trunk_nets
  lassign $from x0 y0
  lassign $to x1 y1
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set net $input
  for {set stage 1} {$stage <= $count} {incr stage} {
    set along [expr {$length * $stage / double($count)}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $y1
    }
    set cell_name [expr {$count > 1 ? "${name}_$stage" : $name}]
    set inst [odb::dbInst_create $block $trunk_master $cell_name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${cell_name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend trunk_cells $inst
    lappend trunk_nets $net
  }
  return $net
}

# every load leaves clk_sym, which then drives the trunk alone
set loads [loads_of $root]
foreach iterm $loads { $iterm disconnect }

# the tree builder hangs SRAM clock pins one level above the flops, about
# 0.12 ns early, so they stay off the trees and join a leaf net afterwards
set macro_pins {}
foreach iterm $loads {
  if {[[[$iterm getInst] getMaster] isBlock]} { dict lappend macro_pins shared $iterm }
}
dict for {region gate} $gates {
  foreach iterm [loads_of [[$gate findITerm GCLK] getNet]] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $iterm disconnect
      dict lappend macro_pins $region $iterm
    }
  }
}

# common segment: down from the North pin, then across to the split point
set trunk_spacing 750.0
set entry [list $pin_x [expr {$core_top - 5.0}]]
set entry_net [lay_buffers clk_sym_entry $root $entry $entry 1]
set common_length [expr {abs([lindex $entry 1] - $split_y) + abs($pin_x - $line_x)}]
set common_stages [expr {max(1, int(ceil($common_length / $trunk_spacing)))}]
set split_net [lay_buffers clk_sym_common $entry_net $entry $split $common_stages]

# line branches: split point to the upper and lower arm, arm to each tap in
# two stages; the extra stage lets the shared tree, which is slower, start
# one stage earlier than the line trees
set upper_net [lay_buffers clk_sym_upper $split_net $split [list $line_x $upper_y] 1]
set lower_net [lay_buffers clk_sym_lower $split_net $split [list $line_x $lower_y] 1]
foreach region $lines arm [list $upper_net $upper_net $lower_net $lower_net] \
        start [list $upper_y $upper_y $lower_y $lower_y] {
  set tap [dict get $taps $region]
  set tap_net [lay_buffers clk_sym_tap_$region $arm [list $line_x $start] $tap 2]
  set gate [dict get $gates $region]
  [$gate findITerm CLK] connect $tap_net
  lassign $tap x y
  $gate setLocation [expr {round(($x + 4.0) * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
}

# shared branch: one stage, then a buffer that stands in for a regional gate
set shared_tap [list $shared_x $shared_y]
set shared_branch [lay_buffers clk_sym_shared $split_net $split $shared_tap 1]
set shared_tap_cell sg13g2_buf_4
set trunk_master [[ord::get_db] findMaster $shared_tap_cell]
set shared_net [lay_buffers clk_sym_tap_shared $shared_branch $shared_tap $shared_tap 1]
foreach iterm $loads {
  set inst [$iterm getInst]
  if {$inst ni [dict values $gates] && ![[$inst getMaster] isBlock]} { $iterm connect $shared_net }
}

# a strong root buffer beside each gate output takes the region's tree, so
# that the weak gate sees one equal load at every tap and the tree builder
# does not start each region with its own chain of growing buffers
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
proc insert_after {name net location} {
  global block dbu trunk_master
  set loads [loads_of $net]
  set inst [odb::dbInst_create $block $trunk_master $name]
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $inst
}
set roots {}
dict for {region gate} $gates {
  lassign [dict get $taps $region] x y
  dict set roots $region [insert_after clk_sym_root_$region [[$gate findITerm GCLK] getNet] [list [expr {$x + 12.0}] $y]]
}
dict set roots shared [insert_after clk_sym_root_shared $shared_net $shared_tap]
lappend trunk_cells {*}[dict values $roots]
puts "cts: trunk of [llength $trunk_cells] buffers"

# the trunk keeps its cells and gets wide, spaced wires
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [list $root {*}$trunk_nets] {
  if {$net ne $shared_net} { assign_ndr -ndr clock_trunk -net [$net getName] }
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
set_dont_touch [get_cells [lmap inst [dict values $gates] {$inst getName}]]
detailed_placement

# trees behind the local clock gates first, so that the trees above them
# see their delay; then the trees below the taps and those of the other clocks
source tools/hooks/clock_tree.tcl
set local_nets {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  if {$inst in [dict values $gates]} continue
  lappend local_nets [[[$inst findITerm GCLK] getNet] getName]
}
if {[llength $local_nets]} {
  clock_tree_synthesis -clk_nets $local_nets -sink_clustering_size 8 {*}$tree_options
}

set tree_nets {}
dict for {tap inst} $roots { lappend tree_nets [[[$inst findITerm X] getNet] getName] }
foreach clock {clk_pkt clk_mem clk_apb} { lappend tree_nets [[[$block findBTerm $clock] getNet] getName] }
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 {*}$tree_options

# leaf nets and sink pins of a tree, through its buffers and local gates
proc tree_of {net} {
  set leaves {}
  set sinks {}
  set next {}
  set only_flops 1
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      foreach term [$inst getITerms] { if {[$term isOutputSignal]} { lappend next [$term getNet] } }
      set only_flops 0
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      lappend next [[$inst findITerm GCLK] getNet]
      set only_flops 0
    } else {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} { set only_flops 0 }
    }
  }
  if {$only_flops && [llength $sinks]} { lappend leaves $net }
  foreach child $next {
    lassign [tree_of $child] child_leaves child_sinks
    lappend leaves {*}$child_leaves
    lappend sinks {*}$child_sinks
  }
  list $leaves $sinks
}

# each SRAM clock pin joins the nearest leaf of its own tree that has room
# under the fanout limit of 8; where every leaf near it is full, it gets a
# copy of the nearest leaf buffer on that buffer's own input net
proc nearest {nets x y} {
  set best ""
  foreach net $nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  return $best
}
dict for {tap pins} $macro_pins {
  lassign [tree_of [[[dict get $roots $tap] findITerm X] getNet]] leaves
  foreach iterm $pins {
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set open_leaves [lmap leaf $leaves { if {[llength [loads_of $leaf]] < 8} { set leaf } else continue }]
    lassign [nearest $open_leaves $pin_x $pin_y] leaf distance
    if {$leaf eq "" || [microns $distance] > 40.0} {
      set open_parents [lmap leaf $leaves {
        set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
        if {[llength [loads_of $parent]] < 8} { set leaf } else continue
      }]
      lassign [nearest $open_parents $pin_x $pin_y] model
      if {$model eq ""} { error "no leaf of the $tap tree can take [[$iterm getInst] getName]" }
      set driver [[$model getFirstOutput] getInst]
      set name clk_sym_leaf_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      $copy setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
      $copy setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block ${name}_out]
      $leaf setSigType CLOCK
      foreach term [$driver getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        [$copy findITerm [[$term getMTerm] getName]] connect [expr {[$term isOutputSignal] ? $leaf : $net}]
      }
      set distance 0
    }
    $iterm connect $leaf
    puts [format "cts: %s/%s on leaf %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$leaf getName] [microns $distance]]
  }
}

estimate_parasitics -placement
balance_trees
estimate_parasitics -placement

# the five trees are built one by one and reach different latencies; each
# earlier one gets buffers behind its root as long as a stage brings its
# latest sink nearer to the latest sink of the latest tree
proc latest_sink {tap} {
  lassign [tree_of [[[dict get $::roots $tap] findITerm X] getNet]] -> sinks
  set latest 0.0
  foreach pin $sinks { set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}] }
  return $latest
}
proc remove_after {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [loads_of $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set latest {}
dict for {tap inst} $roots { dict set latest $tap [latest_sink $tap] }
set target [tcl::mathfunc::max {*}[dict values $latest]]
dict for {tap inst} $roots {
  set stage 0
  while {$stage < 8} {
    incr stage
    lassign [$inst getLocation] x y
    set pad [insert_after clk_sym_pad_${tap}_$stage [[$inst findITerm X] getNet] \
      [list [microns [expr {$x + 2 * $stage * $dbu}]] [microns $y]]]
    estimate_parasitics -placement
    set arrival [latest_sink $tap]
    if {abs($target - $arrival) >= abs($target - [dict get $latest $tap])} {
      remove_after $pad
      incr stage -1
      break
    }
    dict set latest $tap $arrival
    lappend trunk_cells $pad
  }
  puts [format "cts: tap %s latest sink %.3f ns after %d delay stage(s), target %.3f ns" \
    $tap [dict get $latest $tap] $stage $target]
}
estimate_parasitics -placement
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
detailed_placement
estimate_parasitics -placement
report_clock_skew -clocks clk_sym -digits 3

# timing from the built tree, port delays from the mean arrival
set ::clock_tree_built 1
read_sdc constraints/dtu_tx.sdc
read_sdc constraints/dtu_tx_scan.sdc
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
report_checks -to [get_pins [lmap gate [dict values $gates] {string cat [$gate getName] /GATE}]] \
  -path_delay min_max -format end -digits 3

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
