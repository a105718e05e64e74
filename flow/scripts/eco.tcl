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

# cells and connections before the repair
set before [dict create]
set connections [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      dict set connections $name/[[$pin getMTerm] getName] [[$pin getNet] getName]
    }
  }
}

# repair
# This extraction gives sign-off's slacks to 0.01 ps (run record Recovery), so the margins cover
# only the drift of the stage's own reroute, 0.5 ps of setup and 0.2 ps of hold in run 13.
global_route -start_incremental
repair_design -slew_margin 3 -cap_margin 3
repair_timing -hold -hold_margin 3
repair_timing -setup -setup_margin 3
set incremental_attempts 3
if {[info exists ::env(ECO_CASE)]} {
  source $::env(ECO_CASE)
}
set step [clock seconds]
puts "ECO: repair done after [format %.1f [expr {($step - $start) / 60.0}]] min"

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

# changed nets
# These are the nets on the new and resized cells, those whose pins the repair swapped or whose
# buffers it removed, and any net left without a wire.
set nets [dict create]
foreach inst $changed {
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      dict set nets [[$pin getNet] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set key [$inst getName]/[[$pin getMTerm] getName]
    set name [expr {[$pin getNet] eq "NULL" ? "" : [[$pin getNet] getName]}]
    set old ""
    if {[dict exists $connections $key]} {
      set old [dict get $connections $key]
      dict unset connections $key
    }
    if {$name ne $old} {
      dict set nets $name 1
      dict set nets $old 1
    }
  }
}
dict for {key name} $connections {
  dict set nets $name 1
}
global_route -end_incremental -congestion_report_file [file join $build 5_eco_congestion.rpt]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [$net getITermCount] + [$net getBTermCount] > 1} {
    dict set nets [$net getName] 1
  }
}
dict unset nets ""
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    dict unset nets $name
  }
}
puts "ECO: [llength $changed] cells new or resized, [dict size $nets] nets changed,\
  [format %.1f [expr {([clock seconds] - $step) / 60.0}]] min to legalize and route globally"

# incremental route
# Only the changed nets are routed, with the nets over the new cells and, after an attempt that
# left violations, those near the violations, while every other wire is held (eco_route.tcl). Each
# attempt starts from the previous one's wires, and the database is checked in a session of its
# own before it is taken (eco_check.tcl).
proc write_list {file_name names} {
  set file [open $file_name w]
  puts $file [join $names "\n"]
  close $file
}
set routed_db ""
if {[llength $changed] || [dict size $nets]} {
  write_db $build/5_eco_place.odb
  write_list $build/5_eco_cells.txt [lmap inst $changed {$inst getName}]
  write_list $build/5_eco_nets.txt [dict keys $nets]
  write_list $build/5_eco_empty.txt {}
  set routed [dict create]
  set input $build/5_eco_place.odb
  set markers {}
  for {set attempt 1} {$attempt <= $incremental_attempts} {incr attempt} {
    set step [clock seconds]
    set output $build/5_eco_route$attempt.odb
    set variables [list THREADS=$::env(THREADS) ECO_ROUTE_DB=$input ECO_ROUTE_OUT=$output \
      ECO_ROUTE_CELLS=$build/5_eco_[expr {$attempt == 1 ? "cells" : "empty"}].txt \
      ECO_ROUTE_NETS=$build/5_eco_[expr {$attempt == 1 ? "nets" : "empty"}].txt \
      ECO_ROUTE_MARKERS=$markers ECO_ROUTE_DRC=$build/5_eco_drc$attempt.rpt \
      ECO_ROUTE_LIST=$build/5_eco_routed$attempt.txt]
    set failed [catch {exec env {*}$variables openroad -no_init -no_splash -exit -threads $::env(THREADS) \
      [file join [file dirname [info script]] eco_route.tcl] >@ stdout 2>@ stderr}]
    if {$failed && [lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 3} {
      puts "ECO: attempt $attempt left violations after the router"
    } elseif {$failed} {
      puts "ECO: attempt $attempt stopped ($::errorCode)"
      break
    }
    set file [open $build/5_eco_routed$attempt.txt]
    foreach name [split [string trim [read $file]] "\n"] {
      dict set routed $name 1
    }
    close $file
    write_list $build/5_eco_routed.txt [dict keys $routed]
    set check_failed [catch {exec env THREADS=$::env(THREADS) ECO_CHECK_DB=$output \
      ECO_CHECK_REPORT=$build/5_eco_check$attempt.rpt ECO_ROUTE_LIST=$build/5_eco_routed.txt \
      ECO_ROUTE_CELLS=$build/5_eco_cells.txt openroad -no_init -no_splash -exit -threads $::env(THREADS) \
      [file join [file dirname [info script]] eco_check.tcl] >@ stdout 2>@ stderr}]
    puts "ECO: attempt $attempt in [format %.1f [expr {([clock seconds] - $step) / 60.0}]] min"
    if {!$failed && !$check_failed} {
      set routed_db $output
      break
    }
    if {$check_failed && ([lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 3)} {
      puts "ECO: check of attempt $attempt stopped ($::errorCode)"
      break
    }
    set input $output
    set markers [list $build/5_eco_drc$attempt.rpt $build/5_eco_check$attempt.rpt]
  }
}
foreach file [glob -nocomplain $build/5_eco_route*.odb] {
  if {$file ne $routed_db} {
    file delete $file
  }
}
if {$routed_db ne ""} {
  file rename -force $routed_db $build/5_eco.odb
  puts "ECO: [llength $changed] cells changed, [dict size $routed] nets routed again in\
    $attempt attempts, done after [format %.1f [expr {([clock seconds] - $start) / 60.0}]] min"
} else {
  # whole reroute
  # If the incremental route does not end clean, every signal wire is cleared and routed again
  # along the guides, which converges like the main route (84 minutes in run 13). A pin of an
  # untouched net next to a new cell can lose its access point (DRT-1231). The router names it,
  # and that net's wires are cleared as well before the next attempt.
  proc clear_net {net} {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      return 0
    }
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  set cleared 0
  if {[llength $changed] || [dict size $nets]} {
    foreach net [$block getNets] {
      incr cleared [clear_net $net]
    }
  }
  puts "ECO: $cleared nets cleared for the whole route"
  set drc_report [file join $build 5_eco_drc.rpt]
  for {set attempt 1} {$cleared > 0} {incr attempt} {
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
  puts "ECO: [llength $changed] cells changed, $cleared nets routed again,\
    done after [format %.1f [expr {([clock seconds] - $start) / 60.0}]] min"
}

# extracted timing after the ECO
extract $build/5_eco.odb $build/5_eco.spef
report_stage "ECO"
