# Final views, GDS and extracted timing of the patched database

set flow_scripts [file normalize [file join [file dirname [info script]] .. flow scripts]]
source $flow_scripts/load.tcl
set patch [file join $build eco]
read_db $patch/patched.odb
global_connect
write_db $patch/final.odb
file delete $patch/patched.odb
write_def $patch/final.def
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $patch/final.v
set stream_def $patch/final.def
set stream_gds $patch/final.gds
source $flow_scripts/stream.tcl
puts "ECO: GDS SHA-256 [lindex [exec sha256sum $patch/final.gds] 0]"

# extracted timing
exec env THREADS=$::env(THREADS) BUILD=$build FLOW_HOME=$::env(FLOW_HOME) EXTRACT_DB=$patch/final.odb \
  EXTRACT_SPEF=$patch/final.spef openroad -no_init -no_splash -exit -threads $::env(THREADS) \
  $flow_scripts/extract.tcl >@ stdout 2>@ stderr
foreach corner {SS FF} {
  read_spef -corner $corner $patch/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/ordos_dpr.sdc
read_sdc eco/ordos_dpr_eco.sdc
puts "ECO: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
foreach corner {SS FF} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 3 -format end -digits 3
  }
}
report_checks -path_delay max -through [get_nets u_config.shadow_reset] -digits 3
report_checks -path_delay min -through [get_nets u_config.shadow_reset] -digits 3
report_checks -path_delay max -to [get_pins -of_objects [get_nets u_config.u_acknowledge_echo.meta]] -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
