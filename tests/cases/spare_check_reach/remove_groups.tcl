# Placed database without the spare groups within 45 um of the die centre

source [file join [file dirname [info script]] .. .. .. flow scripts spare_plan.tcl]
read_db $::env(SOURCE_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [spare_plan::um [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [spare_plan::um [expr {([$die yMin] + [$die yMax]) / 2}]]

set removed 0
dict for {group members} [spare_plan::groups $block] {
  set box [[dict get $members tie] getBBox]
  if {abs([spare_plan::um [$box xMin]] - $centre_x) + abs([spare_plan::um [$box yMin]] - $centre_y) < 45} {
    [[[dict get $members tie] findITerm L] getNet] setDoNotTouch 0
    dict for {kind inst} $members {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    incr removed
  }
}
puts "removed $removed spare groups"
if {!$removed} {
  error "no spare group near the die centre"
}
write_db $::env(TARGET_DATABASE)
