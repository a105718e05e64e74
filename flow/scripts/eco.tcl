# Timing ECO on the routed database, from extracted parasitics

foreach {name default} {BUILD build/ordos_dpr FLOW_HOME /opt/orfs/flow THREADS 8} {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
source [file join [file dirname [info script]] load.tcl]
read_db $build/5_route.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/ordos_dpr.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
set block [ord::get_db_block]

set extract_script [file join [file dirname [info script]] extract.tcl]
proc extract {db spef} {
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    $::extract_script >@ stdout 2>@ stderr
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

proc report_stage {title} {
  puts "$title: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# extracted timing
extract $build/5_route.odb $build/5_route.spef
report_stage "Routed"

# placement before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair
# The router's wires are longer than the global route's, so slews and hold move by a few percent
# against the estimates that the earlier stages repaired to.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 6
repair_timing -setup -setup_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $build 5_eco_congestion.rpt]

# wires
# With only the changed nets cleared, the router stopped on pins of untouched nets that it found
# without an access point (DRT-1231). Every signal wire is cleared and routed again along the
# global route's guides, which the router would otherwise rework as a whole anyway.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "ECO: $changed cells new, moved or resized, $cleared nets cleared"

# detailed route
detailed_route -output_drc [file join $build 5_eco_drc.rpt] -droute_end_iter 64 -verbose 1
check_antennas
write_db $build/5_eco.odb

# extracted timing after the ECO
extract $build/5_eco.odb $build/5_eco.spef
report_stage "ECO"
