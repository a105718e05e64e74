# Scan database with a spare group whose second flop is clocked by clk
# The group is not legalized, since only its netlist is simulated.

read_db $::env(SOURCE_DATABASE)
source [file join [file dirname [info script]] .. spares spare_group.tcl]
set block [ord::get_db_block]
set group [add_spare_group $block 12.0 110.0]
set spare [dict get $group sdff1]
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect [[$block findBTerm clk] getNet]
fix_spare_cells $group
write_db $::env(TARGET_DATABASE)
