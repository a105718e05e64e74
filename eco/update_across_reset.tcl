# Update kept across a pixel reset, mapped onto spare cells of the base's final database

# The change adds the echo of the ring's synchronised acknowledge (two flops) and gates the pixel
# reset of the shadow registers with it (two gates), as in the patched dpr_config:
#   shadow_reset = rst & ~(acknowledge | echo)
# The gate that drives the shadow clock gate's enable takes shadow_reset in place of rst. The two
# flops are stitched into a pixel chain, so the block stays fully scanned. All six cells come from
# one spare group. No cell is added, removed, moved or resized, and only the nets that the change
# touches are routed again, with every other wire held (eco_route.tcl).
foreach {name default} {BUILD build/ordos_dpr FLOW_HOME /opt/orfs/flow THREADS 8} {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
set flow_scripts [file normalize [file join [file dirname [info script]] .. flow scripts]]
source $flow_scripts/load.tcl
source $flow_scripts/spare_plan.tcl
read_db $build/final.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set patch [file join $build eco]
file mkdir $patch
set start [clock seconds]

proc fail {message} {
  puts "ECO FAIL: $message"
  exit 1
}

proc find_inst {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    fail "[llength $found] instances match $pattern"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc pin {inst name} {
  set pin [$inst findITerm $name]
  if {$pin eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $pin
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$name is not connected"
  }
  return $net
}

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  fail "[$net getName] has no driver"
}

# origin NET: the register behind buffers and inverters, and the number of inverters passed
proc origin {net} {
  set inverters 0
  while 1 {
    set inst [[driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inverters
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return [list $inst $inverters]
    }
    set net [pin_net $inst A]
  }
}

# cells and nets of the base
set clock_gate [find_inst u_config.u_shadow_gate.u_icg]
set acknowledge [find_inst {u_config.acknowledge$*}]
set acknowledge_sync [find_inst {u_ring.u_acknowledge_sync.q$*}]
set reset [find_inst {reset_copy\\\[8\\\]$*}]
set enable_gate [[driver [pin_net $clock_gate ENA]] getInst]
if {![string match OR2* [[$enable_gate getMaster] getName]]} {
  fail "the shadow clock gate's enable comes from [[$enable_gate getMaster] getName], not an OR2"
}
set reset_pin ""
foreach name {A B} {
  lassign [origin [pin_net $enable_gate $name]] register inverters
  if {$register eq $reset} {
    if {$inverters % 2 == 0} {
      fail "the reset reaches [$enable_gate getName]/$name inverted"
    }
    set reset_pin [pin $enable_gate $name]
  }
}
if {$reset_pin eq ""} {
  fail "no input of [$enable_gate getName] comes from [$reset getName]"
}
set clock_net [pin_net $acknowledge CLK]
puts "ECO: enable gate [$enable_gate getName] ([[$enable_gate getMaster] getName]), reset on\
  [[$reset_pin getMTerm] getName], clock [$clock_net getName]"

# spare group
# The nearest group to the enable gate whose NAND2, NOR2, two inverters and both flops are unused:
# every input on a tie net and every output open.
proc unused {inst} {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {[$pin isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match TIELO* [[[[driver $net] getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set target [$enable_gate getLocation]
set best ""
dict for {group kinds} [spare_plan::groups $block] {
  set cells [lmap kind {sdff0 sdff1 inv0 inv1 nand2 nor2} {expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : ""}}]
  if {"" in $cells || [lsearch -exact [lmap inst $cells {unused $inst}] 0] >= 0} {
    continue
  }
  lassign [[lindex $cells 0] getLocation] x y
  set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $group $cells]
  }
}
if {$best eq ""} {
  fail "no spare group has its NAND2, NOR2, two inverters and both flops unused"
}
lassign $best distance group cells
lassign $cells echo_first echo_second echo_inverter meta_inverter keep_gate reset_gate
puts "ECO: spare group $group, [format %.1f [ord::dbu_to_microns $distance]] um from the enable gate"

# connections before the change
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}
foreach inst [list $echo_first $echo_second $keep_gate $reset_gate] {
  foreach pin [$inst getITerms] {
    touch [$pin getNet]
  }
}
touch [$reset_pin getNet]

# change
# The spares and their tie nets are kept from repair (dont_touch), which also refuses a new
# connection, so the mark is taken off for the change and put back after it.
set kept {}
foreach inst $cells {
  foreach object [concat [list $inst] [lmap pin [$inst getITerms] {$pin getNet}]] {
    if {$object ne "NULL" && [$object isDoNotTouch] && $object ni $kept} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
}
global_route -start_incremental

proc connect {inst name net} {
  set pin [pin $inst $name]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fail "net $name exists"
  }
  return $net
}

# echo
# The flops have QN alone, so an inverter in front of each makes both hold the true value, as the
# synthesized synchroniser's registers do. QN of the second stage is the echo's inverse.
set echo_input [new_net u_config.acknowledge_echo_input]
set echo_first_n [new_net u_config.u_acknowledge_echo.meta_n]
set echo_first_net [new_net u_config.u_acknowledge_echo.meta]
set echo_n [new_net u_config.acknowledge_echo_n]
connect $echo_inverter A [pin_net $acknowledge_sync QN]
connect $echo_inverter Y $echo_input
connect $echo_first CLK $clock_net
connect $echo_first D $echo_input
connect $echo_first QN $echo_first_n
connect $meta_inverter A $echo_first_n
connect $meta_inverter Y $echo_first_net
connect $echo_second CLK $clock_net
connect $echo_second D $echo_first_net
connect $echo_second QN $echo_n

# keep = ~(~acknowledge & ~echo), shadow_reset = ~(~rst | keep)
set keep [new_net u_config.keep]
set shadow_reset [new_net u_config.shadow_reset]
connect $keep_gate A [pin_net $acknowledge QN]
connect $keep_gate B $echo_n
connect $keep_gate Y $keep
connect $reset_gate A [pin_net $reset QN]
connect $reset_gate B $keep
connect $reset_gate Y $shadow_reset
connect $enable_gate [[$reset_pin getMTerm] getName] $shadow_reset

# scan
# Both echo flops join a pixel chain between two registers of their own leaf clock net, so that the
# new hops see almost no clock skew. The earlier register's QN feeds the first echo flop's SI, the
# first's QN the second's SI, and the second's QN the later register's SI: the chain still inverts
# at every register and grows by two, which keeps its output's polarity. The first stage is never
# the chain's last register, since the later one follows it. Both scan enables join the later
# register's, which comes from scan_en through buffers. The hop chosen adds the least wire
# (Manhattan distance between the cells).
proc driver_or_null {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc from_scan_enable {net} {
  set port [[[ord::get_db_block] findBTerm scan_en] getNet]
  while {$net ne "NULL" && $net ne $port} {
    set source [driver_or_null $net]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return [expr {$net ne "NULL"}]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set hop ""
foreach clock_pin [$clock_net getITerms] {
  set later [$clock_pin getInst]
  if {[[$clock_pin getMTerm] getName] ne "CLK" || ![string match SDFH* [[$later getMaster] getName]] ||
      [spare_plan::is_spare $later]} {
    continue
  }
  set scan_net [[pin $later SI] getNet]
  set enable_net [[pin $later SE] getNet]
  if {$scan_net eq "NULL" || ![from_scan_enable $enable_net]} {
    continue
  }
  set source [driver_or_null $scan_net]
  if {$source eq "NULL" || [[$source getMTerm] getName] ne "QN"} {
    continue
  }
  set earlier [$source getInst]
  if {![string match SDFH* [[$earlier getMaster] getName]] || [[pin $earlier CLK] getNet] ne $clock_net} {
    continue
  }
  set added [expr {[distance $earlier $echo_first] + [distance $echo_second $later] - [distance $earlier $later]}]
  if {$hop eq "" || $added < [lindex $hop 0]} {
    set hop [list $added $earlier $later $scan_net $enable_net]
  }
}
if {$hop eq ""} {
  fail "no chain hop between two registers on [$clock_net getName] with the later one's SE from scan_en"
}
lassign $hop added earlier later scan_net enable_net
puts "ECO: echo flops stitched between [$earlier getName] and [$later getName] on [$scan_net getName],\
  [format %.1f [ord::dbu_to_microns $added]] um more hop, scan enable [$enable_net getName]"
touch $scan_net
connect $echo_first SI $scan_net
connect $echo_first SE $enable_net
connect $echo_second SI $echo_first_n
connect $echo_second SE $enable_net
connect $later SI $echo_n

foreach object $kept {
  $object setDoNotTouch 1
}
global_route -end_incremental -congestion_report_file $patch/congestion.rpt
foreach inst $cells {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL"} {
      puts "ECO: [$inst getName]/[[$pin getMTerm] getName] ([[$inst getMaster] getName]) on [[$pin getNet] getName]"
    }
  }
}
puts "ECO: [dict size $touched] nets touched"

# chain report of the patched netlist, in the tree stage's format, traced from each scan_in through
# the SI pins and the buffers, delay cells and inverters on the way
source $flow_scripts/scan_trace.tcl
proc scan_inputs {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set cell [[$inst getMaster] getName]
    if {[is_register $inst] && [[$pin getMTerm] getName] eq "SI"} {
      lappend found $pin
    } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_inputs $output]
      }
    }
  }
  return $found
}
set report [open $patch/scan_chains.rpt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while 1 {
    set inputs [scan_inputs $net]
    if {![llength $inputs]} {
      break
    }
    if {[llength $inputs] > 1 || [llength $order] > 100000} {
      fail "chain $chain forks or does not end after [llength $order] registers"
    }
    lappend order [[lindex $inputs 0] getInst]
    set net [[[lindex $inputs 0] getInst] findITerm QN]
    set net [$net getNet]
  }
  if {![llength $order]} {
    fail "chain $chain has no register"
  }
  puts $report [format "chain %d  %-8s  %5d registers  first %s  last %s" $chain \
    [clock_source [lindex $order 0]] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
puts [exec cat $patch/scan_chains.rpt]

# incremental route, as in the timing ECO stage
proc write_list {file_name names} {
  set file [open $file_name w]
  puts $file [join $names "\n"]
  close $file
}
write_db $patch/patch_place.odb
write_list $patch/cells.txt [lmap inst $cells {$inst getName}]
write_list $patch/nets.txt [dict keys $touched]
write_list $patch/empty.txt {}
set routed [dict create]
set input $patch/patch_place.odb
set markers {}
set routed_db ""
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set step [clock seconds]
  set output $patch/route$attempt.odb
  set variables [list THREADS=$::env(THREADS) ECO_ROUTE_DB=$input ECO_ROUTE_OUT=$output \
    ECO_ROUTE_CELLS=$patch/[expr {$attempt == 1 ? "cells" : "empty"}].txt \
    ECO_ROUTE_NETS=$patch/[expr {$attempt == 1 ? "nets" : "empty"}].txt \
    ECO_ROUTE_MARKERS=$markers ECO_ROUTE_DRC=$patch/drc$attempt.rpt \
    ECO_ROUTE_LIST=$patch/routed$attempt.txt]
  set failed [catch {exec env {*}$variables openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    $flow_scripts/eco_route.tcl >@ stdout 2>@ stderr}]
  if {$failed && ([lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 3)} {
    fail "route attempt $attempt stopped ($::errorCode)"
  }
  set file [open $patch/routed$attempt.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set routed $name 1
  }
  close $file
  write_list $patch/routed.txt [dict keys $routed]
  set check_failed [catch {exec env THREADS=$::env(THREADS) ECO_CHECK_DB=$output \
    ECO_CHECK_REPORT=$patch/check$attempt.rpt ECO_ROUTE_LIST=$patch/routed.txt \
    ECO_ROUTE_CELLS=$patch/cells.txt openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    $flow_scripts/eco_check.tcl >@ stdout 2>@ stderr}]
  puts "ECO: route attempt $attempt in [format %.1f [expr {([clock seconds] - $step) / 60.0}]] min"
  if {!$failed && !$check_failed} {
    set routed_db $output
    break
  }
  if {$check_failed && ([lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 3)} {
    fail "check of route attempt $attempt stopped ($::errorCode)"
  }
  set input $output
  set markers [list $patch/drc$attempt.rpt $patch/check$attempt.rpt]
}
if {$routed_db eq ""} {
  fail "the incremental route left violations after three attempts"
}
puts "ECO: [dict size $routed] nets routed in $attempt attempts"

# final views and GDS, in a session of their own
file rename -force $routed_db $patch/patched.odb
file delete {*}[glob -nocomplain $patch/route?.odb] $patch/patch_place.odb
exec env THREADS=$::env(THREADS) BUILD=$build FLOW_HOME=$::env(FLOW_HOME) openroad -no_init -no_splash -exit \
  -threads $::env(THREADS) [file join [file dirname [info script]] update_views.tcl] >@ stdout 2>@ stderr
puts "ECO: done after [format %.1f [expr {([clock seconds] - $start) / 60.0}]] min"
