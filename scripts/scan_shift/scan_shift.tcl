# Scan shift simulation through every chain of the scan-inserted netlist

set build build/ordos_dpr
set work [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "$build/scan_shift"}]
set here [file dirname [info script]]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc fail {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

# database
# DESIGN_FILE overrides the choice of final.odb, else the latest stage from 2_scan.odb on.
if {[info exists ::env(DESIGN_FILE)]} {
  set design $::env(DESIGN_FILE)
} elseif {[file exists $build/final.odb]} {
  set design $build/final.odb
} else {
  set stages {}
  foreach path [glob -nocomplain $build/\[2-9\]_*.odb] {
    if {[file tail $path] ni {2_floorplan.odb 2_pdn.odb}} {
      lappend stages $path
    }
  }
  set design [lindex [lsort -dictionary $stages] end]
}
if {$design eq "" || ![file readable $design]} {
  fail "no scan-inserted database ($design)"
}
# SCAN_REPORT overrides the flow's chain report.
set report [expr {[info exists ::env(SCAN_REPORT)] ? $::env(SCAN_REPORT) : "$build/scan_chains.rpt"}]
if {![file readable $report]} {
  fail "no scan chain report ($report)"
}

# chain lengths from the flow's report
set lengths [dict create]
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain\s+(\d+)\s+\S+\s+(\d+)\s+registers} $line -> chain count]} {
    if {[dict exists $lengths $chain]} {
      fail "chain $chain appears twice in $report"
    }
    dict set lengths $chain $count
  }
}
close $channel
set plusargs {}
for {set chain 0} {$chain < 8} {incr chain} {
  if {![dict exists $lengths $chain]} {
    fail "chain $chain is missing from $report"
  }
  lappend plusargs +length$chain=[dict get $lengths $chain]
}
if {[dict size $lengths] != 8} {
  fail "$report lists [dict size $lengths] chains, not 8"
}

# netlist
# Unused spare cells are counted apart by their prefix. Every other scan flop must be in a chain.
file mkdir $work
read_db $design
set block [ord::get_db_block]
source [file join $here .. .. flow scripts scan_trace.tcl]
source [file join $here .. .. flow scripts spare_plan.tcl]

# spares that a metal-only change has connected
# USED_SPARES names them, one a line. They are logic: a used flop is a scan flop like any other and
# must be in a chain.
set used [dict create]
if {[info exists ::env(USED_SPARES)]} {
  set channel [open $::env(USED_SPARES)]
  foreach name [split [string trim [read $channel]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![spare_plan::is_spare $inst]} {
      fail "$name in $::env(USED_SPARES) is no spare cell of $design"
    }
    dict set used $name 1
  }
  close $channel
  puts "[dict size $used] spare cells used by a metal-only change"
}

set scan_flops 0
set used_flops {}
set spares {}
set spare_flops 0
set spare_ties 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[dict exists $used [$inst getName]]} {
    if {[string match SDFH* $cell]} {
      incr scan_flops
      lappend used_flops $inst
    }
  } elseif {[spare_plan::is_spare $inst]} {
    lappend spares $inst
    if {[is_register $inst]} {
      incr spare_flops
    } elseif {[string match TIE* $cell]} {
      incr spare_ties
    }
  } elseif {[string match SDFH* $cell]} {
    incr scan_flops
  }
}
set listed [tcl::mathop::+ {*}[dict values $lengths]]
puts "design $design, $scan_flops scan flops, [llength $used_flops] of them used spares, $listed in the\
  chains of $report"
puts "unused spare cells: $spare_flops flops, [expr {[llength $spares] - $spare_flops - $spare_ties}] gates,\
  $spare_ties tie cells"

# spare cells
# Every input of an unused spare is on a tie-low net and every output but the tie cell's is open,
# so no unused spare is on a chain or a clock net.
proc reached_nets {block ports kind} {
  set reached [dict create]
  set queue {}
  foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $reached [$net getName]]} {
      continue
    }
    dict set reached [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $cell] || ($kind eq "scan" && [is_register $inst] && $pin eq "SI") ||
          ($kind eq "clock" && [string match ICG* $cell] && $pin eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

set scan_ports {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]"
}
set scan_nets [reached_nets $block $scan_ports scan]
set clock_nets [reached_nets $block {clk ring_clk} clock]

# Every used spare flop takes its scan input from a chain and its scan enable from scan_en.
proc from_scan_enable {block net} {
  set port [[$block findBTerm scan_en] getNet]
  while {$net ne "NULL" && $net ne $port} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net ne "NULL"}]
}
foreach inst $used_flops {
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || ![dict exists $scan_nets [$net getName]]} {
    fail "used spare flop [$inst getName] is on no chain"
  }
  if {![from_scan_enable $block [[$inst findITerm SE] getNet]]} {
    fail "used spare flop [$inst getName] has its scan enable off scan_en"
  }
}
if {$scan_flops != $listed} {
  fail "$design has $scan_flops scan flops that are no unused spare, and the chains of $report list $listed"
}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      if {[$iterm isInputSignal]} {
        fail "spare input $pin is not connected"
      }
      continue
    }
    if {[dict exists $scan_nets [$net getName]]} {
      fail "spare $pin is on a scan chain ([$net getName])"
    }
    if {[dict exists $clock_nets [$net getName]]} {
      fail "spare $pin is on a clock net ([$net getName])"
    }
    if {[$iterm isOutputSignal] && ![string match TIE* [[$inst getMaster] getName]] &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      fail "spare output $pin drives [$net getName]"
    }
    set driver [driver_of $net]
    if {[$iterm isInputSignal] &&
        ($driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]])} {
      fail "spare input $pin is not tied low ([$net getName])"
    }
  }
}
write_verilog $work/netlist.v

# simulation
# The build is kept while the netlist is unchanged, so a second run with another report only
# simulates.
set stamp [exec md5sum $work/netlist.v $here/scan_shift_tb.sv [file dirname $here]/cell_models.sh]
set binary $work/obj/scan_shift
if {![file exists $binary] || ![file exists $work/stamp] || [exec cat $work/stamp] ne $stamp} {
  file delete -force $work/obj $work/stamp
  if {[catch {exec sh [file dirname $here]/cell_models.sh $work/models} message]} {
    fail "cell models: $message"
  }
  puts "building the simulation (log in $work/build.log)"
  if {[catch {exec verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                -O3 -j $threads --build-jobs $threads --x-assign unique --x-initial unique \
                --top-module scan_shift_tb -Mdir $work/obj -o scan_shift \
                $work/models/cells.v $work/models/fakeram.v $work/netlist.v $here/scan_shift_tb.sv \
                >& $work/build.log}]} {
    fail "Verilator could not build the simulation, see $work/build.log"
  }
  set channel [open $work/stamp w]
  puts -nonewline $channel $stamp
  close $channel
}

# Flops start from random values, so nothing but the shifted pattern can match.
catch {exec $binary +verilator+rand+reset+2 {*}$plusargs >& $work/run.log}
set channel [open $work/run.log]
set log [read $channel]
close $channel
puts -nonewline $log
if {![regexp -line {^SCAN SHIFT PASS$} $log] || [regexp {SCAN SHIFT FAIL} $log]} {
  exit 1
}
