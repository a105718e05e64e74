# Clock tree, post-tree repair and legalization

foreach {name default} {BUILD build/ordos_dpr FLOW_HOME /opt/orfs/flow THREADS 8} {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
source [file join [file dirname [info script]] load.tcl]
read_db $build/3_place.odb
source $platform/setRC.tcl
read_sdc constraints/ordos_dpr.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
set block [ord::get_db_block]

# clock wire estimate
# The platform estimates clock wires at 51 ohm/um, M2's figure. The tree routes on M4 to M7, so
# M5's resistance and capacitance stand for it.
set_wire_rc -clock -layer M5

# hold-buffer bands
# Hard copies of the bands keep clock and repair buffers out of them until hold repair.
set band_copies {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend band_copies [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# macro clock pins
# The tree builder puts the fakerams on a macro tree of their own, which clocks them well ahead of
# the registers. Their clock pins leave their gates' outputs for the build and return after it, so
# each macro is clocked from the register tree through its own gate. Each gate moves next to its
# macro's clock pin, just outside the hold band, so the gate joins the tree there and its output
# stays short.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend macro_clocks $pin $net
  set gate [[$net getFirstOutput] getInst]
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set gap [ord::microns_to_dbu 4.0]
  if {[$inst getOrient] eq "R0"} {
    set x [expr {[$macro_box xMin] - $gap - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  set core [$block getCoreArea]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
  $gate setLocation $x $y
  $pin disconnect
}

# split clock gates
# The placer puts each lane's first (difference) registers beside the luma window, about 60 um
# east of the rest of the lane across u_cost0, so one lane gate drives two distant groups and its
# subtree arrives late. A gate whose registers fall into two groups more than 30 um apart in x
# gets a twin with the same enables for the eastern group, and each gate moves to its group.
proc group_center {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

set split_gap [ord::microns_to_dbu 30.0]
set split_gates 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set clock_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$clock_net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      lappend sinks [list $x $pin]
    }
  }
  if {[llength $sinks] < 16} {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  set widest 0
  for {set index 8} {$index <= [llength $sinks] - 8} {incr index} {
    set gap [expr {[lindex $sinks $index 0] - [lindex $sinks [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  if {$widest < $split_gap} {
    continue
  }
  set west_pins [lmap entry [lrange $sinks 0 [expr {$cut - 1}]] {lindex $entry 1}]
  set east_pins [lmap entry [lrange $sinks $cut end] {lindex $entry 1}]
  set twin [odb::dbInst_create $block $master "[$gate getName]_east"]
  foreach pin {CLK ENA SE} {
    [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set east_net [odb::dbNet_create $block "[$clock_net getName]_east"]
  $east_net setSigType CLOCK
  [$twin findITerm GCLK] connect $east_net
  foreach pin $east_pins {
    $pin disconnect
    $pin connect $east_net
  }
  lassign [group_center $east_pins] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  lassign [group_center $west_pins] x y
  $gate setLocation $x $y
  incr split_gates
  puts [format "Split %s: %d registers west, %d east, %.1f um apart" [$gate getName] [llength $west_pins] \
    [llength $east_pins] [ord::dbu_to_microns $widest]]
}
puts "Clock gates split: $split_gates"

# clock tree
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels
foreach {pin net} $macro_clocks {
  $pin connect $net
}

# leaf buffers at their sinks
# Lane registers of one gated clock are spread over the die, and some H-tree leaves stand 50 um
# or more from the registers they drive. Each such leaf buffer moves to its sinks' centroid, so the
# long wire moves to the stronger net above it and the latency stays about the same.
set reach [ord::microns_to_dbu 20.0]
set moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set count 0
  set sum_x 0
  set sum_y 0
  set leaf 1
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    if {[string match BUF* [[[$pin getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    lassign [$pin getAvgXY] found x y
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  if {!$leaf || !$count} {
    continue
  }
  set buffer [$driver getInst]
  lassign [$driver getAvgXY] found driver_x driver_y
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]
  if {abs($center_x - $driver_x) + abs($center_y - $driver_y) > $reach} {
    $buffer setLocation $center_x $center_y
    $buffer setPlacementStatus PLACED
    incr moved
  }
}
puts "Leaf buffers moved: $moved"

# port budgets from the built tree
# The port delays refer to the register nearest the mean clock arrival, which is chosen when the
# SDC is read, so the wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/ordos_dpr.sdc
set_propagated_clock [all_clocks]

# late branches
# The tree builder balances the gated branches with chains of delay buffers, and some branches
# come out well after the mean register arrival, against the port-register skew limit of 5% of
# the period either side of it. A delay buffer whose registers all arrive more than 38 ps after the
# mean, and would still arrive within 38 ps of it without the buffer, is taken out, the latest first.
proc register_arrivals {{ring 0}} {
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    if {(!$ring && [string match u_ring.* $name]) || [string match *u_icg* $name] || [string match spare_* $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}

proc clock_sinks {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set cell [[$inst getMaster] getName]
    if {[string match BUF* $cell] || [string match ICG* $cell]} {
      set next [[$inst findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[clock_sinks $next]
      }
    } else {
      lappend sinks "[string map {\\ {}} [$inst getName]]/[[$pin getMTerm] getName]"
    }
  }
  return $sinks
}

estimate_parasitics -placement
set trimmed 0
for {set round 0} {$round < 30} {incr round} {
  set arrivals [register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set latest_buffer ""
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set times {}
    foreach sink [clock_sinks [[$inst findITerm Y] getNet]] {
      if {[dict exists $arrivals $sink]} {
        lappend times [dict get $arrivals $sink]
      }
    }
    if {![llength $times]} {
      continue
    }
    set latest [tcl::mathfunc::max {*}$times]
    if {$latest > $mean + 38.0 && [tcl::mathfunc::min {*}$times] - 30.0 > $mean - 38.0
        && ($latest_buffer eq "" || $latest > $latest_time)} {
      set latest_buffer $inst
      set latest_time $latest
    }
  }
  if {$latest_buffer eq ""} {
    break
  }
  set input_net [[$latest_buffer findITerm A] getNet]
  set output_net [[$latest_buffer findITerm Y] getNet]
  foreach pin [$output_net getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $input_net
    }
  }
  puts [format "Delay buffer %s taken out, its registers at up to %.1f ps against a mean of %.1f ps" \
    [$latest_buffer getName] $latest_time $mean]
  odb::dbInst_destroy $latest_buffer
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
  incr trimmed
}
puts "Delay buffers taken out: $trimmed"

# scan chains along the tree
# Chains stitched by position before the tree hop between registers on different leaf nets and
# gates, and about a third of those hops see a later capture clock than clock-to-output at FF, so
# the hold repair filled them with delay cells. Each chain keeps its registers, and they are
# grouped by the net that clocks them. The groups follow the chain's old order, and inside a group
# each register is followed by the nearest one left.
source [file join [file dirname [info script]] scan_trace.tcl]

proc scan_inputs {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDF* $cell] && [[$pin getMTerm] getName] eq "SI"} {
      lappend found $pin
    } elseif {[string match BUF* $cell]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_inputs $output]
      }
    }
  }
  return $found
}

# the clock gate above a clock net, or the port for an ungated branch
proc clock_gate_of {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return port
}

# whether a net reaches a block port other than a scan output through buffers and inverters
proc reaches_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [regexp {^(BUF|INV)} [[[$pin getInst] getMaster] getName]]} {
      set output [[$pin getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_port [$output getNet]]} {
        return 1
      }
    }
  }
  return 0
}

proc hop_length {from to} {
  lassign [$from getAvgXY] found from_x from_y
  lassign [$to getAvgXY] found to_x to_y
  return [ord::dbu_to_microns [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]]
}

proc remove_unloaded {inst} {
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  set removed 1
  set driver [driver_of $input]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
      [llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
    incr removed [remove_unloaded [$driver getInst]]
  }
  return $removed
}

set arrivals [register_arrivals 1]
set report [open $build/scan_chains.rpt w]
set hop_before 0.0
set hop_after 0.0
set buffers_removed 0
for {set chain 0} {$chain < 8} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net $head
  set order {}
  while 1 {
    set inputs [scan_inputs $net]
    if {![llength $inputs]} {
      break
    }
    if {[llength $inputs] > 1} {
      error "chain $chain: [$net getName] reaches [llength $inputs] scan inputs"
    }
    set register [[lindex $inputs 0] getInst]
    if {[llength $order] > 100000} {
      error "chain $chain does not end"
    }
    lappend order $register
    set net [[$register findITerm QN] getNet]
  }
  # the buffer nearest the last register on the way to scan_out
  set end_pin [$block findBTerm "scan_out\[$chain\]"]
  while {[$end_pin getNet] ne $net} {
    set driver [driver_of [$end_pin getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "chain $chain does not reach scan_out\[$chain\]"
    }
    set end_pin [[$driver getInst] findITerm A]
  }
  set chain_before 0.0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set chain_before [expr {$chain_before + [hop_length [[lindex $order [expr {$index - 1}]] findITerm QN] \
      [[lindex $order $index] findITerm SI]]}]
  }
  set hop_before [expr {$hop_before + $chain_before}]

  # ring branches
  # The ring tree parts at the port into the free branch, behind its delay buffers, and the two
  # clock gates, which share only the root buffer. A hop between branches gets almost no clock
  # reconvergence credit and needs hold delay even where both clocks arrive together, so chain 0
  # runs through one branch after the other, the latest first, and crosses between them twice.
  set groups [dict create]
  set index 0
  foreach register $order {
    dict lappend groups [[[$register findITerm CLK] getNet] getName] [list $index $register]
    incr index
  }
  set branches [dict create]
  dict for {clock_net members} $groups {
    set indices [lmap member $members {lindex $member 0}]
    set pin "[string map {\\ {}} [[lindex $members 0 1] getName]]/CLK"
    set latency [expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : 0.0}]
    set branch [expr {$chain == 0 ? [clock_gate_of [$block findNet $clock_net]] : "all"}]
    dict lappend branches $branch [list [lindex $indices [expr {[llength $indices] / 2}]] $members $latency]
  }
  set branch_order {}
  dict for {branch entries} $branches {
    set latencies [lmap entry $entries {lindex $entry 2}]
    lappend branch_order [list $branch [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
  }
  set branch_order [lsort -real -decreasing -index 1 $branch_order]

  # A hop into a group clocked more than 10 ps later than the current one needs hold delay, so
  # the next group is the first of the following four that avoids it, else the least late.
  set sequence {}
  set current ""
  foreach entry $branch_order {
    set ranked [lsort -integer -index 0 [dict get $branches [lindex $entry 0]]]
    while {[llength $ranked]} {
      set pick 0
      if {$current ne ""} {
        set least ""
        for {set look 0} {$look < min(4, [llength $ranked])} {incr look} {
          set rise [expr {[lindex $ranked $look 2] - $current}]
          if {$rise <= 10.0} {
            set pick $look
            break
          }
          if {$least eq "" || $rise < $least} {
            set least $rise
            set pick $look
          }
        }
      }
      lappend sequence [lindex $ranked $pick]
      set current [lindex $ranked $pick 2]
      set ranked [lreplace $ranked $pick $pick]
    }
  }

  set new_order {}
  lassign [[[lindex $order 0] findITerm SI] getAvgXY] found x y
  foreach entry $sequence {
    set members [lmap member [lindex $entry 1] {lindex $member 1}]
    while {[llength $members]} {
      set nearest 0
      set best -1
      set index 0
      foreach member $members {
        lassign [[$member findITerm SI] getAvgXY] found member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set nearest $index
        }
        incr index
      }
      set register [lindex $members $nearest]
      lappend new_order $register
      set members [lreplace $members $nearest $nearest]
      lassign [[$register findITerm QN] getAvgXY] found x y
    }
  }

  # chain end
  # A synchroniser's first stage can go metastable in capture, so it never drives scan_out. Nor does
  # a register whose output also reaches a block port, which the chain check reads as a fork.
  set last [expr {[llength $new_order] - 1}]
  set index $last
  while {$index > 0 && ([is_first_stage [lindex $new_order $index]] ||
                        [reaches_port [[[lindex $new_order $index] findITerm QN] getNet]])} {
    incr index -1
  }
  if {$index != $last} {
    set moved [lindex $new_order $index]
    lset new_order $index [lindex $new_order $last]
    lset new_order $last $moved
  }

  set head_net [[[lindex $order 0] findITerm SI] getNet]
  set old_drivers {}
  foreach register $order {
    set pin [$register findITerm SI]
    set driver [driver_of [$pin getNet]]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend old_drivers [$driver getInst]
    }
    $pin disconnect
  }
  set previous $head_net
  foreach register $new_order {
    [$register findITerm SI] connect $previous
    set previous [[$register findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$register getName]_qn"]
      [$register findITerm QN] connect $previous
    }
  }
  $end_pin disconnect
  $end_pin connect $previous
  foreach driver [lsort -unique $old_drivers] {
    if {[$block findInst [$driver getName]] ne "NULL"} {
      incr buffers_removed [remove_unloaded $driver]
    }
  }
  set order $new_order

  set changes 0
  set late 0
  set gate_changes 0
  set chain_after 0.0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set from [lindex $order [expr {$index - 1}]]
    set to [lindex $order $index]
    set chain_after [expr {$chain_after + [hop_length [$from findITerm QN] [$to findITerm SI]]}]
    set from_net [[$from findITerm CLK] getNet]
    set to_net [[$to findITerm CLK] getNet]
    if {$from_net ne $to_net} {
      incr changes
      if {[clock_gate_of $from_net] ne [clock_gate_of $to_net]} {
        incr gate_changes
      }
      set from_pin "[string map {\\ {}} [$from getName]]/CLK"
      set to_pin "[string map {\\ {}} [$to getName]]/CLK"
      if {[dict exists $arrivals $from_pin] && [dict exists $arrivals $to_pin] &&
          [dict get $arrivals $to_pin] - [dict get $arrivals $from_pin] > 10.0} {
        incr late
      }
    }
  }
  set hop_after [expr {$hop_after + $chain_after}]
  set domain [expr {$chain == 0 ? "ring_clk" : "clk"}]
  puts $report [format "chain %d  %-8s  %5d registers  first %s  last %s  clock net changes %d, %d to a later clock, %d to another clock gate  hops %.0f um (%.0f before)" \
    $chain $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName] $changes $late \
    $gate_changes $chain_after $chain_before]
}
close $report
puts [exec cat $build/scan_chains.rpt]
puts [format "Scan hops: %.0f um before, %.0f um after, %d buffers taken out" $hop_before $hop_after $buffers_removed]

# legalization
detailed_placement
estimate_parasitics -placement

# setup repair at SS
# Extracted slews ran a few percent above the placement estimate on the scan enable tree.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement

# hold repair at FF
# The fakerams need 50 ps of hold at every corner. Their buffers go into the bands, which open now.
# The platform bars the HB delay cells with every other *xp* cell. RVT ones are freed here, since
# one gives about twice the delay of BUFx2 at FF. On release 1.0's database, 1% of the endpoints
# near their hold limit lost more than 8 ps between this estimate and the routed extraction, so the
# margin is 8 ps and the later stages repair the rest.
foreach blockage $band_copies {
  odb::dbBlockage_destroy $blockage
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
estimate_parasitics -placement
repair_timing -hold -hold_margin 8
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/4_cts.odb

# reports
estimate_parasitics -placement
set report [file join $build 4_cts.rpt]
report_clock_skew > $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [exec cat $report]
