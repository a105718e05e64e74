# One spare group by the convention, which the floorplan and scan shift checks must accept
# On a routed database the group is not legalized, since only its netlist is simulated there.
read_db $::env(CASE_DB)
source [file join [file dirname [info script]] spare_group.tcl]
set block [ord::get_db_block]
set group [add_spare_group $block 12.0 110.0]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  detailed_placement
}
fix_spare_cells $group
write_db $::env(CASE_OUT)
