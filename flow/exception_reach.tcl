source [file dirname [info script]]/views.tcl
read_db $::env(IN_DB)

# the SDC reads its mode from SIGNOFF_MODE and falls back to func without it
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) eq ""} { error "SIGNOFF_MODE is not set" }
set mode $::env(SIGNOFF_MODE)
set sdc_files $::env(SDC)
if {![llength $sdc_files]} { error "SDC names no file" }
set sdc_paths [lmap file $sdc_files { file normalize $file }]

# path exceptions are held back while the SDC is read, with the line that
# called each one
set held {}
proc hold_back {command args} {
  global held sdc_paths
  set site {}
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] in $sdc_paths} {
      set site [list [dict get $frame file] [dict get $frame line]]
      break
    }
  }
  if {![llength $site]} { error "$command is called outside the SDC files: $args" }
  lappend held [list $command {*}$site $args]
}
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups}
foreach command $exception_commands {
  rename ::$command ::real_$command
  interp alias {} ::$command {} hold_back $command
}

foreach file $sdc_files { source $file }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# endpoint kinds
set register_pins {}
foreach pin [all_registers -edge_triggered -data_pins] { dict set register_pins $pin "flop data" }
foreach pin [all_registers -level_sensitive -data_pins] { dict set register_pins $pin "latch data" }
foreach pin [all_registers -async_pins] { dict set register_pins $pin "flop async reset" }

proc kind {end} {
  global register_pins
  set pin [get_property $end endpoint]
  if {[get_property $pin is_port]} { return "output port" }
  set instance [get_property $pin instance]
  # the SRAMs' Liberty has no is_macro, so the LEF class decides
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} { return "macro pin" }
  if {[get_property $instance is_clock_gate]} { return "clock gate enable" }
  if {[$end is_gated_clock]} { return "clock gating check" }
  if {[dict exists $register_pins $pin]} {
    set kind [dict get $register_pins $pin]
    set port [get_property $pin liberty_port]
    switch [$port scan_signal_type] {
      test_scan_in { return "flop scan input" }
      test_scan_enable { return "flop scan enable" }
    }
    return $kind
  }
  # a path delay ends where case analysis or a cut arc stops its path
  return "cell input"
}

# {pin kind} of every endpoint that the filter reaches on one side
set many 100000000
proc reached {filter side} {
  global many
  set found {}
  foreach end [find_timing_paths {*}$filter -path_delay $side -group_path_count $many -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    if {![dict exists $found $pin]} { dict set found $pin [kind $end] }
  }
  return $found
}

proc kind_counts {pins} {
  set counts {}
  dict for {pin kind} $pins { dict incr counts $kind }
  join [lmap {kind count} [lsort -stride 2 -index 0 $counts] { string cat $kind : $count }] ,
}

# the first pin of each kind in name order
proc kind_examples {pins} {
  set first {}
  foreach pin [lsort [dict keys $pins]] {
    if {![dict exists $first [dict get $pins $pin]]} { dict set first [dict get $pins $pin] $pin }
  }
  join [lmap {kind pin} [lsort -stride 2 -index 0 $first] { string cat $kind : $pin }] ,
}

