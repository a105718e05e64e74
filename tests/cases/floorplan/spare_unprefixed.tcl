# a spare group with its second flop named without the prefix
# expect: registers without the spare_ prefix are in no chain
read_db $::env(CASE_DB)
source [file join [file dirname [info script]] .. spares spare_group.tcl]
set group [add_spare_group [ord::get_db_block] 12.0 110.0 {sdff1 case_sdff1}]
detailed_placement
fix_spare_cells $group
write_db $::env(CASE_OUT)
