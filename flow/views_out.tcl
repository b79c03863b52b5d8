set corner $::env(CORNER)
set views $::env(VIEWS)
set work $::env(WORK_DIR)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "dtu_tx"}]
file mkdir $views $work
set started [clock milliseconds]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# libraries and RC scale of each corner. The platform ships nominal extraction
# rules only, so its tables are scaled for the maximum and minimum RC. The
# kit's own maximum and minimum rule sets move the total capacitance and
# resistance of this layout by about 11% either way, but are not used as they
# stand, because their nominal set gives 2.7 times the platform's capacitance.
set corners {
  slow    {cells slow_1p08V_125C srams slow_1p08V_125C rc 1.11}
  typical {cells typ_1p20V_25C   srams typ_1p20V_25C   rc 1.0}
  fast    {cells fast_1p32V_m40C srams fast_1p32V_m55C rc 0.89}
}
if {![dict exists $corners $corner]} {
  error "unknown corner $corner, expected one of [dict keys $corners]"
}
set cells [dict get $corners $corner cells]
set srams [dict get $corners $corner srams]
set scale [dict get $corners $corner rc]

# one corner per session: with several loaded, every timing view gets the
# slow corner's clock-to-output
read_db $::env(IN_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$srams.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$srams.lib
source $platform/setRC.tcl

# parasitics
source [file dirname [info script]]/rules.tcl
set rules [scaled_rules $platform/rcx_patterns.rules $work/$corner.rules $scale $scale]

extract_parasitics -ext_model_file $rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# constraints of one mode written out as plain commands: the mode is fixed,
# the chain table is read in, and the port budgets keep counting from the
# mean clock arrival through at_mean_arrival, which the constraints source
namespace eval resolve {
  variable recorded {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
    set_clock_uncertainty set_propagated_clock set_timing_derate set_driving_cell set_drive set_load
    set_input_transition set_case_analysis set_input_delay set_output_delay set_false_path
    set_multicycle_path set_max_delay set_min_delay set_max_transition set_max_capacitance
    set_max_fanout set_disable_timing
  }
  variable queries {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers}
}

proc resolve::word {word} {
  variable tokens
  if {[dict exists $tokens $word]} { return $word }
  if {[string is double -strict $word] && ![string is integer -strict $word]} { return [format %.6g $word] }
  return [list $word]
}

proc resolve::query {name args} {
  variable tokens
  set token "\[[join [lmap word [list $name {*}$args] {list $word}]]\]"
  dict set tokens $token 1
  return $token
}

proc resolve::command {name args} {
  variable lines
  variable drop
  variable periods
  if {$name eq "create_clock"} {
    set clock [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    dict set periods $clock [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
  }
  if {$name ni $drop} { lappend lines [join [lmap word [list $name {*}$args] {word $word}]] }
}

proc resolve::get_property {object property} {
  variable periods
  if {$property ne "period" || ![regexp {^\[get_clocks \{?([^ \}]+)\}?\]$} $object -> clock]
      || ![dict exists $periods $clock]} {
    error "cannot resolve get_property $object $property"
  }
  return [dict get $periods $clock]
}

# the arrival is looked up once for each clock, where the constraints first
# ask for it, because each lookup times every register of the clock
proc resolve::at_mean_arrival {clock} {
  variable tokens
  variable lines
  set token "{*}\$${clock}_arrival"
  if {![dict exists $tokens $token]} {
    lappend lines "set ${clock}_arrival \[at_mean_arrival $clock\]"
    dict set tokens $token 1
  }
  return [list $token]
}

proc resolve::source {path} {
  variable parser
  variable folder
  variable lines
  if {[file dirname [file normalize $path]] eq $folder} {
    $parser invokehidden source $path
  } else {
    lappend lines [list source $path]
  }
}

proc resolve::constraints {mode files out {leave_out {}}} {
  variable parser [interp create]
  variable folder [file dirname [file normalize [lindex $files 0]]]
  variable lines [list "# $mode mode of the $::design constraints, resolved by flow/views_out.tcl from [join $files {, }]"]
  variable tokens {}
  variable periods {}
  variable drop $leave_out
  variable recorded
  variable queries

  foreach name $recorded { $parser alias $name resolve::command $name }
  foreach name $queries { $parser alias $name resolve::query $name }
  foreach name {get_property at_mean_arrival} { $parser alias $name resolve::$name }
  $parser hide source
  $parser alias source resolve::source
  $parser eval [list set sdc_mode $mode]
  foreach file $files { $parser invokehidden source $file }
  interp delete $parser

  set stream [open $out w]
  puts $stream [join $lines \n]
  close $stream
}

# timing model from the layout mode (function with scan_en free, so the chain
# ports keep their arcs) and without the ports' driving cells, which
# write_timing_model would count into every arc
set sdc_files {constraints/dtu_tx.sdc constraints/dtu_tx_scan.sdc}
resolve::constraints layout $sdc_files $work/$corner.sdc {set_driving_cell}
set ::clock_tree_built 1
read_sdc $work/$corner.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# views that do not depend on the corner
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS)}]
if {$block_views} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # the writer blocks TopMetal1 over the whole block, where the block has only
  # its supply straps; the obstruction is cut back to the straps, so that the
  # chip keeps the tracks between them
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
        lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[$wire xMin] / $dbu}] \
          [expr {[$wire yMin] / $dbu}] [expr {[$wire xMax] / $dbu}] [expr {[$wire yMax] / $dbu}]]
      }
    }
  }
  set stream [open $views/$design.lef]
  set lef [read $stream]
  close $stream
  set obs [string first "\n  OBS\n" $lef]
  set heading "    LAYER TopMetal1 ;\n"
  set layer [string first $heading $lef $obs]
  set start [expr {$layer + [string length $heading]}]
  set end [string first "\n" $lef $start]
  if {$obs < 0 || $layer < 0 || ![regexp {^\s*RECT\s+0 0 } [string range $lef $start $end]] || ![llength $straps]} {
    error "abstract has no TopMetal1 obstruction over the block, or the block has no TopMetal1 straps"
  }
  set stream [open $views/$design.lef w]
  puts -nonewline $stream [string replace $lef $start $end "[join $straps \n]\n"]
  close $stream

  foreach mode {func shift} {
    resolve::constraints $mode $sdc_files $views/${design}_$mode.sdc
    # read back, so that a line the timer refuses stops the run
    read_sdc -mode $mode $views/${design}_$mode.sdc
  }
}

# every signal port of the block must be a pin of the written views
proc count_lines {file pattern} {
  set stream [open $file]
  set count [llength [regexp -all -inline -line $pattern [read $stream]]]
  close $stream
  return $count
}
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
set found [dict create Liberty [count_lines $views/${design}_$corner.lib {^\s*pin\(}]]
if {$block_views} {
  dict set found LEF [count_lines $views/$design.lef {^  PIN (?!VDD$|VSS$)}]
}
dict for {view pins} $found {
  if {$pins != $ports} { error "$view view of $corner has $pins signal pins, the block $ports ports" }
}

puts "views: $corner done in [expr {([clock milliseconds] - $started) / 1000}] s"
