set mode $::env(MODE)
set corner $::env(CORNER)
set fill $::env(FILL)
set work $::env(WORK_DIR)
set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 50}]
file mkdir $work
set started [clock milliseconds]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# libraries of each corner; the capacitance spread is in rules.tcl
source [file dirname [info script]]/rules.tcl
set corners {
  slow    {cells slow_1p08V_125C srams slow_1p08V_125C}
  typical {cells typ_1p20V_25C   srams typ_1p20V_25C}
  fast    {cells fast_1p32V_m40C srams fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  error "unknown corner $corner, expected one of [dict keys $corners]"
}
if {$mode ni {func shift}} {
  error "unknown mode $mode, expected func or shift"
}
if {$fill ni {none floating grounded}} {
  error "unknown fill $fill, expected none, floating or grounded"
}

# one corner per session, as for the views
read_db $::env(IN_DB)
set cells [dict get $corners $corner cells]
set srams [dict get $corners $corner srams]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$srams.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$srams.lib
source $platform/setRC.tcl

set rules [scaled_rules $platform/rcx_patterns.rules $work/$corner.rules [dict get $cap_spread $corner]]

# fill boxes of the GDS, in database units, with the die they were drawn in
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stream [open $::env(FILL_BOXES)]
set boxes {}
set expected {}
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} continue
  switch -- [lindex $line 0] {
    units { set units [lindex $line 1] }
    die { set fill_die [lrange $line 1 end] }
    layer { dict set expected [lindex $line 1] [lindex $line 2] }
    box { lappend boxes [lrange $line 1 end] }
    default { error "unreadable line in $::env(FILL_BOXES): $line" }
  }
}
close $stream
set die [$block getDieArea]
set block_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {![info exists units] || $units != [$block getDbUnitsPerMicron]} {
  error "fill boxes are not in the database's units"
}
if {![info exists fill_die] || $fill_die ne $block_die} {
  error "fill boxes were drawn in a die of [expr {[info exists fill_die] ? $fill_die : {no size}}], the database's is $block_die"
}
set counted {}
foreach box $boxes { dict incr counted [lindex $box 0] }
if {![dict size $expected] || $counted ne $expected} {
  error "fill boxes by layer $counted, the file's header says $expected"
}

# the fill as the database's own fill shapes, which the extraction takes for
# floating metal, or as the wires of a supply net, which it takes for ground
if {$fill eq "grounded"} {
  set net [odb::dbNet_create $block fill_ground]
  $net setSigType GROUND
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
}
if {$fill ne "none"} {
  foreach box $boxes {
    lassign $box name x1 y1 x2 y2
    if {![info exists layers($name)]} { set layers($name) [$tech findLayer $name] }
    if {$fill eq "grounded"} {
      odb::dbSBox_create $swire $layers($name) $x1 $y1 $x2 $y2 STRIPE
    } else {
      odb::dbFill_create $block 0 0 $layers($name) $x1 $y1 $x2 $y2
    }
  }
}

# parasitics, then the constraints, which take the mean clock arrival from them
set spef $work/${mode}_${corner}_$fill.spef
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
set total [exec awk {/^\*C_UNIT/ {unit = $2} /^\*D_NET/ {sum += $3; nets++} END {printf "%d %.6f %s", nets, sum, unit}} $spef]
file delete $spef
lassign $total nets capacitance unit
if {$nets == 0 || $unit ne "1"} {
  error "no nets or a capacitance unit other than 1 pF in $spef"
}
puts "fill timing: $fill fill, $nets nets, total capacitance [format %.3f $capacitance] pF"

set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $constraints/dtu_tx.sdc
read_sdc $constraints/dtu_tx_scan.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# test case: a large load on every net of the worst setup path. On a net with
# parasitics, set_load takes the place of the extracted wire capacitance
# rather than adding to it, so the extra load is given on top of that.
if {[info exists ::env(EXTRA_LOAD)]} {
  set worst {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  set loaded {}
  foreach point [get_property $worst points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net eq "" || [dict exists $loaded [get_full_name $net]]} continue
    with_output_to_variable text { report_net -digits 6 [get_full_name $net] }
    if {![regexp {Wire capacitance: (?:[\d.]+-)?([\d.]+)} $text -> wire]} {
      error "no wire capacitance for [get_full_name $net]"
    }
    set_load [expr {$wire + $::env(EXTRA_LOAD)}] $net
    dict set loaded [get_full_name $net] $wire
  }
  puts "fill timing: $::env(EXTRA_LOAD) pF added to [dict size $loaded] nets of the path to\
    [get_full_name [get_property $worst endpoint]]"
}

# worst slack, and the worst paths of each group
set rows [list [join [list $mode $corner capacitance $fill $capacitance] \t]]
foreach {check side} {setup max hold min} {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  if {![regexp {worst slack[^-\d]*(-?\d+\.\d+)} $text -> slack]} {
    error "no worst slack in: $text"
  }
  set report $work/${mode}_${corner}_${fill}_$check.rpt
  report_checks -path_delay $side -group_path_count $paths -format end -digits 4 > $report
  report_checks -path_delay $side -fields {capacitance slew} -digits 4 >> $report
  lappend rows [join [list $mode $corner $check $fill $slack] \t]
  puts "fill timing: $mode $corner $fill fill $check [format %+.4f $slack] ns"
}
set stream [open $work/${mode}_${corner}_$fill.tsv w]
puts $stream [join $rows \n]
close $stream
puts "fill timing: $mode $corner $fill fill done in [expr {([clock milliseconds] - $started) / 1000}] s"
