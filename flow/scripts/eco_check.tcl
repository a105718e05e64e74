# Design rule check around an ECO's changed cells, in a session of its own

# The ECO's router takes the held wires as fixed shapes, so it never checks them against the new
# and resized cells under them. That is checked here with every net ordinary again, 1 um around
# each changed cell. The checker in the routing session would only see that session's own state.
# The checker also reads same-net notches and end-of-line faults, which the router does not count
# and the main route leaves all over the block. So only violations between two objects, one of
# them a routed net or a changed cell, count.
source [file join [file dirname [info script]] drc_markers.tcl]
set_thread_count $::env(THREADS)
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]
set start [clock seconds]

proc read_names {variable} {
  set file [open $::env($variable)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

# boxes around the changed cells
set margin [ord::microns_to_dbu 1]
set names [dict create]
set boxes {}
foreach name [read_names ECO_ROUTE_LIST] {
  dict set names $name 1
}
foreach name [read_names ECO_ROUTE_CELLS] {
  dict set names $name 1
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# overlapping boxes merged
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set index 0
    foreach other $result {
      lassign $other left bottom right top
      if {$x1 <= $right && $x2 >= $left && $y1 <= $top && $y2 >= $bottom} {
        lset result $index [list [expr {min($x1, $left)}] [expr {min($y1, $bottom)}] \
          [expr {max($x2, $right)}] [expr {max($y2, $top)}]]
        set merged 1
        break
      }
      incr index
    }
    if {$index == [llength $result]} {
      lappend result $box
    }
  }
  set boxes $result
}

# check
set report $::env(ECO_CHECK_REPORT)
set markers {}
foreach box $boxes {
  drt::check_drc -output_file $report.box -box $box
  lappend markers {*}[read_markers $report.box]
}
file delete $report.box
set found 0
set file [open $report w]
foreach marker $markers {
  lassign $marker sources box text
  if {[llength [lsort -unique $sources]] < 2} {
    continue
  }
  foreach source $sources {
    if {[dict exists $names $source] || [dict exists $names [lindex [split $source /] 0]]} {
      puts -nonewline $file $text
      incr found
      break
    }
  }
}
close $file
puts "ECO check: $found of [llength $markers] violations in [llength $boxes] boxes between a routed net\
  or changed cell and another object, [expr {[clock seconds] - $start}] s"
if {$found} {
  exit 3
}
