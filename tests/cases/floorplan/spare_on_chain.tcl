# a spare flop stitched into chain 5 after its first register
# expect: chain 5 runs through the spare cell spare_g
read_db $::env(CASE_DB)
source [file join [file dirname [info script]] .. spares spare_group.tcl]
set block [ord::get_db_block]
set group [add_spare_group $block 12.0 110.0]
detailed_placement

set net [[$block findBTerm {scan_in[5]}] getNet]
set first NULL
while {$first eq "NULL"} {
  set next NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first $inst
      break
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$first eq "NULL"} {
    set net $next
  }
}
set output [[$first findITerm QN] getNet]
set spare [dict get $group sdff0]
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $output
foreach iterm [$output getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $spare} {
    $iterm disconnect
    $iterm connect [odb::dbNet_create $block spare_case_hop]
    [$spare findITerm QN] connect [$block findNet spare_case_hop]
  }
}
fix_spare_cells $group
write_db $::env(CASE_OUT)
