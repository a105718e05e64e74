# GDS of stream_def as stream_gds, with fixed timestamps

# KLayout finds the .lyt's LEF files relative to the DEF's folder, so the technology file is
# written beside the DEF. The fakerams have no layout in the kit and stay empty cells.
set stream_folder [file dirname $stream_def]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  lappend lefs $platform/lef/$memory.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $stream_folder/final.lyt --reference-dir $stream_folder --lef-files {*}$lefs
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=ordos_dpr -rd in_def=$stream_def -rd in_files=$gds_files \
  -rd seal_file= -rd out_file=[file rootname $stream_gds]_stamped.gds -rd tech_file=$stream_folder/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# The stream writer puts the time of writing into the library and structure headers, so the GDS is
# written again with zero timestamps, and its checksum then depends on the layout alone.
exec klayout -zz -rd source=[file rootname $stream_gds]_stamped.gds -rd target=$stream_gds \
  -r [file join [file dirname [info script]] gds_fixed_time.py] >@ stdout 2>@ stderr
file delete [file rootname $stream_gds]_stamped.gds
