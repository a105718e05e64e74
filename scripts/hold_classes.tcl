# Hold cells of a tree-stage database by the endpoints they serve, and the hold checks at FF
# without them

set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN_FILE)
set out $::env(REPORT_DIR)
set_thread_count 4
suppress_message STA 1111
suppress_message STA 1212

# fast corner alone
foreach vt {LVT RVT SLVT} {
  foreach library [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                     OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $design
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

proc is_hold_cell {inst} {
  return [string match HB* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

# load pins past a run of hold cells
proc loads_past {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    if {[is_hold_cell [$pin getInst]]} {
      lappend loads {*}[loads_past [output_net [$pin getInst]]]
    } else {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

proc driver_past {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    if {[is_hold_cell $driver] || [string match input* [$driver getName]]} {
      set net [input_net $driver]
    } else {
      return [$driver getName]
    }
  }
  return none
}

# class of a load pin
proc pin_class {pin} {
  if {[string match *dbBTerm $pin]} {
    return "output port"
  }
  set inst [$pin getInst]
  set master [$inst getMaster]
  set name [[$pin getMTerm] getName]
  if {[$master isBlock]} {
    return "SRAM pin"
  }
  if {[string match SDF* [$master getName]]} {
    return [expr {$name eq "SI" ? "scan SI" : ($name eq "SE" ? "scan SE" : "register D")}]
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate enable"
  }
  set classes {}
  foreach load [loads_past [output_net $inst]] {
    if {[string match *dbBTerm $load]} {
      lappend classes "output port"
    } else {
      set load_master [[$load getInst] getMaster]
      set load_name [[$load getMTerm] getName]
      if {[$load_master isBlock]} {
        lappend classes "SRAM pin"
      } elseif {[string match SDF* [$load_master getName]]} {
        lappend classes [expr {$load_name eq "SI" ? "scan SI" : "register D"}]
      } else {
        lappend classes "other logic"
      }
    }
  }
  set classes [lsort -unique $classes]
  return [expr {[llength $classes] == 1 ? "gate before [lindex $classes 0]" : "other logic"}]
}

# hold cells by class
set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend hold_cells $inst
  }
}
set first_cells {}
foreach inst $hold_cells {
  set driver_net [input_net $inst]
  set upstream_hold 0
  foreach pin [$driver_net getITerms] {
    if {[$pin isOutputSignal] && [is_hold_cell [$pin getInst]]} {
      set upstream_hold 1
    }
  }
  if {!$upstream_hold} {
    lappend first_cells $inst
  }
}

set counts [dict create]
set endpoints [dict create]
set file [open $out/hold_cells.txt w]
foreach inst $hold_cells {
  set from [driver_past [input_net $inst]]
  set classes {}
  foreach pin [loads_past [output_net $inst]] {
    if {$from eq "port"} {
      set class "input port path"
    } else {
      set class [pin_class $pin]
    }
    lappend classes $class
  }
  foreach class [lsort -unique $classes] {
    dict incr counts $class
  }
  puts $file "[$inst getName] [join [lsort -unique $classes] ,]"
}
close $file

# loads of each first hold cell in a run, for the checks below
foreach inst $first_cells {
  foreach pin [loads_past [output_net $inst]] {
    if {[string match *dbBTerm $pin]} {
      continue
    }
    set targets [list $pin]
    set master [[$pin getInst] getMaster]
    if {![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
      set targets [lmap load [loads_past [output_net [$pin getInst]]] {
        if {[string match *dbBTerm $load]} continue
        set load
      }]
    }
    foreach target $targets {
      dict set endpoints "[string map {\\ {}} [[$target getInst] getName]]/[[$target getMTerm] getName]" 1
    }
  }
}

# hold cells in the bands at the fakeram pin edges
set in_bands 0
foreach inst $hold_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach blockage [$block getBlockages] {
    set band [$blockage getBBox]
    if {[$blockage isSoft] && [$blockage getMaxDensity] == 0 && $x >= [$band xMin] && $x <= [$band xMax] &&
        $y >= [$band yMin] && $y <= [$band yMax]} {
      incr in_bands
      break
    }
  }
}

# hold cells removed
set removed 0
foreach inst $hold_cells {
  set in_net [input_net $inst]
  set out_net [output_net $inst]
  foreach pin [$out_net getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $in_net
    }
  }
  foreach bterm [$out_net getBTerms] {
    error "hold cell [$inst getName] drives a port"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr removed
}
puts "Hold cells removed: $removed"

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set summary [open $out/hold_cell_counts.txt w]
puts $summary "hold cells: [llength $hold_cells], $in_bands of them in the bands"
dict for {class count} $counts {
  puts $summary [format "%-30s %6d" $class $count]
}
close $summary

# endpoints that the cells served, and every endpoint under 20 ps at FF
set pins {}
foreach name [dict keys $endpoints] {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    lappend pins $pin
  }
}
puts "Endpoints behind hold cells: [llength $pins]"
report_checks -path_delay min -to $pins -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format full_clock -digits 2 > $out/served.rpt
report_checks -path_delay min -slack_max 20 -group_path_count 100000 -endpoint_path_count 1 \
  -format full_clock -digits 2 > $out/under20.rpt
puts [exec cat $out/hold_cell_counts.txt]
