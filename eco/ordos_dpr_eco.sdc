# Constraints that the update change adds to both modes

# ring to pixel: echo of the synchronised acknowledge
# The ring's synchronised acknowledge enters a two-flop synchroniser in the pixel domain, whose
# output only widens the window in which a pixel reset keeps the shadow registers. The path takes
# the bound of the other crossings, one pixel period, and hold does not apply.
set acknowledge_echo_source [get_cells {u_ring.u_acknowledge_sync.q*}]
set_max_delay -ignore_clock_latency 943 -from $acknowledge_echo_source -to [get_clocks clk]
set_false_path -hold -from $acknowledge_echo_source -to [get_clocks clk]
