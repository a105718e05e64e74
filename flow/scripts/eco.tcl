# Timing ECO on the routed database, from extracted parasitics

foreach {name default} {BUILD build/ordos_dpr FLOW_HOME /opt/orfs/flow THREADS 8} {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
source [file join [file dirname [info script]] load.tcl]
read_db $build/5_route.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
set block [ord::get_db_block]
set start [clock seconds]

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
  foreach corner {SS FF} {
    foreach side {max min} {
      puts "$title, $corner, [expr {$side eq "max" ? "setup" : "hold"}]:"
      report_checks -path_delay $side -scenes $corner -group_path_count 3 -format end -digits 3
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# extracted timing
# The SDC is read on the extracted parasitics, as in sign-off, so that the port delays refer to
# the same register.
extract $build/5_route.odb $build/5_route.spef
set ::clock_tree_built 1
read_sdc constraints/ordos_dpr.sdc
report_stage "Routed"

# cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# repair
# This extraction gives sign-off's slacks to 0.01 ps (run record Recovery), so the margins cover
# only the drift of the stage's own reroute, 0.5 ps of setup and 0.2 ps of hold in run 13.
global_route -start_incremental
repair_design -slew_margin 3 -cap_margin 3
repair_timing -hold -hold_margin 3
repair_timing -setup -setup_margin 3

# legalize the new and resized cells only
# Every other cell is locked, so that no routed pin moves under its wire.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement -verbose

# wires
# The router sweeps the whole die in every pass, however few nets are open, and leaves wires that
# are already routed alone in its first passes. Routing only the changed nets, or those and every
# net whose pins span a new cell, left 445 and 1,991 violations after a first pass about as long
# as the main route's (run record "Closure"). So every signal wire is cleared and routed again
# along the guides, which converges like the main route. The new and resized cells and their nets
# are counted for the record.
set nets [dict create]
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
}
global_route -end_incremental -congestion_report_file [file join $build 5_eco_congestion.rpt]

proc clear_net {net} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}
set cleared 0
if {[llength $changed]} {
  foreach net [$block getNets] {
    incr cleared [clear_net $net]
  }
}
puts "ECO: [llength $changed] cells new or resized on [dict size $nets] nets, $cleared nets cleared"

# detailed route
# The router sweeps the whole die even for a few nets, so it runs only when the repair changed a
# cell. A pin of an untouched net next to a new cell can lose its access point (DRT-1231). The
# router names it, and that net's wires are cleared as well before the next attempt.
set drc_report [file join $build 5_eco_drc.rpt]
for {set attempt 1} {[llength $changed] > 0} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {$attempt >= 3 || ![llength $pins]} {
    error "ECO detailed route failed on attempt $attempt: $message"
  }
  foreach {line pin_name} $pins {
    set pin [$block findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "ECO detailed route: pin $pin_name without access point is not found"
    }
    puts "ECO: $pin_name has no access point, net [[$pin getNet] getName] cleared"
    clear_net [$pin getNet]
  }
}
check_antennas
write_db $build/5_eco.odb
puts "ECO: [llength $changed] cells changed, done in [expr {([clock seconds] - $start) / 60}] min"

# extracted timing after the ECO
extract $build/5_eco.odb $build/5_eco.spef
report_stage "ECO"
