# Setup repair to a 35 ps margin, for the ECO stage's incremental route with resized cells
# The release databases meet the stage's own 3 ps setup margin, so its repair resizes nothing.
# Sourced by the ECO stage after its repair (ECO_CASE), this case repairs every path below 35 ps
# of setup slack as well, which resizes and buffers cells on the worst paths.
repair_timing -setup -setup_margin 35
