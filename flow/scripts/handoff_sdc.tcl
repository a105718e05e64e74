# Integration SDC of one mode (MODE func or shift), from the routed database and its parasitics

source [file join [file dirname [info script]] load.tcl]
source constraints/integration/write_sdc.tcl
set handoff $build/handoff
set mode $::env(MODE)
set project_sdc [dict get {func constraints/ordos_dpr.sdc shift constraints/ordos_dpr_shift.sdc} $mode]
if {[info exists ::env(PROJECT_SDC)]} {
  set project_sdc $::env(PROJECT_SDC)
}
set spef $handoff/work/ordos_dpr.spef
foreach path [list $build/final.odb $spef $project_sdc] {
  if {![file exists $path] || [file size $path] == 0} {
    puts "handoff FAIL: $path is missing or empty"
    exit 1
  }
}

# routed design as timed by the project
read_db $build/final.odb
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $project_sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  puts [format "project SDC, $mode at $corner: setup %.1f ps, hold %.1f ps" \
          [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
          [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

# standalone SDC
set target $handoff/ordos_dpr_$mode.sdc
set means [write_integration_sdc $project_sdc $target $build/final.odb]
dict for {clock sides} $means {
  puts [format "mean register clock arrival of %s: %.1f ps at SS, %.1f ps at FF" $clock \
          [dict get $sides max] [dict get $sides min]]
}
if {[file size $target] == 0} {
  puts "handoff FAIL: $target is empty"
  exit 1
}
puts "wrote $target"

# standalone read
# A fresh session reads the new SDC alone. A name that matches nothing is only a warning in
# OpenSTA, so any warning fails the check here.
set check $handoff/work/check_$mode.tcl
set channel [open $check w]
puts $channel "source [file join [file dirname [info script]] load.tcl]"
puts $channel "read_db $build/final.odb"
puts $channel "read_sdc $target"
puts $channel "puts \"standalone read of $target: \[llength \[all_clocks\]\] clocks\""
close $channel
if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $check 2>@1} output]} {
  puts $output
  puts "handoff FAIL: $target does not read in a fresh session"
  exit 1
}
set warnings [lsearch -all -inline -regexp [split $output \n] {WARNING|Warning|Error}]
set warnings [lsearch -all -inline -not -regexp $warnings {STA-1140}]
if {[llength $warnings]} {
  puts [join $warnings \n]
  puts "handoff FAIL: $target reads with warnings"
  exit 1
}
puts [lindex [lsearch -all -inline [split $output \n] "standalone read*"] 0]