# the command as written, on one line
proc source_text {file line} {
  set lines [split [read [set channel [open $file]]] \n]
  close $channel
  set text [lindex $lines [expr {$line - 1}]]
  while {[string index $text end] eq "\\"} {
    set text "[string range $text 0 end-1] [lindex $lines $line]"
    incr line
  }
  set text [regsub -all {\s+} [regsub {;\s*#.*$} $text ""] " "]
  if {[string length $text] > 72} { set text "[string range $text 0 68]..." }
  string trim $text
}

# a comment at the end of the line, else the comment block right above it or
# above the unbroken run of exceptions that it stands in; labels of one or
# two words are left out
proc reason {file line} {
  global exception_commands
  set lines [split [read [set channel [open $file]]] \n]
  close $channel
  if {[regexp {;\s*#\s*(.*)$} [lindex $lines [expr {$line - 1}]] -> comment]} { return $comment }
  set at [expr {$line - 2}]
  while {$at >= 0 && [regexp {^\s*(\S+)} [lindex $lines $at] -> word] && $word in $exception_commands} { incr at -1 }
  set comment {}
  while {$at >= 0 && [string match #* [string trim [lindex $lines $at]]]} {
    set text [string trim [string trimleft [string trim [lindex $lines $at]] #]]
    if {[regexp -all {\S+} $text] > 2 || ![llength $comment]} { set comment [linsert $comment 0 $text] }
    incr at -1
  }
  join $comment " "
}

# the filters that an exception's paths match, and the check that it changes
proc filters_of {command arguments} {
  set filter {}
  set groups {}
  set check both
  set edge ""
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    switch -regexp -- $word {
      {^-(rise_|fall_)?(from|through|to)$} { lappend filter $word [lindex $arguments [incr at]] }
      {^-group$} { lappend groups [lindex $arguments [incr at]] }
      {^-(comment|name)$} { incr at }
      {^-setup$} { set check [expr {$check eq "hold" ? "both" : "setup"}] }
      {^-hold$} { set check [expr {$check eq "setup" ? "both" : "hold"}] }
      {^-(rise|fall)$} { set edge _[string range $word 1 end] }
      {^-(start|end|ignore_clock_latency|reset_path|asynchronous|logically_exclusive|physically_exclusive|allow_paths)$} {}
      {^-} { error "$command option $word is not handled" }
      default {
        if {![string is double -strict $word]} { error "$command argument $word is not handled" }
      }
    }
  }
  switch $command {
    set_max_delay { set check setup }
    set_min_delay { set check hold }
    set_multicycle_path { if {$check ne "hold"} { set check setup } }
  }
  set filters [list $filter]
  if {$command eq "set_clock_groups"} {
    if {[llength $groups] == 1} {
      lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
    }
    set filters {}
    foreach one $groups {
      foreach other $groups { if {$one ne $other} { lappend filters [list -from $one -to $other] } }
    }
  }
  list $filters $check $edge
}

# reach of each exception on its own check and on either check. The delay
# limits are in force, because they time the reset inputs, which have no
# input delay, and cut no path; the other exceptions stay out so that none
# hides another. A path that stays untimed is no reach, since nothing is
# excepted there.
foreach exception $held {
  lassign $exception command file line arguments
  if {$command in {set_max_delay set_min_delay}} { real_$command {*}$arguments }
}
set sides [dict create setup {max} hold {min} both {max min}]
set rows {}
set union {}
set union_either {}
foreach exception $held {
  lassign $exception command file line arguments
  lassign [filters_of $command $arguments] filters check edge
  set own {}
  set either {}
  foreach filter $filters {
    foreach side {max min} {
      set pins [reached $filter $side$edge]
      set either [dict merge $either $pins]
      if {$side in [dict get $sides $check]} { set own [dict merge $own $pins] }
    }
  }
  set union [dict merge $union $own]
  set union_either [dict merge $union_either $either]
  lappend rows [list $mode exception "[file tail $file]:$line" [source_text $file $line] $check [reason $file $line] \
    [dict size $own] [dict size $either] [kind_counts $own] [kind_examples $own]]
  puts "exception_reach: $mode [file tail $file]:$line $command $check [dict size $own] endpoints ([dict size $either] on either check)"
}
lappend rows [list $mode reached - "any exception" - - [dict size $union] [dict size $union_either] [kind_counts $union] \
  [kind_examples $union]]

# timed endpoints as sign-off counts them: a setup path with every exception
# in force
foreach exception $held {
  lassign $exception command file line arguments
  if {$command ni {set_max_delay set_min_delay}} { real_$command {*}$arguments }
}
set timed [reached {} max]
lappend rows [list $mode timed - "timed endpoints" setup - [dict size $timed] - [kind_counts $timed] \
  [kind_examples $timed]]

set report [open $::env(REPORT) w]
puts $report "# exception_reach.tcl: $::env(IN_DB), mode $mode, [join $sdc_files {, }]"
puts $report [join {mode record site exception check reason endpoints either_check kinds examples} \t]
foreach row $rows { puts $report [join [lmap field $row { string map {\t " " \n " "} $field }] \t] }
close $report
puts "exception_reach: $mode [llength $held] exceptions reach [dict size $union] endpoints, [dict size $timed] timed"
