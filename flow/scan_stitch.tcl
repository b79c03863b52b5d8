source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/clock_source.tcl
source [file dirname [info script]]/../constraints/scan_chains.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_map]

# scan flops by clock and region
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock inverted
  if {$inverted} { error "[$inst getName] takes the falling edge of $clock, which no chain may mix" }
  if {![dict exists $scan_chains $clock]} { error "[$inst getName] is clocked by $clock, which has no scan chains" }
  set region shared
  regexp {^(u_line[0-3])\.} [$inst getName] -> region
  lappend members($clock,$region) $inst
}
set flops {}
foreach key [lsort [array names members]] {
  lassign [split $key ,] clock region
  dict set flops $clock $region $members($key)
}

# order along the region's longer side, then in serpentine rows
proc serpentine {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set row [expr {round(40 * $dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $row}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc split_by_location {insts count} {
  set xs {}
  set ys {}
  foreach inst $insts { lassign [$inst getLocation] x y; lappend xs $x; lappend ys $y }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lmap inst $insts x $xs y $ys { list [expr {$wide ? $x : $y}] $inst }]
  set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set parts {}
  set total [llength $sorted]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend parts [serpentine [lrange $sorted $first $last]]
  }
  return $parts
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
    $iterm connect $net
  }
  return $net
}

set short 0
dict for {clock regions} $flops {
  set count 0
  set needed 0
  dict for {region insts} $regions {
    incr count [llength $insts]
    incr needed [expr {([llength $insts] + $scan_chain_limit - 1) / $scan_chain_limit}]
  }
  set given [expr {[dict exists $scan_chains $clock] ? [dict get $scan_chains $clock] : 0}]
  puts "scan: $clock has $count flops and needs $needed chains, $given given"
  if {$needed > $given} { set short 1 }
}
if {$short} { error "the scan chains of constraints/scan_chains.tcl are too few" }

# chains of each clock, shared out over its regions by size
set chain 0
set report {}
foreach {clock count} $scan_chains {
  if {![dict exists $flops $clock]} { error "no flops on $clock, which the scan chains name" }
  set regions [dict get $flops $clock]
  set shares {}
  dict for {region insts} $regions {
    dict set shares $region [expr {([llength $insts] + $scan_chain_limit - 1) / $scan_chain_limit}]
  }
  set needed [tcl::mathop::+ {*}[dict values $shares]]
  if {$needed > $count} { error "$clock needs $needed chains of at most $scan_chain_limit flops, and has $count" }
  for {} {$needed < $count} {incr needed} {
    set largest {}
    set most 0.0
    dict for {region share} $shares {
      set load [expr {[llength [dict get $regions $region]] / double($share)}]
      if {$load > $most} { set most $load; set largest $region }
    }
    dict incr shares $largest
  }

  dict for {region share} $shares {
    foreach insts [split_by_location [dict get $regions $region] $share] {
      if {[first_stage [lindex $insts end] $clock]} {
        for {set index [expr {[llength $insts] - 2}]} {$index >= 0} {incr index -1} {
          if {![first_stage [lindex $insts $index] $clock]} break
        }
        if {$index < 0} { error "chain $chain holds only first synchronizer stages" }
        set insts [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]
      }
      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
      }
      foreach inst $insts {
        set shift [$inst findITerm SCD]
        $shift disconnect
        $shift connect $previous
        set previous [output_net $inst]
      }

      # the chain's last output drives its port; the tie that held the port goes
      set port [$block findBTerm "scan_out\[$chain\]"]
      set old [$port getNet]
      $port disconnect
      $port connect $previous
      while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
        set next "NULL"
        foreach iterm [$old getITerms] {
          set driver [$iterm getInst]
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set next [$input getNet] }
          }
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
        set old $next
      }
      lappend report [list $chain $clock $region [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]]
      incr chain
    }
  }
}
set width 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} { incr width }
}
if {$chain != $width} {
  error "stitched $chain chains, but scan_in has another width"
}

set out [open $::env(CHAIN_REPORT) w]
puts $out "chain\tclock\tregion\tflops\tfirst\tlast"
foreach line $report { puts $out [join $line \t] }
close $out
puts "scan stitch: $chain chains"
write_db $::env(OUT_DB)
