# The platform ships nominal extraction rules only. Fill timing and the ECO
# stage's setup repair read the slow corner with capacitance 12% above them and
# the fast corner 12% below, the sign-off command's spread, on capacitance
# alone; the timing views scale resistance too (views_out.tcl).
set cap_spread {slow 1.12 typical 1.0 fast 0.88}

# a copy of RULES at OUT with coupling and fringe capacitance times CAP and
# resistance times RES; returns RULES itself where both are 1
proc scaled_rules {rules out cap {res 1.0}} {
  if {$cap == 1.0 && $res == 1.0} { return $rules }
  set stream [open $rules]
  set text [split [read $stream] \n]
  close $stream
  set stream [open $out w]
  foreach line $text {
    if {[llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line distance coupling fringe resistance
      if {$res != 1.0} { set resistance [format %.6g [expr {$resistance * $res}]] }
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $cap}] [expr {$fringe * $cap}] $resistance]
    }
    puts $stream $line
  }
  close $stream
  return $out
}
