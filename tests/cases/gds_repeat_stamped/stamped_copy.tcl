# The final GDS written again with the writer's own timestamps

set target [file rootname $::env(TARGET_DATABASE)].gds
set script [file rootname $::env(TARGET_DATABASE)].py
set file [open $script w]
puts $file "import pya\nlayout = pya.Layout()\nlayout.read(source)\nlayout.write(target)"
close $file
exec klayout -zz -rd source=[file rootname $::env(SOURCE_DATABASE)].gds -rd target=$target -r $script
