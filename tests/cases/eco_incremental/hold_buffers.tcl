# Forty hold buffers on real endpoints, for the ECO stage's incremental route
# The release databases leave the stage's own repair little or nothing to change, so the route of
# a real hold ECO is not exercised. Sourced by the ECO stage after its repair (ECO_CASE), this case
# puts one HB1xp67 before each of the 40 register data pins with the least hold slack, among those
# with more than 100 ps of setup slack, at the pin itself. Legalization then places the
# buffers as it places the repair's own, and about 40 cells and 80 nets are routed again.
set count 40
set candidates {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {[string is double -strict $hold] && [string is double -strict $setup] && $setup > 100} {
    lappend candidates [list $hold $pin]
  }
}
set inserted 0
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$count - 1}]] {
  lassign $candidate hold pin
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_full_name $pin] \
    -buffer_name eco_case_hold -net_name eco_case_hold_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr inserted
}
puts "ECO case: $inserted hold buffers, hold slack of the buffered pins from\
  [format %.1f [lindex [lsort -real -index 0 $candidates] 0 0]] ps"
