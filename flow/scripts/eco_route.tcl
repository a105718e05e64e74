# Detailed route of an ECO's nets in a session of its own, with every other wire held

# The router takes every ordinary net with wires as its own to move, whatever its wire type, and
# each of its passes works on all of them. Here only the ECO's nets stay ordinary. Every other
# routed signal net is made special for the session, with its wires copied as special wires, so
# that the router takes them as fixed shapes. The copies are removed and the nets made ordinary
# again before the database is written, with their own wires, which are kept aside meanwhile.
source [file join [file dirname [info script]] drc_markers.tcl]
set_thread_count $::env(THREADS)
read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set start [clock seconds]

proc read_list {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return {}
  }
  set file [open $::env($variable)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

# wire_shapes WIRE: segments and patches as {layer x1 y1 x2 y2}, vias as {via x y}
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $iterator $wire
  while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        lappend shapes [list $via {*}[odb::dbShape_getViaXY $shape]]
      } else {
        lappend shapes [list [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
          [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape

  # patches
  # The path iterator skips the router's patches (RECT), so they are read from the wire's own
  # entries, whose offsets count from the last point of the path.
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  if {![llength $offsets]} {
    return $shapes
  }
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set layer NULL
  while {[set opcode [odb::dbWireDecoder_next $decoder]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [odb::dbWireDecoder_getLayer $decoder]
      } $odb::dbWireDecoder_POINT {
        lassign [odb::dbWireDecoder_getPoint $decoder] x y
      } $odb::dbWireDecoder_POINT_EXT {
        lassign [odb::dbWireDecoder_getPoint_ext $decoder] x y
      } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [odb::dbWireDecoder_getVia $decoder] :
                       [odb::dbWireDecoder_getTechVia $decoder]}]
        set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
      } $odb::dbWireDecoder_RECT {
        set offsets [lassign $offsets offset]
        lassign $offset dx1 dy1 dx2 dy2
        lappend shapes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $shapes
}

# hold_net NET SHAPES: the wire copied as special wires, and the net made special
# The router destroys the wires of special nets as it writes its own, and it stops on the guides
# of a special net (DRT-0218). So the wire is detached and the guides are kept aside until the
# net is restored.
proc hold_net {net shapes} {
  global held
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  set wire [$net getWire]
  $wire detach
  dict set held [$net getName] [list $wire $guides]
  $net clearGuides

  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[llength $shape] == 3} {
      odb::dbSBox_create $swire {*}$shape IOWIRE
      continue
    }
    # The router reads a special wire as a centre line and a width, so the width must be even.
    lassign $shape layer x1 y1 x2 y2
    if {$x2 - $x1 >= $y2 - $y1} {
      set direction $odb::dbSBox_HORIZONTAL
      incr y2 [expr {($y2 - $y1) % 2}]
    } else {
      set direction $odb::dbSBox_VERTICAL
      incr x2 [expr {($x2 - $x1) % 2}]
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 IOWIRE $direction
  }
  $net setSpecial
}

proc restore_net {net} {
  global held
  lassign [dict get $held [$net getName]] wire guides
  $net destroySWires
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested connected jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsConnectedToTerm $connected
    $guide setIsJumper $jumper
  }
}

proc release_net {net} {
  if {[$net isSpecial]} {
    $net destroySWires
    $net clearSpecial
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc overlaps {box x1 y1 x2 y2} {
  lassign $box left bottom right top
  expr {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom}
}

# regions whose nearby wires are routed again
# A held wire over a new or resized cell blocks its pins, and the router cannot move it, so every
# net with a wire or via on M1 or M2 over such a cell is routed again. After an attempt that left
# violations, the same holds for the nets with any shape near a violation.
set margin [ord::microns_to_dbu 0.05]
set regions {}
foreach name [read_list ECO_ROUTE_CELLS] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend regions [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] {M1 M2}]
}
set route [dict create]
foreach name [read_list ECO_ROUTE_NETS] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set route $name $net
  }
}
foreach report [expr {[info exists ::env(ECO_ROUTE_MARKERS)] ? $::env(ECO_ROUTE_MARKERS) : {}}] {
  foreach marker [read_markers $report] {
    lassign $marker sources box
    foreach name $sources {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set route $name $net
      }
    }
    if {[llength $box]} {
      lassign $box x1 y1 x2 y2
      lappend regions [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}] {}]
    }
  }
}

