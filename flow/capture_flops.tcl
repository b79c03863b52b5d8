# an SRAM read takes about 7.4 ns of the 9.435 ns clk_sym period at the slow
# corner, which leaves no time for a wire across a line region, so registers
# that a macro output reaches through at most $capture_depth cells are put in
# the first free rows beyond the halo on the pin edge, each under its own
# pin, and fixed there before the timing-driven placement

proc capture_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$inst findITerm CLK] ne "NULL"} {
      if {[[$iterm getMTerm] getName] in {D SCD}} { lappend found $inst }
      continue
    }
    if {$depth <= 1} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[capture_registers [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

proc place_capture_registers {} {
  global macro_halo capture_depth capture_rows
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  set rows [$block getRows]
  set pinned 0

  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set down [expr {[$macro getOrient] in {R0 MY}}]

    # output pins and the registers behind each
    set wanted {}
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      foreach inst [capture_registers [$iterm getNet] $capture_depth] {
        if {[$inst isFixed]} continue
        lappend wanted [list $x $inst]
      }
    }
    if {![llength $wanted]} continue

    # rows on the pin edge, nearest first
    set edge_rows {}
    foreach row $rows {
      set area [$row getBBox]
      if {[$area xMax] <= [$box xMin] || [$area xMin] >= [$box xMax]} continue
      if {$down && [$area yMax] <= [$box yMin] - $halo} {
        lappend edge_rows [list [expr {[$box yMin] - [$area yMax]}] $row]
      } elseif {!$down && [$area yMin] >= [$box yMax] + $halo} {
        lappend edge_rows [list [expr {[$area yMin] - [$box yMax]}] $row]
      }
    }
    set edge_rows [lrange [lsort -integer -index 0 $edge_rows] 0 [expr {$capture_rows - 1}]]
    if {![llength $edge_rows]} { error "no rows on the pin edge of [$macro getName]" }

    # left to right, each register in the nearest row that still has room
    # under its pin; the rows fill from their left end as they go
    array unset free
    foreach item $edge_rows { set free([lindex $item 1]) [[[lindex $item 1] getBBox] xMin] }
    foreach item [lsort -integer -index 0 $wanted] {
      lassign $item x inst
      set width [[$inst getMaster] getWidth]
      set best ""
      foreach candidate $edge_rows {
        lassign $candidate distance row
        set area [$row getBBox]
        set site [$row getSpacing]
        set left [expr {max($free($row), $x - $width / 2)}]
        set left [expr {[$area xMin] + (($left - [$area xMin] + $site - 1) / $site) * $site}]
        if {$left + $width > [$area xMax]} continue
        set cost [expr {abs($left + $width / 2 - $x) + $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $left] }
      }
      if {$best eq ""} { error "no room for [$inst getName] at the pins of [$macro getName]" }
      lassign $best cost row left
      $inst setOrient [$row getOrient]
      $inst setLocation $left [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      set free($row) [expr {$left + $width}]
      incr pinned
    }
  }
  puts "capture flops: $pinned registers fixed at SRAM output pins"
}
