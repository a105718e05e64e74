source [file join [file dirname [info script]] load.tcl]
read_db $build/2_scan.odb
source $platform/setRC.tcl
read_sdc constraints/ordos_dpr.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]

# port buffers
buffer_ports -inputs -outputs

# global placement
global_placement -timing_driven -routability_driven -density 0.6

# hold-buffer bands
# The bands at the macro pins are soft blockages, which only global placement obeys. Hard copies
# keep repair and legalization out of them until hold repair, and go before the database is saved.
set block [ord::get_db_block]
set band_copies {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend band_copies [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# electrical and timing repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# spare cells
# Groups are placed by a cover of the rows from the globally placed cells, and legalized with them.
# The plan keeps 2 um of the reach for legalization and takes the likely-change units from bins with
# half the check's count, so that the routed database still meets the reach.
source [file join [file dirname [info script]] spare_plan.tcl]
set plan_file [file join $build spare_plan.txt]
set plan [open $plan_file w]

set dense [spare_plan::dense_bins $block [expr {$spare_plan::dense_cells / 2}]]
foreach {x y} [spare_plan::sample_points $block 2.0 8] {
  set reach [expr {[spare_plan::in_dense $dense $x $y] ? $spare_plan::dense_reach : $spare_plan::reach}]
  puts $plan "point $x $y [expr {$reach - 2.0}]"
}

# Sites avoid the hold-buffer bands and the middle half of the lane strip by a group's half size
# and a margin, and stand 3 um inside a row's ends, since a group is about 3.7 um wide.
set keep_out {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lassign [list [spare_plan::um [$box xMin]] [spare_plan::um [$box yMin]] \
             [spare_plan::um [$box xMax]] [spare_plan::um [$box yMax]]] lx ly ux uy
  if {[$blockage getMaxDensity] != 0} {
    set quarter [expr {($ux - $lx) / 4}]
    set lx [expr {$lx + $quarter}]
    set ux [expr {$ux - $quarter}]
  }
  lappend keep_out [list [expr {$lx - 3.5}] [expr {$ly - 1.5}] [expr {$ux + 3.5}] [expr {$uy + 1.5}]]
}

set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr area [list [expr {int([spare_plan::um $x] / 2)}] [expr {int([spare_plan::um $y] / 2)}]] \
    [expr {[$master getWidth] * [$master getHeight]}]
}
set rows [$block getRows]
foreach row $rows {
  set box [$row getBBox]
  if {([$box yMin] / ([$box yMax] - [$box yMin])) % 12 != 6} {
    continue
  }
  set y [expr {([spare_plan::um [$box yMin]] + [spare_plan::um [$box yMax]]) / 2}]
  for {set x [expr {[spare_plan::um [$box xMin]] + 3.0}]} {$x < [spare_plan::um [$box xMax]] - 3.0} {set x [expr {$x + 3.0}]} {
    set blocked 0
    foreach zone $keep_out {
      lassign $zone lx ly ux uy
      if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }
    set used 0
    for {set column [expr {int($x / 2) - 1}]} {$column <= int($x / 2) + 1} {incr column} {
      for {set line [expr {int($y / 2) - 1}]} {$line <= int($y / 2) + 1} {incr line} {
        if {[dict exists $area [list $column $line]]} {
          incr used [dict get $area [list $column $line]]
        }
      }
    }
    puts $plan "site $x $y [expr {$used / 1e6 / 36.0}]"
  }
}
close $plan
exec python3 [file join [file dirname [info script]] spare_plan.py] $plan_file $plan_file.out >@ stdout

# Each group takes two rows, the gates in the first and the flops in the second. Every input goes
# to the group's tie cell, outputs stay open, and the flops are on no clock and no chain.
set row_pitch [[lindex $rows 0] getBBox]
set row_pitch [expr {[$row_pitch yMax] - [$row_pitch yMin]}]
set spare_cells {}
set group 0
foreach line [split [string trim [exec cat $plan_file.out]] \n] {
  lassign $line x y
  set name [format "%sg%02d" $spare_plan::prefix [incr group]]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_plan::tie] ${name}_tie]
  set net [odb::dbNet_create $block ${name}_lo]
  [$tie findITerm L] connect $net
  set members [list $tie]
  foreach {kind master} $spare_plan::kinds {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$kind]
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        $pin connect $net
      }
    }
    lappend members $inst
  }
  set cursor(0) [ord::microns_to_dbu [expr {$x - 1.9}]]
  set cursor(1) [ord::microns_to_dbu [expr {$x - 1.4}]]
  set base [expr {[ord::microns_to_dbu $y] - $row_pitch / 2}]
  foreach inst $members {
    set level [string match *sdff* [$inst getName]]
    $inst setLocation $cursor($level) [expr {$base + $level * $row_pitch}]
    $inst setPlacementStatus PLACED
    incr cursor($level) [[$inst getMaster] getWidth]
  }
  lappend spare_cells {*}$members
}
puts "Spare groups: $group, [llength $spare_cells] cells"

# Supply pins first, since later connections skip dont-touch cells.
global_connect

detailed_placement

# The groups are fixed and kept out of repair. The flops stay free of dont-touch, which stops the
# tree builder (ODB-0370), and hold their place and master by being fixed and unconnected.
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
  if {![string match *sdff* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match "${spare_plan::prefix}*" [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# detailed placement
# The band copies cover the endcaps at the row ends, so they go before the legality check.
detailed_placement
optimize_mirroring
foreach blockage $band_copies {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
global_connect

write_db $build/3_place.odb

# reports
estimate_parasitics -placement
set report [file join $build 3_place.rpt]
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {fanout capacitance slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# cells by threshold
set cells 0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
set summary [list "" "Cells (taps and macros aside): $cells"]
dict for {flavour count} $flavours {
  lappend summary [format "  %-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# near-critical paths by unit
# The unit is the first part of a cell's name (u_disparity, u_merge, ...), top for the top
# level's own registers, or the port.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^./]+)\.} $name -> unit]} {
    return $unit
  }
  if {[string match */* $name]} {
    return top
  }
  return $name
}

set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 50 -sort_by_slack] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $units $key]} {
    dict set units $key [list 0 $slack]
  }
  lassign [dict get $units $key] count worst
  dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
}
lappend summary "" "Setup endpoints under 50 ps of slack by unit (endpoints, worst slack in ps)"
foreach entry [lsort -real -index {1 1} [lmap {key value} $units {list $key $value}]] {
  lassign $entry key value
  lappend summary [format "  %-40s %6d %8.1f" $key {*}$value]
}

set file [open $report a]
puts $file [join $summary \n]
close $file

# congestion
# A global route of the placed cells shows the overflow before clock tree synthesis.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file [file join $build 3_place_congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
puts [exec cat $report]
