# Settings of detailed routing, read by flow/flow.mk and hashed for that stage only.

# The router's first pass leaves about 46,000 violations, 20,000 of them Metal2 shorts in the
# west band, and each later pass takes about 30 minutes at 7 threads with little progress
# (run signoff-2). Routing stops after its second pass, so that a run reaches GDS and the
# whole sign-off within a working day, and the remaining violations are listed as misses.
export DETAILED_ROUTE_END_ITERATION = 2

# each antenna repair after detailed routing is followed by another full detailed route
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
