# One spare group by the spare-cell convention, for the cases of the scan and floorplan checks

source [file join [file dirname [info script]] .. .. .. flow scripts spare_plan.tcl]

# add_spare_group BLOCK X Y ?NAMES?
# Adds a group numbered after the database's own groups, with its gates in the row at X Y (um) and
# its flops in the row above, every input on the group's tie net. NAMES maps a kind to an instance
# name that breaks the convention. Returns the kinds and their instances, the tie cell as tie.
proc add_spare_group {block x y {names {}}} {
  set db [ord::get_db]
  set group 0
  foreach existing [dict keys [spare_plan::groups $block]] {
    set group [expr {max($group, [scan $existing g%d])}]
  }
  set name [format "%sg%02d" $spare_plan::prefix [incr group]]
  set tie [odb::dbInst_create $block [$db findMaster $spare_plan::tie] ${name}_tie]
  set net [odb::dbNet_create $block ${name}_lo]
  [$tie findITerm L] connect $net
  set members [dict create tie $tie]
  foreach {kind master} $spare_plan::kinds {
    set instance ${name}_$kind
    if {[dict exists $names $kind]} {
      set instance [dict get $names $kind]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $instance]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $net
      }
    }
    dict set members $kind $inst
  }

  # rows
  set row [lindex [$block getRows] 0]
  set pitch [expr {[[$row getBBox] yMax] - [[$row getBBox] yMin]}]
  set base [expr {[ord::microns_to_dbu $y] / $pitch * $pitch}]
  set cursor(0) [ord::microns_to_dbu $x]
  set cursor(1) $cursor(0)
  foreach inst [dict values $members] {
    set level [string match SDF* [[$inst getMaster] getName]]
    $inst setLocation $cursor($level) [expr {$base + $level * $pitch}]
    $inst setPlacementStatus PLACED
    incr cursor($level) [[$inst getMaster] getWidth]
  }
  return $members
}

# fix_spare_cells MEMBERS: the cells FIRM and dont_touch, and the tie net dont_touch
proc fix_spare_cells {members} {
  foreach inst [dict values $members] {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  [[[dict get $members tie] findITerm L] getNet] setDoNotTouch 1
}
