# Patched database with the used spare flops taken off their chain again, as in release 1.2.1
# The chain is closed over them, and their scan inputs and enables go back to their group's tie
# net. The used spares are listed in cells.txt beside the source database.

read_db $::env(SOURCE_DATABASE)
set block [ord::get_db_block]
set channel [open [file join [file dirname $::env(SOURCE_DATABASE)] cells.txt]]
set flops {}
foreach name [split [string trim [read $channel]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
close $channel
if {![llength $flops]} {
  error "cells.txt names no flop"
}

proc driver_inst {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# the chain's net into the used flops, and the register after them
set names [lmap flop $flops {$flop getName}]
set entry NULL
set exit NULL
foreach flop $flops {
  set net [[$flop findITerm SI] getNet]
  set source [driver_inst $net]
  if {$source eq "NULL" || [$source getName] ni $names} {
    set entry $net
  }
  foreach pin [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$pin getMTerm] getName] eq "SI" && [[$pin getInst] getName] ni $names} {
      set exit $pin
    }
  }
}
if {$entry eq "NULL" || $exit eq "NULL"} {
  error "the used flops are not stitched into a chain"
}
$exit disconnect
$exit connect $entry

# the group's tie net
foreach flop $flops {
  regexp {^(spare_g\d+)_} [$flop getName] -> group
  set tie [[[$block findInst ${group}_tie] findITerm L] getNet]
  set kept [$tie isDoNotTouch]
  $tie setDoNotTouch 0
  foreach name {SI SE} {
    set pin [$flop findITerm $name]
    $pin disconnect
    $pin connect $tie
  }
  $tie setDoNotTouch $kept
  puts "[$flop getName]: SI and SE on [$tie getName]"
}
puts "chain closed: [[$exit getInst] getName]/SI on [$entry getName]"
write_db $::env(TARGET_DATABASE)
