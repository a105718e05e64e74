# Floorplan and scan targets, held on a placed, clock-tree or routed database (CHECK_DB)

source [file join [file dirname [info script]] scan_trace.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# spares that a metal-only change has connected
# USED_SPARES names them, one a line. They are logic: a used flop must be on a chain with its scan
# enable from scan_en like any other register, and the spare rules hold only the unused cells.
set used [dict create]
if {[info exists ::env(USED_SPARES)]} {
  set channel [open $::env(USED_SPARES)]
  foreach name [split [string trim [read $channel]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![spare_plan::is_spare $inst]} {
      puts "FAIL $name in $::env(USED_SPARES) is no spare cell"
      exit 1
    }
    dict set used $name 1
  }
  close $channel
  puts "Spare cells used by a metal-only change: [dict size $used]"
}

proc is_unused_spare {inst} {
  return [expr {[spare_plan::is_spare $inst] && ![dict exists $::used [$inst getName]]}]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

proc box_of {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_lx die_ly die_ux die_uy
lassign $core core_lx core_ly core_ux core_uy

# outline
set ratio [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
if {abs($ratio - 1.5) > 0.001} {
  fail [format "die is %.3f x %.3f um, not 3:2" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}]]
}

# utilization at the floorplan
set cell_area [odb::dbDoubleProperty_find $block synthesized_cell_area]
set macro_area [odb::dbDoubleProperty_find $block synthesized_macro_area]
if {$cell_area eq "NULL" || $macro_area eq "NULL"} {
  fail "the database has no record of the synthesized area"
} else {
  set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
  set utilization [expr {([$cell_area getValue] + [$macro_area getValue]) / $core_area}]
  puts [format "Floorplan utilization %.2f%%" [expr {100 * $utilization}]]
  if {abs($utilization - 0.46) > 0.005} {
    fail [format "utilization at the floorplan is %.2f%%, not 46%%" [expr {100 * $utilization}]]
  }
}

# macros
# Pins are on M4 at the west edge, so a macro stands R0 or MY. Each edge is flush with the core
# edge or at least 14 um from it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set flush 0.3
set placed {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [box_of [$inst getBBox]] lx ly ux uy
  if {$orient ni {R0 MY}} {
    fail "$name stands $orient, not R0 or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {$lx < $core_lx - 0.001 || $ly < $core_ly - 0.001 || $ux > $core_ux + 0.001 || $uy > $core_uy + 0.001} {
    fail "$name leaves the core"
  }
  foreach edge {west south east north} gap [list [expr {$lx - $core_lx}] [expr {$ly - $core_ly}] \
      [expr {$core_ux - $ux}] [expr {$core_uy - $uy}]] {
    if {$gap > $flush && $gap < 14.0} {
      fail [format "%s is %.2f um from the core's %s edge" $name $gap $edge]
    }
  }
  foreach other $placed {
    if {[overlaps [box_of [$inst getBBox]] [box_of [$other getBBox]]]} {
      fail "$name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

proc macro_named {wrapper} {
  global macros
  foreach inst $macros {
    if {[string match "*$wrapper.*" [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

set cost [macro_named u_cost0]
if {$cost eq "NULL"} {
  fail "no macro inside u_cost0"
} else {
  lassign [box_of [$cost getBBox]] lx ly ux uy
  if {[$cost getOrient] ne "R0" || $ly - $core_ly > $flush} {
    fail "u_cost0 is not R0 and flush south"
  }
}
# With more than 16 candidates, u_cost1 stands MY, flush south and west.
set second_cost [macro_named u_cost1]
if {[llength $macros] != ($second_cost eq "NULL" ? 6 : 7)} {
  fail "[llength $macros] macros, not 6 and a second cost macro at most"
}
if {$second_cost ne "NULL"} {
  lassign [box_of [$second_cost getBBox]] lx ly ux uy
  if {[$second_cost getOrient] ne "MY" || $ly - $core_ly > $flush || $lx - $core_lx > $flush} {
    fail "u_cost1 is not MY and flush south and west"
  }
}
set raw [macro_named u_raw]
if {$raw eq "NULL"} {
  fail "no macro inside u_raw"
} else {
  lassign [box_of [$raw getBBox]] lx ly ux uy
  if {[$raw getOrient] ne "MY" || $core_uy - $uy > $flush} {
    fail "u_raw is not MY and flush north"
  }
}

# Line buffers: two flush north and two flush south in the east third, each pair with its pins
# facing the demosaic between them (west one MY, east one R0).
set north {}
set south {}
foreach wrapper {u_line0 u_line1 u_line2 u_line3} {
  set inst [macro_named $wrapper]
  if {$inst eq "NULL"} {
    fail "no macro inside $wrapper"
    continue
  }
  lassign [box_of [$inst getBBox]] lx ly ux uy
  if {$lx < $core_lx + 2.0 * ($core_ux - $core_lx) / 3.0} {
    fail "$wrapper is west of the east third"
  }
  if {$core_uy - $uy <= $flush} {
    lappend north [list $lx $inst]
  } elseif {$ly - $core_ly <= $flush} {
    lappend south [list $lx $inst]
  } else {
    fail "$wrapper is flush with neither the north nor the south core edge"
  }
}
foreach pair [list $north $south] side {north south} {
  if {[llength $pair] != 2} {
    fail "[llength $pair] line buffers flush $side, not 2"
    continue
  }
  set pair [lsort -real -index 0 $pair]
  set west [lindex $pair 0 1]
  set east [lindex $pair 1 1]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "the $side line buffers' pins do not face each other"
  }
}

# keep-outs
# Rows and cells stay 2 um from every macro. Each pin edge has a soft band for hold buffers, with
# nothing else in it.
set halo 2.0
set near {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] lx ly ux uy
  lappend near [list [expr {$lx - $halo + 0.01}] [expr {$ly - $halo + 0.01}] \
    [expr {$ux + $halo - 0.01}] [expr {$uy + $halo - 0.01}]]
}
foreach row [$block getRows] {
  foreach zone $near inst $macros {
    if {[overlaps [box_of [$row getBBox]] $zone]} {
      fail "row [$row getName] runs into the keep-out of [$inst getName]"
    }
  }
}

set bands {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] lx ly ux uy
  set found 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    lassign [box_of [$blockage getBBox]] blx bly bux buy
    set edge [expr {[$inst getOrient] eq "R0" ? abs($bux - ($lx - $halo)) : abs($blx - ($ux + $halo))}]
    if {$edge < 0.01 && $bly <= $ly + 0.01 && $buy >= $uy - 0.01} {
      set found 1
      lappend bands [list $blx $bly $bux $buy]
    }
  }
  if {!$found} {
    fail "[$inst getName] has no hold-buffer band at its pin edge"
  }
}

set intruders 0
set in_bands 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [box_of [$inst getBBox]]
  foreach zone $near {
    if {[overlaps $box $zone]} {
      incr intruders
    }
  }
  if {[regexp {^(BUF|HB|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  foreach band $bands {
    if {[overlaps $box $band]} {
      incr in_bands
    }
  }
}
if {$intruders} {
  fail "$intruders cells in the keep-outs"
}
if {$in_bands} {
  fail "$in_bands cells other than buffers in the hold-buffer bands"
}

# lane density
# The lanes' partial blockage marks their strip, which must be less dense than the rest of the
# core. Cell area counts where a cell's centre lies, and macros, their keep-outs and bands aside.
# Filler cells, which a routed database has, do not count.
set lanes NULL
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set lanes [box_of [$blockage getBBox]]
  }
}
if {$lanes eq "NULL"} {
  fail "no density limit over the lanes"
} else {
  lassign $lanes lanes_lx lanes_ly lanes_ux lanes_uy
  set lanes_cells 0.0
  set other_cells 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [box_of [$inst getBBox]] lx ly ux uy
    set area [expr {($ux - $lx) * ($uy - $ly)}]
    set x [expr {($lx + $ux) / 2}]
    set y [expr {($ly + $uy) / 2}]
    if {$x >= $lanes_lx && $x < $lanes_ux && $y >= $lanes_ly && $y < $lanes_uy} {
      set lanes_cells [expr {$lanes_cells + $area}]
    } else {
      set other_cells [expr {$other_cells + $area}]
    }
  }
  set lanes_area [expr {($lanes_ux - $lanes_lx) * ($lanes_uy - $lanes_ly)}]
  set other_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $lanes_area}]
  foreach zone [concat $near $bands] {
    lassign $zone lx ly ux uy
    set other_area [expr {$other_area - ($ux - $lx) * ($uy - $ly)}]
  }
  set lanes_density [expr {$lanes_cells / $lanes_area}]
  set other_density [expr {$other_cells / $other_area}]
  puts [format "Density: lanes %.1f%%, elsewhere %.1f%%" [expr {100 * $lanes_density}] [expr {100 * $other_density}]]
  if {$lanes_density >= $other_density} {
    fail "the lanes are not less dense than the rest"
  }
}

# pin sides
proc side_of {bterm} {
  global die_lx die_ly die_ux die_uy
  foreach bpin [$bterm getBPins] {
    lassign [box_of [$bpin getBBox]] lx ly ux uy
    if {abs($lx - $die_lx) < 0.01} {
      return west
    } elseif {abs($ux - $die_ux) < 0.01} {
      return east
    } elseif {abs($ly - $die_ly) < 0.01} {
      return south
    } elseif {abs($uy - $die_uy) < 0.01} {
      return north
    }
  }
  return none
}

set sides {
  west {clk rst_n ring_clk ring_rst_n ring_en ring_upd ring_di ring_do pix_*}
  east {rgb_*}
  north {dmap_*}
  south {scan_*}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9}} {
          fail "supply pin $name is on [[$box getTechLayer] getName], not M8 or M9"
        }
      }
    }
    continue
  }
  set expected none
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set actual [side_of $bterm]
  if {$actual ne $expected} {
    fail "port $name is on the $actual edge, not $expected"
  }
}

