# Hold slack at FF and setup slack at SS of every endpoint near its limit, from the placement
# estimate, the global route or extracted parasitics, with the port delays resolved on those parasitics

foreach {name default} {BUILD build/ordos_dpr FLOW_HOME /opt/orfs/flow THREADS 4} {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
source [file join [file dirname [info script]] .. flow scripts load.tcl]
read_db $::env(DESIGN_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF_FILE)]} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.55
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4-M7 0.15
  pin_access
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/ordos_dpr.sdc

set out $::env(REPORT_DIR)
report_checks -path_delay min -scenes FF -group_path_count 1000000 -endpoint_path_count 1 -slack_max 40 \
  -format end -digits 2 > $out/hold_end.rpt
report_checks -path_delay max -scenes SS -group_path_count 1000000 -endpoint_path_count 1 -slack_max 80 \
  -format end -digits 2 > $out/setup_end.rpt
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
