source [file dirname [info script]]/views.tcl
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap {value step} { expr {round($value / $step) * $step} }

# cell area as it will be after the scan swap
set site_width 0.48
set row_height 3.78
set cell_area 0.0
set macro_area 0.0
array set line_area {0 0.0 1 0.0 2 0.0 3 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_map $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_map $name]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^u_line([0-3])\.} [$inst getName] -> line]} {
    set line_area($line) [expr {$line_area($line) + $area}]
  }
}

# core from the starting utilization at 1.4:1, width over height, unless
# the outline is frozen
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [snap [expr {sqrt($core_area / $core_aspect)}] $row_height]
set core_width [snap [expr {$core_height * $core_aspect}] $site_width]
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
}
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]

# staging column on the East edge, line 0 at the top; each pair faces a
# channel that leads its read data and lanes to the East pins
set staging {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $staging_master} continue
  if {![regexp {^u_line([0-3])\.} [$inst getName] -> line]} {
    error "staging SRAM [$inst getName] is outside the line regions"
  }
  dict set staging $line $inst
}
if {[dict size $staging] != 4} { error "found [dict size $staging] staging SRAMs, expected 4" }
set staging_master_obj [[ord::get_db] findMaster $staging_master]
set sram_width [microns [$staging_master_obj getWidth]]
set sram_height [microns [$staging_master_obj getHeight]]
set channel [expr {($core_height - 4 * $sram_height - $staging_gap) / 2.0}]
if {$channel < 4 * $macro_halo} {
  error [format "staging channels of %.1f um are too narrow for the core height of %.1f um" $channel $core_height]
}
# place_macro moves a macro up to a track pitch to align its pins, so the
# column keeps a few tracks from the core edge
set column_left [expr {floor(($core_right - $sram_width - 2.0) / $site_width) * $site_width}]

# bottom of each SRAM and its orientation: pins face down (R0) or up (MX)
set staging_y [dict create \
  0 [list [expr {$core_top - $sram_height}] R0] \
  1 [list [expr {$core_top - 2 * $sram_height - $channel}] MX] \
  2 [list [expr {$core_bottom + $sram_height + $channel}] R0] \
  3 [list $core_bottom MX]]
dict for {line place} $staging_y {
  lassign $place y orient
  place_macro -macro_name [[dict get $staging $line] getName] -location [list $column_left [snap $y 0.005]] \
    -orientation $orient
}
puts [format "floorplan: staging column at x %.2f, channels %.1f um, gap %.1f um between lines 1 and 2" \
  $column_left $channel $staging_gap]

# descriptor stack in the middle of the shared region, pins toward the
# scheduler band between its two halves
set line_width 0.0
foreach line {0 1 2 3} {
  set band [expr {$sram_height + $channel / 2}]
  set need [expr {$line_area($line) / $line_utilization - $sram_width * $channel / 2}]
  set line_width [expr {max($line_width, $need / $band)}]
}
set line_width [snap [expr {max($line_width, 40.0)}] $site_width]
if {[info exists frozen_line_width]} {
  puts [format "floorplan: line regions %.2f um wide, frozen; the netlist's area asks for %.2f um" $frozen_line_width $line_width]
  set line_width $frozen_line_width
}
set line_left [expr {$column_left - $macro_halo - $line_width}]

set descriptors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $desc_master} { lappend descriptors [$inst getName] }
}
set descriptors [lsort -dictionary $descriptors]
if {[llength $descriptors] != 4} { error "found [llength $descriptors] descriptor SRAMs, expected 4" }
set desc_master_obj [[ord::get_db] findMaster $desc_master]
set desc_width [microns [$desc_master_obj getWidth]]
set desc_height [microns [$desc_master_obj getHeight]]
set shared_middle [expr {($core_left + $line_left) / 2}]
set desc_left [snap [expr {$shared_middle - $desc_width / 2}] $site_width]
if {$desc_left < $core_left + $macro_halo} { error "the shared region is narrower than a descriptor SRAM" }
set middle [expr {($core_bottom + $core_top) / 2}]
set desc_y [list \
  [expr {$middle + $scheduler_band / 2 + $desc_height + $desc_channel}] R0 \
  [expr {$middle + $scheduler_band / 2}] R0 \
  [expr {$middle - $scheduler_band / 2 - $desc_height}] MX \
  [expr {$middle - $scheduler_band / 2 - 2 * $desc_height - $desc_channel}] MX]
foreach name $descriptors {y orient} $desc_y {
  place_macro -macro_name $name -location [list $desc_left [snap $y 0.005]] -orientation $orient
}

