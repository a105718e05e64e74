# Shift-mode timing of the scan hops into, between and out of the spare flops that the patch
# stitched into a chain: hold at FF and setup at SS on the patched database and its extraction.
# A report for the run record; the sign-off command judges every path.
foreach {name default} {BUILD build/ordos_dpr FLOW_HOME /opt/orfs/flow THREADS 4} {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
source [file join [file dirname [info script]] .. flow scripts load.tcl]
set patch [file join $build eco]
read_db $patch/final.odb
foreach corner {SS FF} {
  read_spef -corner $corner $patch/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/ordos_dpr_shift.sdc
read_sdc eco/ordos_dpr_eco.sdc
set block [ord::get_db_block]

# the scan inputs of the used flops and of the registers that their outputs feed
set channel [open $patch/cells.txt]
set used [split [string trim [read $channel]] \n]
close $channel
set endpoints {}
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lappend endpoints "$name/SI"
  foreach pin [[[$inst findITerm QN] getNet] getITerms] {
    set load [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SI" && [$load getName] ni $used} {
      lappend endpoints "[$load getName]/SI"
    }
  }
}
if {![llength $endpoints]} {
  puts "scan_hops: no used spare flop in $patch/cells.txt"
  exit 1
}
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  report_checks -path_delay min -corner FF -to $pin -format end -digits 2
  report_checks -path_delay max -corner SS -to $pin -format end -digits 2
}