# regions on a grid of 10 um tiles
set tile [ord::microns_to_dbu 10]
set tiles [dict create]
foreach region $regions {
  lassign $region x1 y1 x2 y2
  for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
    for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
      dict lappend tiles $i,$j $region
    }
  }
}

# near_region SHAPES: whether a shape lies in a region, on one of the region's layers
proc near_region {shapes} {
  global tile tiles
  foreach shape $shapes {
    if {[llength $shape] == 3} {
      lassign $shape via x y
      set box [$via getBBox]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      set x1 [expr {$x + [$box xMin]}]
      set y1 [expr {$y + [$box yMin]}]
      set x2 [expr {$x + [$box xMax]}]
      set y2 [expr {$y + [$box yMax]}]
    } else {
      lassign $shape layer x1 y1 x2 y2
      set layers [list [$layer getName]]
    }
    for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
      for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
        if {![dict exists $tiles $i,$j]} {
          continue
        }
        foreach region [dict get $tiles $i,$j] {
          if {![overlaps $region $x1 $y1 $x2 $y2]} {
            continue
          }
          set region_layers [lindex $region 4]
          if {![llength $region_layers]} {
            return 1
          }
          foreach layer $layers {
            if {$layer in $region_layers} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# released nets
set candidates [dict create]
set near 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $route [$net getName]]} {
    continue
  }
  set shapes [wire_shapes [$net getWire]]
  if {[near_region $shapes]} {
    dict set route [$net getName] $net
    incr near
  } else {
    dict set candidates [$net getName] $shapes
  }
}

# tiles that the routed nets' guides reach, with one tile around them
set reach [dict create]
dict for {name net} $route {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set i [expr {[$box xMin] / $tile - 1}]} {$i <= [$box xMax] / $tile + 1} {incr i} {
      for {set j [expr {[$box yMin] / $tile - 1}]} {$j <= [$box yMax] / $tile + 1} {incr j} {
        dict set reach $i,$j 1
      }
    }
  }
}

# in_reach SHAPES: whether a shape lies in a tile of the reach
proc in_reach {shapes} {
  global tile reach
  foreach shape $shapes {
    if {[llength $shape] == 3} {
      lassign $shape via x y
      set key [expr {$x / $tile}],[expr {$y / $tile}]
      if {[dict exists $reach $key]} {
        return 1
      }
      continue
    }
    lassign $shape layer x1 y1 x2 y2
    for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
      for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
        if {[dict exists $reach $i,$j]} {
          return 1
        }
      }
    }
  }
  return 0
}

# held nets
# The router's every pass loads each worker's fixed shapes, so only the held wires within reach
# of a routed net are copied. A net made special with no wire at all is left alone by the router.
set copied 0
dict for {name shapes} $candidates {
  if {[in_reach $shapes]} {
    hold_net [$block findNet $name] $shapes
    incr copied
  } else {
    hold_net [$block findNet $name] {}
  }
}
dict for {name net} $route {
  release_net $net
}
puts "ECO route: [dict size $route] nets to route ($near near the changed cells or violations),\
  [dict size $held] held ($copied with their wires copied), [expr {[clock seconds] - $start}] s to prepare"

# pin access
# The new cells have no access points, and with the routed cells' own kept, the router crashed as
# it wrote them back (dbITerm::setAccessPoint). Every access point is removed, and the router
# computes pin access again for every cell.
set slots 0
set masters [dict create]
foreach inst [$block getInsts] {
  set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
}
foreach master [dict values $masters] {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set index 0} {$index < $slots} {incr index} {
        $mpin clearPinAccess $index
      }
    }
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

# detailed route
set drc_report $::env(ECO_ROUTE_DRC)
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations [llength [read_markers $drc_report]]
set route_time [expr {[clock seconds] - $start}]

# held nets restored
dict for {name entry} $held {
  restore_net [$block findNet $name]
}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    error "ECO route: [$net getName] is still special"
  }
}

check_antennas
write_db $::env(ECO_ROUTE_OUT)
set file [open $::env(ECO_ROUTE_LIST) w]
puts $file [join [dict keys $route] "\n"]
close $file
puts "ECO route: [dict size $route] nets routed, $violations violations, $route_time s"
if {$violations} {
  exit 3
}
