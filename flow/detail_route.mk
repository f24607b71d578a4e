# Settings of detailed routing, read by flow/flow.mk and hashed for that stage only.

# No cap on the router's passes. A cap of two passes left 22,970 violations (run signoff-2); without
# a cap the same global routes went from 46,198 violations after the first pass to 3,342 after the
# fourth and 194 early in a later one (run signoff-2, uncapped route of the earlier clone), the first
# two passes taking about 30 minutes each at 7 threads and the later ones far less.
export DETAILED_ROUTE_END_ITERATION = 64

# Antenna repair after detailed routing: diodes, then another detailed route on the routed database,
# until check_antennas finds no violation or after the third round.
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