# routing layers
set tech [[ord::get_db] getTech]
set min_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {$min_layer eq "NULL" || $max_layer eq "NULL" || [$min_layer getName] ne "M2" || [$max_layer getName] ne "M7"} {
  fail "signal routing layers are not set to M2 to M7"
}
set mesh {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        if {!$supply} {
          fail "[$net getName] has a special wire on $layer"
        } else {
          dict set mesh $layer 1
        }
      }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $mesh $layer]} {
    fail "no supply mesh on $layer"
  }
}

# scan chains
# Each chain runs from scan_in[i] through the SI pins to scan_out[i], through buffers and
# inverters that repair may have added. An unused spare cell on any pin of those nets is reported
# apart.
proc reachable {net} {
  set found {}
  set visited {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[is_unused_spare $inst]} {
        lappend found [list spare $inst]
      }
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list register $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set registers {}
set spares {}
foreach inst [$block getInsts] {
  if {[is_unused_spare $inst]} {
    lappend spares $inst
  } elseif {[is_register $inst]} {
    lappend registers $inst
  }
  if {[is_register $inst] && ![string match SDF* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is not a scan flop"
  }
}

set stitched {}
set ring_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set next [reachable [$port getNet]]
  set order {}
  set ended 0
  while {1} {
    set targets {}
    set outputs {}
    set spare_hits {}
    foreach entry $next {
      lassign $entry kind object
      if {$kind eq "spare"} {
        lappend spare_hits [$object getName]
      } elseif {$kind eq "register"} {
        lappend targets $object
      } elseif {$object ne "scan_in\[$chain\]"} {
        lappend outputs $object
      }
    }
    if {[llength $spare_hits]} {
      fail "chain $chain runs through the spare cell [lindex $spare_hits 0]"
      break
    }
    if {[llength $targets] == 0 && $outputs eq [list "scan_out\[$chain\]"]} {
      set ended 1
      break
    }
    if {[llength $targets] != 1} {
      fail "chain $chain forks or breaks after [llength $order] registers"
      break
    }
    set register [lindex $targets 0]
    if {[dict exists $stitched [$register getName]]} {
      fail "chain $chain reaches [$register getName] a second time"
      break
    }
    dict set stitched [$register getName] $chain
    lappend order $register
    set next [reachable [[$register findITerm QN] getNet]]
  }
  if {!$ended || ![llength $order]} {
    continue
  }

  set clocks {}
  foreach register $order {
    dict set clocks [clock_source $register] 1
  }
  set clocks [dict keys $clocks]
  if {[llength $clocks] != 1} {
    fail "chain $chain crosses clocks ($clocks)"
  } elseif {$clocks eq "ring_clk"} {
    incr ring_chains
  } elseif {$clocks ne "clk"} {
    fail "chain $chain is clocked by $clocks"
  }
  if {[is_first_stage [lindex $order end]]} {
    fail "chain $chain ends on the synchroniser stage [[lindex $order end] getName]"
  }
  puts [format "Chain %d: %5d registers on %s" $chain [llength $order] $clocks]
}
if {$ring_chains != 1} {
  fail "$ring_chains chains for the ring domain, not 1"
}
set unchained {}
set unchained_spares {}
foreach register $registers {
  if {![dict exists $stitched [$register getName]]} {
    if {[dict exists $used [$register getName]]} {
      lappend unchained_spares [$register getName]
    } else {
      lappend unchained [$register getName]
    }
  }
}
if {[llength $unchained]} {
  fail "[llength $unchained] registers without the $spare_plan::prefix prefix are in no chain\
    (first [lindex $unchained 0])"
}
if {[llength $unchained_spares]} {
  fail "[llength $unchained_spares] used spare flops are in no chain (first [lindex $unchained_spares 0])"
}

# Every scan enable reaches scan_en through buffers alone.
set scan_enable [[$block findBTerm scan_en] getNet]
set loose 0
foreach register $registers {
  set net [[$register findITerm SE] getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net NULL
    } else {
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {$net eq "NULL"} {
    incr loose
  }
}
if {$loose} {
  fail "$loose scan enables do not come from scan_en"
}

# spare cells
# Every input of an unused spare is on a net driven by a tie-low cell and every output but the tie
# cell's is open, so its flops stay off the chains, the clock nets and scan_en.
set clock_nets {}
set queue {}
foreach port {clk ring_clk} {
  lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK" ||
        [regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

set spare_flops 0
set spare_ties 0
set clocked {}
set untied {}
set driving {}
foreach inst $spares {
  set cell [[$inst getMaster] getName]
  if {[is_register $inst]} {
    incr spare_flops
  } elseif {[string match TIE* $cell]} {
    incr spare_ties
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && ![string match TIE* $cell] && $net ne "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend driving "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
      lappend clocked "$pin on [$net getName]"
    } elseif {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      lappend untied $pin
    }
  }
}
set spare_gates [expr {[llength $spares] - $spare_flops - $spare_ties}]
puts "Spare cells: $spare_flops flops, $spare_gates gates, $spare_ties tie cells\
  in [dict size [spare_plan::groups $block]] groups"
if {[llength $clocked]} {
  fail "[llength $clocked] spare pins on a clock net (first [lindex $clocked 0])"
}
if {[llength $untied]} {
  fail "[llength $untied] spare inputs not tied low (first [lindex $untied 0])"
}
if {[llength $driving]} {
  fail "[llength $driving] spare outputs drive a net (first [lindex $driving 0])"
}

puts "Floorplan check: $failures failures"
if {$failures} {
  exit 1
}
