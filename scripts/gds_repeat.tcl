# Two fresh streams of the final database must give the final GDS's checksum (DESIGN_FILE, GDS_FILE)

source [file join [file dirname [info script]] .. flow scripts load.tcl]
set failures 0
foreach name {DESIGN_FILE GDS_FILE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "gds_repeat FAIL: $name is unset or missing"
    exit 1
  }
}
read_db $::env(DESIGN_FILE)
set work [file join $build tests gds_repeat]
file mkdir $work
set stream_def $work/final.def
write_def $stream_def

set reference [lindex [exec sha256sum $::env(GDS_FILE)] 0]
puts "Reference $::env(GDS_FILE): $reference"
foreach write {1 2} {
  set stream_gds $work/write$write.gds
  source [file join [file dirname [info script]] .. flow scripts stream.tcl]
  set checksum [lindex [exec sha256sum $stream_gds] 0]
  puts "Write $write: $checksum"
  if {$checksum ne $reference} {
    puts "gds_repeat FAIL: write $write differs from $::env(GDS_FILE)"
    incr failures
  }
}
puts "gds_repeat: $failures failures"
exit [expr {$failures > 0}]
