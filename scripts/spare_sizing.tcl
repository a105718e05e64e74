# Spares that would serve the next metal-only change (DESIGN_FILE): 15 two-input gates and
# 10 inverters taken from the groups nearest the disparity FIFO entries' disparity bits

source [file join [file dirname [info script]] .. flow scripts spare_plan.tcl]
if {![info exists ::env(DESIGN_FILE)] || ![file exists $::env(DESIGN_FILE)]} {
  puts "spare_sizing FAIL: no database"
  exit 1
}
read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]

# disparity bits of the four FIFO entries
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_output\.g_entry\\?\[\d+\\?\]\.dmap_word\\?\[(\d+)\\?\]} [$inst getName] -> bit] && $bit < 12} {
    lappend registers $inst
  }
}
if {[llength $registers] != 48} {
  puts "spare_sizing FAIL: [llength $registers] disparity FIFO registers found, not 48"
  exit 1
}
set sum_x 0.0
set sum_y 0.0
foreach inst $registers {
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + [spare_plan::um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set sum_y [expr {$sum_y + [spare_plan::um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
}
set centre_x [expr {$sum_x / 48}]
set centre_y [expr {$sum_y / 48}]
puts [format "Disparity FIFO registers: 48, centre %.1f %.1f um" $centre_x $centre_y]

# groups by distance
set ranked {}
dict for {group members} [spare_plan::groups $block] {
  set lx Inf
  set ly Inf
  set ux -Inf
  set uy -Inf
  dict for {kind inst} $members {
    set box [$inst getBBox]
    set lx [expr {min($lx, [$box xMin])}]
    set ly [expr {min($ly, [$box yMin])}]
    set ux [expr {max($ux, [$box xMax])}]
    set uy [expr {max($uy, [$box yMax])}]
  }
  set x [spare_plan::um [expr {($lx + $ux) / 2}]]
  set y [spare_plan::um [expr {($ly + $uy) / 2}]]
  lappend ranked [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $group $members $x $y]
}

set gates 0
set inverters 0
foreach entry [lsort -real -index 0 $ranked] {
  lassign $entry distance group members x y
  set two_input 0
  set inverting 0
  dict for {kind inst} $members {
    if {$kind in {nand2 nor2 and2 or2 xor2}} {
      incr two_input
    } elseif {[string match inv* $kind]} {
      incr inverting
    }
  }
  incr gates $two_input
  incr inverters $inverting
  puts [format "  %s at %6.1f %6.1f um, %5.1f um away: %d two-input gates, %d inverters" \
    $group $x $y $distance $two_input $inverting]
  if {$gates >= 15 && $inverters >= 10} {
    break
  }
}
puts "Sizing case: $gates two-input gates and $inverters inverters from the nearest groups above"
if {$gates < 15 || $inverters < 10} {
  puts "spare_sizing FAIL: the spares cannot serve the change"
  exit 1
}
