# The repair at global routing leaves chains of rebuffer cells (flow/serial_buffers.tcl): they
# are removed, their nets routed again, and a second repair only resizes and swaps.
source $::env(FLOW_DIR)/serial_buffers.tcl
global_route -start_incremental
if {[remove_serial_rebuffers] > 0} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    repair_timing_helper -skip_buffering
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
} else {
    global_route -end_incremental
}

# long wires on the routed estimate, as after the tree
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length $::env(REPAIR_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Antenna repair on the global routes, with diodes for 30% over each ratio so that the detailed
# routes, which differ from the global ones, keep within the rule. On the routes of run cts-2 (no
# overflow) five iterations placed 480 diodes in 127 s at 3 threads and left no violation on the
# global routes. After detailed routing, the same repair of run signoff-3 placed 604 diodes and the
# reroute took 95 minutes (12,803 violations after its first pass).
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# After repair_antennas the router counts routes that still overflow as none, so the estimate
# stopped with EST-0005 (run signoff-5, after 2 h 43 min of the stage). An empty incremental route
# with congestion allowed should make them count again; should the estimate still find no routes,
# the design is routed again as a whole, which keeps the diodes but not the jumpers.
global_route -start_incremental
global_route -end_incremental
if {[catch {estimate_parasitics -global_routing}]} {
    utl::warn FLW 966 "no global routes after the antenna repair, the design is routed again"
    global_route
    check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_rerouted.log
    estimate_parasitics -global_routing
}
source $::env(FLOW_DIR)/stage_summary.tcl
