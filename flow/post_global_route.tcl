# The repair at global routing leaves chains of rebuffer cells (flow/serial_buffers.tcl): they
# are removed, their nets routed again, and a second repair only resizes and swaps.
source $::env(FLOW_DIR)/serial_buffers.tcl
global_route -start_incremental
if {[remove_serial_rebuffers] > 0} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    repair_timing_helper -skip_buffering
    # The incremental route after this repair stopped run signoff-9 after 1 h 56 min with
    # GRT-0229 (an edge usage of 65535, that is an underflow); the design is routed again as a
    # whole instead, which took 1,114 s for the first routes of that run.
    detailed_placement
    global_route -congestion_iterations 40 -allow_congestion
    estimate_parasitics -global_routing
} else {
    global_route -end_incremental
}

# long wires on the routed estimate, as after the tree
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length $::env(REPAIR_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
# should the incremental router fail here as after the second repair, the design is routed again
if {[catch {global_route -end_incremental} message]} {
    utl::warn FLW 967 "incremental global route after the wire-length repair failed: $message; the design is routed again"
    global_route -congestion_iterations 40 -allow_congestion
}
estimate_parasitics -global_routing

# Antenna repair on the global routes, with diodes for 30% over each ratio so that the detailed
# routes, which differ from the global ones, keep within the rule. On the routes of run cts-2 (no
# overflow) five iterations placed 480 diodes in 127 s at 3 threads and left no violation on the
# global routes. After detailed routing, the same repair of run signoff-3 placed 604 diodes and the
# reroute took 95 minutes (12,803 violations after its first pass).
# The repair reroutes the nets that it changes, and like every global route of this stage it
# leaves the remaining overflow to the detailed router (-allow_congestion). Without that option,
# on congested routes, it stopped the stage with EST-0005 in the estimate after it (run
# signoff-5) or rerouted for over an hour after its diodes (run signoff-6, and a copy of the signoff-4a
# routes with 85% of each layer's capacity cut: over 1.5 h without the option, 1.5 min with it, and
# the estimate then found its routes).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Should the estimate still find no routes, the design is routed again as a whole, which keeps
# the diodes but not the jumpers, and the antennas are checked again.
if {[catch {estimate_parasitics -global_routing}]} {
    utl::warn FLW 966 "no global routes after the antenna repair, the design is routed again"
    global_route
    check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_rerouted.log
    estimate_parasitics -global_routing
}
source $::env(FLOW_DIR)/stage_summary.tcl
