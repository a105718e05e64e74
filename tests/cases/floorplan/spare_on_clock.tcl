# a spare flop clocked by clk
# expect: spare pins on a clock net
read_db $::env(CASE_DB)
source [file join [file dirname [info script]] .. spares spare_group.tcl]
set block [ord::get_db_block]
set group [add_spare_group $block 12.0 110.0]
detailed_placement
set spare [dict get $group sdff1]
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect [[$block findBTerm clk] getNet]
fix_spare_cells $group
write_db $::env(CASE_OUT)
