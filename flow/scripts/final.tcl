# Fill, final views and GDS

foreach {name default} {BUILD build/ordos_dpr FLOW_HOME /opt/orfs/flow THREADS 8} {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
source [file join [file dirname [info script]] load.tcl]
read_db $build/5_eco.odb

# fill
# The placer matches each gap's threshold implant, so every flavour's fillers are offered.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# views
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/final.v

# stream
set stream_def $build/final.def
set stream_gds $build/final.gds
source [file join [file dirname [info script]] stream.tcl]
puts "Final GDS SHA-256 [lindex [exec sha256sum $build/final.gds] 0]"
