# Global route, repair on routed parasitics, detailed route

foreach {name default} {BUILD build/ordos_dpr FLOW_HOME /opt/orfs/flow THREADS 8} {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
source [file join [file dirname [info script]] load.tcl]
read_db $build/4_cts.odb
source $platform/setRC.tcl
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
# between this estimate and the routed extraction, most of them at the fakeram pins.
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
# Detailed routing takes most of the run, so it starts only from a global route that is close.
# The worst setup paths here are scan_en into the ring domain under its set_max_delay bound, which
# run 13 read at -4.4 ps on this estimate and +67.8 ps at sign-off, so the gate allows 40 ps.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
write_db $build/5_1_grt.odb
if {$setup_slack < -40 || $hold_slack < 0} {
  error "timing too far from closure at global route"
}

# detailed route
detailed_route -output_drc [file join $build 5_route_drc.rpt] -droute_end_iter 64 -verbose 1
check_antennas

write_db $build/5_route.odb
