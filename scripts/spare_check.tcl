# Spare-cell groups on a placed or routed database (DESIGN_FILE): kinds, ties, reach and area

source [file join [file dirname [info script]] .. flow scripts spare_plan.tcl]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "spare_check FAIL: $message"
}

proc finish {} {
  global failures
  puts "spare_check: $failures failures"
  exit [expr {$failures > 0}]
}

if {![info exists ::env(DESIGN_FILE)] || ![file exists $::env(DESIGN_FILE)]} {
  fail "no database [expr {[info exists ::env(DESIGN_FILE)] ? $::env(DESIGN_FILE) : {(DESIGN_FILE unset)}}]"
  finish
}
read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]
set um spare_plan::um

# groups
set groups [spare_plan::groups $block]
if {![dict size $groups]} {
  fail "the database holds no spare groups"
  finish
}

set expected [dict create tie $spare_plan::tie]
foreach {kind master} $spare_plan::kinds {
  dict set expected $kind $master
}

# spares that a metal-only change has connected
# USED_SPARES names them, one a line. They keep their places and count in the area, but their
# group is no longer whole, so it no longer counts for the reach.
set used [dict create]
if {[info exists ::env(USED_SPARES)]} {
  set channel [open $::env(USED_SPARES)]
  foreach name [split [string trim [read $channel]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![spare_plan::is_spare $inst]} {
      fail "$name in $::env(USED_SPARES) is no spare cell"
    }
    dict set used $name 1
  }
  close $channel
  puts "spare_check: [dict size $used] spare cells used by a metal-only change"
}

set centres {}
set spare_area 0.0
set spare_cells 0
set spare_flops 0
dict for {group members} $groups {
  set complete 1
  dict for {kind master} $expected {
    if {![dict exists $members $kind]} {
      fail "$group has no $kind"
      set complete 0
    } elseif {[[[dict get $members $kind] getMaster] getName] ne $master} {
      fail "$group $kind is [[[dict get $members $kind] getMaster] getName], not $master"
      set complete 0
    }
  }
  set tie_net "NULL"
  if {[dict exists $members tie]} {
    set tie_net [[[dict get $members tie] findITerm L] getNet]
  }
  set lx Inf
  set ly Inf
  set ux -Inf
  set uy -Inf
  dict for {kind inst} $members {
    if {![dict exists $expected $kind]} {
      fail "[$inst getName] is no kind of a spare group"
      continue
    }
    incr spare_cells
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$um [$master getWidth]] * [$um [$master getHeight]]}]
    if {[string match sdff* $kind]} {
      incr spare_flops
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "[$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
    if {[dict exists $used [$inst getName]]} {
      set complete 0
      continue
    }
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$pin getNet]
      if {$kind eq "tie" || [$mterm getIoType] ne "INPUT"} {
        if {$net ne "NULL" && $net ne $tie_net && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "output [$inst getName]/[$mterm getName] drives [$net getName]"
          set complete 0
        }
      } elseif {$net eq "NULL" || $net ne $tie_net} {
        fail "input [$inst getName]/[$mterm getName] is not on the group's tie net"
        set complete 0
      }
    }
    set box [$inst getBBox]
    set lx [expr {min($lx, [$um [$box xMin]])}]
    set ly [expr {min($ly, [$um [$box yMin]])}]
    set ux [expr {max($ux, [$um [$box xMax]])}]
    set uy [expr {max($uy, [$um [$box yMax]])}]
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]]} {
    fail "[$tie_net getName] reaches a port"
  }
  set centre [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
  if {$ux - $lx > 10 || $uy - $ly > 3} {
    fail [format "%s spreads over %.1f x %.1f um" $group [expr {$ux - $lx}] [expr {$uy - $ly}]]
  }
  if {$complete} {
    lappend centres $centre
  }
  dict set boxes $group [list $lx $ly $ux $uy]
}

# keep-outs
# The hold-buffer bands are the soft blockages of density 0, and the lane strip is the other soft
# blockage. No group may touch a band or stand in the strip's middle half.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lassign [list [$um [$box xMin]] [$um [$box yMin]] [$um [$box xMax]] [$um [$box yMax]]] blx bly bux buy
  if {[$blockage getMaxDensity] != 0} {
    set quarter [expr {($bux - $blx) / 4}]
    set blx [expr {$blx + $quarter}]
    set bux [expr {$bux - $quarter}]
  }
  dict for {group box} $boxes {
    lassign $box lx ly ux uy
    if {$lx < $bux && $blx < $ux && $ly < $buy && $bly < $uy} {
      fail [format "%s stands in the keep-out %.2f %.2f %.2f %.2f" $group $blx $bly $bux $buy]
    }
  }
}

# area and cell counts
# Hold repair uses the HB delay cells alone, so they count as hold cells.
set cell_area 0.0
set counts [dict create logic 0 hold 0 spare 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$um [$master getWidth]] * [$um [$master getHeight]]}]
  if {[spare_plan::is_spare $inst]} {
    dict incr counts spare
  } elseif {[string match HB* [$master getName]]} {
    dict incr counts hold
  } else {
    dict incr counts logic
  }
}
puts [format "Placed cells %d (fill and taps aside): logic %d, hold cells %d, spares %d" \
  [tcl::mathop::+ {*}[dict values $counts]] [dict get $counts logic] [dict get $counts hold] [dict get $counts spare]]
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "Spare groups %d (%d whole), %d cells of which %d flops, %.2f um2 of %.1f um2 standard-cell area (%.2f%%)" \
  [dict size $groups] [llength $centres] $spare_cells $spare_flops $spare_area $cell_area $share]
if {$share > 2.0} {
  fail [format "spare area is %.2f%% of the standard-cell area, above 2%%" $share]
}

# reach
set dense [spare_plan::dense_bins $block $spare_plan::dense_cells]
set worst 0.0
set worst_dense 0.0
set points 0
set dense_points 0
set missed 0
foreach {x y} [spare_plan::sample_points $block] {
  set nearest Inf
  foreach centre $centres {
    lassign $centre cx cy
    set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
  }
  incr points
  if {[spare_plan::in_dense $dense $x $y]} {
    incr dense_points
    set limit $spare_plan::dense_reach
    set worst_dense [expr {max($worst_dense, $nearest)}]
  } else {
    set limit $spare_plan::reach
    set worst [expr {max($worst, $nearest)}]
  }
  if {$nearest > $limit} {
    if {[incr missed] <= 5} {
      fail [format "point %.2f %.2f is %.1f um from a whole group, above %.1f um" $x $y $nearest $limit]
    }
  }
}
if {$missed > 5} {
  fail "[expr {$missed - 5}] more points out of reach"
}
puts [format "Reach over %d row points: worst %.1f um (limit %.1f), over %d points of the likely-change units %.1f um (limit %.1f), %d bins of %.0f um" \
  $points $worst $spare_plan::reach $dense_points $worst_dense $spare_plan::dense_reach [dict size $dense] $spare_plan::bin]
finish
