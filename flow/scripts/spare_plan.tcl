# Spare-cell groups: kinds, reach and the standard-cell area they serve

namespace eval spare_plan {
  variable prefix spare_

  # kinds of a group
  # The next metal-only change (15 two-input gates and 10 inverters near the disparity output
  # registers) is taken from four or five groups, so a group holds three inverters and one gate of
  # each other kind.
  variable kinds {
    inv0  INVx1_ASAP7_75t_R
    inv1  INVx1_ASAP7_75t_R
    inv2  INVx1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    and2  AND2x2_ASAP7_75t_R
    or2   OR2x2_ASAP7_75t_R
    xor2  XOR2x2_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_L
    sdff0 SDFHx1_ASAP7_75t_L
    sdff1 SDFHx1_ASAP7_75t_L
  }
  variable tie TIELOx1_ASAP7_75t_L

  # reach
  # Every point of the rows lies within 30 um (Manhattan) of a whole group. Twice the group density
  # shortens the reach by a factor of the square root of two, to 21.2 um, over the units where a
  # change is most likely.
  variable reach 30.0
  variable dense_reach 21.2
  variable dense_units {u_output u_disparity.u_refine u_disparity.u_argmin u_merge u_config u_ring}
  variable bin 10.0
  variable dense_cells 8

  proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
  }

  proc is_spare {inst} {
    variable prefix
    return [string match "${prefix}*" [$inst getName]]
  }

  # group name -> {kind instance ...}
  proc groups {block} {
    variable prefix
    set found [dict create]
    foreach inst [$block getInsts] {
      if {[regexp "^${prefix}(g\\d+)_(\\w+)\$" [$inst getName] -> group kind]} {
        dict set found $group $kind $inst
      }
    }
    return $found
  }

  # {x y} of each sample point on the rows, row by row
  proc sample_points {block {step_x 1.0} {step_rows 4}} {
    set points {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {([$box yMin] / ([$box yMax] - [$box yMin])) % $step_rows} {
        continue
      }
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      for {set x [expr {[um [$box xMin]] + $step_x / 2}]} {$x < [um [$box xMax]]} {set x [expr {$x + $step_x}]} {
        lappend points $x $y
      }
    }
    return $points
  }

  # bins over the likely-change units: {column row} -> registers and named cells there
  proc dense_bins {block threshold} {
    variable dense_units
    variable bin
    set counts [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      foreach unit $dense_units {
        if {[string match "${unit}.*" $name]} {
          set box [$inst getBBox]
          set key [list [expr {int(floor(([um [$box xMin]] + [um [$box xMax]]) / 2 / $bin))}] \
                     [expr {int(floor(([um [$box yMin]] + [um [$box yMax]]) / 2 / $bin))}]]
          dict incr counts $key
          break
        }
      }
    }
    set dense [dict create]
    dict for {key count} $counts {
      if {$count >= $threshold} {
        dict set dense $key $count
      }
    }
    return $dense
  }

  proc in_dense {dense x y} {
    variable bin
    return [dict exists $dense [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]]]
  }
}
