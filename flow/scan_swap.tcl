source [file dirname [info script]]/views.tcl
read_db $::env(IN_DB)

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "port $name is missing" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
set scan_enable [port_net scan_en]
set test_mode [port_net test_mode]

# plain flops become scan flops of the same drive; the shift input first
# loops back to the flop's own data and is stitched after placement
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_map $plain]} continue
  set master [$db findMaster [dict get $scan_map $plain]]
  set name [$inst getName]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  if {$group ne "NULL"} { $group addInst $scan }
  dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [dict get $pins D]
  incr swapped
}

# inferred clock gates get their test enable from test_mode, so that shift
# clocks every flop; synthesis ties it low
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq $test_mode} continue
  $enable disconnect
  $enable connect $test_mode
  incr gates
}

# ties that lost every load go
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] == 0} continue
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$loads == 0} { odb::dbInst_destroy $inst }
}

puts "scan swap: $swapped flops, $gates clock gates on test_mode"
write_db $::env(OUT_DB)
