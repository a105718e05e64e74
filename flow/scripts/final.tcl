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
# KLayout finds the .lyt's LEF files relative to the DEF's folder, so the technology file is
# written beside the DEF. The fakerams have no layout in the kit and stay empty cells.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  lappend lefs $platform/lef/$memory.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/final.lyt --reference-dir $build --lef-files {*}$lefs
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=ordos_dpr -rd in_def=$build/final.def -rd in_files=$gds_files \
  -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$build/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
