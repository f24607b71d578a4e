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
source $::env(FLOW_DIR)/stage_summary.tcl
