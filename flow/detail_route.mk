# Settings of detailed routing, read by flow/flow.mk and hashed for that stage only.

# The router stops after its 14th pass. Uncapped, the guides of run signoff-2 went from 46,198
# violations after the first pass to 3,342 after the fourth, 388 after the eighth and 241 after the
# thirteenth, then stayed at 241 through the fifteenth, at about 5.7 minutes a pass at 7 threads; 64
# passes would have taken about five more hours (run route-3 G). The 241 are shorts on Metal4 to
# the SRAMs' supply pins, on eight nets that the global routes take across macro rows.
export DETAILED_ROUTE_END_ITERATION = 14

# No antenna repair after detailed routing: diodes are placed on the global routes
# (flow/post_global_route.tcl), and the ECO round (flow/eco.tcl) repairs what the detailed routes
# still break. Each round here costs another detailed route on the routed database: in run
# signoff-3, 604 diodes and a reroute of 95 minutes, then 27 diodes and a reroute still stuck at
# 44 violations after 25 minutes.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
