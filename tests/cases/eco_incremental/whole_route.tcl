# The same hold buffers, routed by the whole reroute, to compare its wires and timing
source [file join [file dirname [info script]] hold_buffers.tcl]
set incremental_attempts 0