# halos: rows are cut around every macro, and a hard placement blockage
# keeps the halo clear of cells that legalization would push there
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# line regions: the SRAM band, its half of the channel and the logic block west of it
set split [expr {($core_bottom + $core_top) / 2}]
set bands [dict create \
  0 [list [expr {$core_top - $sram_height - $channel / 2}] $core_top] \
  1 [list $split [expr {$core_top - $sram_height - $channel / 2}]] \
  2 [list [expr {$core_bottom + $sram_height + $channel / 2}] $split] \
  3 [list $core_bottom [expr {$core_bottom + $sram_height + $channel / 2}]]]
dict for {line band} $bands {
  lassign $band low high
  set region [odb::dbRegion_create $block u_line$line]
  odb::dbBox_create $region [expr {round($line_left * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round($high * $dbu)}]
  set group [odb::dbGroup_create $region u_line$line]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_line$line.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "floorplan: region u_line%d %.1f..%.1f x %.1f..%.1f um, %d cells" $line $line_left $core_right $low $high $members]
}

# clock pins: clk_sym at the North centre, the others beside their interfaces
set north_end [expr {$column_left - $macro_halo}]
set die_middle [expr {$die_width / 2}]
place_pin -pin_name clk_sym -layer Metal4 -location [list [snap $die_middle 0.48] $die_height] -force_to_die_boundary
place_pin -pin_name clk_mem -layer Metal4 -location [list [snap [expr {$core_left + 0.3 * ($die_middle - $core_left)}] 0.48] $die_height] -force_to_die_boundary
place_pin -pin_name clk_apb -layer Metal4 -location [list [snap [expr {($die_middle + $north_end) / 2}] 0.48] $die_height] -force_to_die_boundary
place_pin -pin_name clk_pkt -layer Metal3 -location [list 0 [snap $middle 0.42]] -force_to_die_boundary

# interface pins by side; the North and South edges stop short of the staging column
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in {clk_sym clk_mem clk_apb clk_pkt}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $name; break }
    }
  }
  return $found
}
set north_axi [ports_matching {axi_* rst_mem_n}]
set north_apb [ports_matching {apb_* rst_apb_n}]
set_io_pin_constraint -pin_names $north_axi -region [format "top:%.2f-%.2f" $core_left [expr {$die_middle - 10}]]
set_io_pin_constraint -pin_names $north_apb -region [format "top:%.2f-%.2f" [expr {$die_middle + 10}] $north_end]
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_sides left]] -region left:*
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_sides bottom]] \
  -region [format "bottom:%.2f-%.2f" $core_left $north_end]

# lanes in line order, each in its half of its channel
set channel_a [list [expr {$core_top - $sram_height - $channel}] [expr {$core_top - $sram_height}]]
set channel_b [list [expr {$core_bottom + $sram_height}] [expr {$core_bottom + $sram_height + $channel}]]
foreach line {0 1 2 3} {
  lassign [expr {$line < 2 ? $channel_a : $channel_b}] low high
  set half [expr {($high - $low) / 2}]
  if {$line % 2 == 0} { set low [expr {$low + $half}] } else { set high [expr {$high - $half}] }
  set lane [list "sym_valid\[$line\]" "sym_start\[$line\]" "sym_idle\[$line\]"]
  for {set bit [expr {64 * $line}]} {$bit < 64 * ($line + 1)} {incr bit} { lappend lane "sym_data\[$bit\]" }
  set_io_pin_constraint -pin_names $lane -region [format "right:%.2f-%.2f" [expr {$low + 2}] [expr {$high - 2}]]
}
if {[info exists frozen_pins]} {
  source [file join [file dirname [info script]] $frozen_pins]
} elseif {[info exists scaled_pins]} {
  # another outline keeps the frozen pins' sides and order: each pin moves with
  # its edge, and its place along the edge scales with the edge's length
  lassign $scaled_pins pins_file old_width old_height
  set stream [open [file join [file dirname [info script]] $pins_file]]
  set placed 0
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+ \S+)\}$} \
        $line -> name layer x y size]} {
      error "unread line in $pins_file: $line"
    }
    if {$x < 1.0 || $x > $old_width - 1.0} {
      if {$x > 1.0} { set x [expr {$x + $die_width - $old_width}] }
      set y [snap [expr {$y * $die_height / $old_height}] 0.42]
    } else {
      if {$y > 1.0} { set y [expr {$y + $die_height - $old_height}] }
      set x [snap [expr {$x * $die_width / $old_width}] 0.48]
    }
    place_pin -pin_name $name -layer $layer -location [list [format %.3f $x] [format %.3f $y]] -pin_size $size
    incr placed
  }
  close $stream
  set ports [llength [ports_matching *]]
  if {$placed != $ports + 4} { error "$pins_file places $placed pins, the block has [expr {$ports + 4}]" }
  puts [format "floorplan: %d pins of %s spread over %.2f x %.2f um" $placed $pins_file $die_width $die_height]
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
}

write_db $::env(OUT_DB)
