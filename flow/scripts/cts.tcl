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
set ::clock_tree_built 1
read_sdc constraints/ordos_dpr.sdc
set_propagated_clock [all_clocks]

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
# one gives about twice the delay of BUFx2 at FF and the scan paths need several each.
foreach blockage $band_copies {
  odb::dbBlockage_destroy $blockage
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
estimate_parasitics -placement
repair_timing -hold -hold_margin 12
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
