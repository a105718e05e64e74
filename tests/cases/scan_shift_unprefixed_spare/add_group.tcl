# Scan database with a spare group whose second flop is named without the prefix
# The group is not legalized, since only its netlist is simulated.

read_db $::env(SOURCE_DATABASE)
source [file join [file dirname [info script]] .. spares spare_group.tcl]
set group [add_spare_group [ord::get_db_block] 12.0 110.0 {sdff1 case_sdff1}]
fix_spare_cells $group
write_db $::env(TARGET_DATABASE)
