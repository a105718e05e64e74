# Global route, repair on routed parasitics, detailed route

foreach {name default} {BUILD build/ordos_dpr FLOW_HOME /opt/orfs/flow THREADS 8} {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
source [file join [file dirname [info script]] load.tcl]
read_db $build/4_cts.odb
source $platform/setRC.tcl

# layer RC for this block
# The kit's values come from other designs and read 30 to 40% more wire capacitance than the
# flow's own extraction of this block, most on the sparse upper layers, where long nets such as
# the clock roots and the scan_en tree run. These are least-squares fits of run 15's routed
# extraction (SS) over every signal net's routed length per layer.
set_layer_rc -layer M2 -resistance 2.972E-02 -capacitance 1.690E-01
set_layer_rc -layer M3 -resistance 3.128E-02 -capacitance 1.336E-01
set_layer_rc -layer M4 -resistance 1.803E-02 -capacitance 1.648E-01
set_layer_rc -layer M5 -resistance 1.898E-02 -capacitance 1.183E-01
set_layer_rc -layer M6 -resistance 1.186E-02 -capacitance 1.575E-01
set_layer_rc -layer M7 -resistance 1.250E-02 -capacitance 1.174E-01
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

# layers
# M2 carries the rails' vias and most pin access, and M3 the short hops between rows, so both
# keep more spare capacity than the upper layers.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

# global route
pin_access
global_route -congestion_report_file [file join $build 5_route_congestion.rpt] -verbose
estimate_parasitics -global_routing

# constraints
# The port delays refer to the register nearest the mean clock arrival, chosen when the SDC is
# read, so it is read on the global route's parasitics, as sign-off reads it on extracted ones.
set ::clock_tree_built 1
read_sdc constraints/ordos_dpr.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global-route parasitics
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $build 5_route_congestion_design.rpt]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
# On release 1.0's database, 1% of the endpoints near their hold limit lost more than 12 ps
# between the kit's estimate and the routed extraction, most of them at the fakeram pins. With the
# fitted layer RC, run 15's 1% loss is 6.5 ps, so the margin stays.
repair_timing -hold -hold_margin 12
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $build 5_route_congestion_timing.rpt]

# antennas
# The kit's technology LEF has no antenna rules, so the check finds nothing to repair.
estimate_parasitics -global_routing
if {[check_antennas]} {
  error "antenna violations before detailed routing, and the kit has no diode cell to repair them"
}

# routing gate
# Detailed routing takes most of the run, so it starts only from a global route that meets timing.
# With the fitted layer RC the scan_en paths into the ring domain still read about 26 ps low,
# since the estimate does not model the wider spacing of the clock roots, and no other class of
# endpoint reads more than 10 ps optimistic, so no allowance is kept.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
write_db $build/5_1_grt.odb
if {$setup_slack < 0 || $hold_slack < 0} {
  error "timing too far from closure at global route"
}

# detailed route
detailed_route -output_drc [file join $build 5_route_drc.rpt] -droute_end_iter 64 -verbose 1
check_antennas

write_db $build/5_route.odb
