# Settings of detailed routing, read by flow/flow.mk and hashed for that stage only.

# The router stops after its 14th pass. Uncapped, the guides of run signoff-2 went from 46,198
# violations after the first pass to 3,342 after the fourth, 388 after the eighth and 241 after the
# thirteenth, then stayed at 241 through the fifteenth, at about 5.7 minutes a pass at 7 threads; 64
# passes would have taken about five more hours (run route-3 G). The 241 are shorts on Metal4 to
# the SRAMs' supply pins, on eight nets that the global routes take across macro rows.
export DETAILED_ROUTE_END_ITERATION = 14

# Antenna repair after detailed routing: diodes, then another detailed route on the routed database,
# until check_antennas finds no violation or after the third round.
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
