# a deliberately bad floorplan: the staging SRAM of line 1 moved down until
# it abuts that of line 2 back to back, as an earlier floorplan had it;
# check_floorplan must refuse the pair
read_db $::env(IN_DB)
set block [ord::get_db_block]
set upper ""
set lower ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match u_line1.* [$inst getName]]} { set upper $inst }
  if {[string match u_line2.* [$inst getName]]} { set lower $inst }
}
if {$upper eq "" || $lower eq ""} { error "staging SRAMs of lines 1 and 2 not found" }
$upper setPlacementStatus PLACED
lassign [$upper getLocation] x y
$upper setLocation $x [expr {$y - ([[$upper getBBox] yMin] - [[$lower getBBox] yMax])}]
write_db $::env(OUT_DB)
