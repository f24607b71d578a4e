# After the clock tree: read the constraints again with the tree built, so that the
# seed, decision and ring budgets count from the mean clock arrival at their registers
# (the sign-off's at_mean_arrival then adds a reference pin), and repair setup and hold
# against those budgets with propagated clocks.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# tree cells whose wires would run round a macro pair move to the side of their loads
source $::env(FLOW_DIR)/clock_geometry.tcl
source $::env(FLOW_DIR)/clock_sides.tcl
# and no tree buffer drives more than the Liberty fanout limit of 8
source $::env(FLOW_DIR)/clock_fanout.tcl
# and registers that the tree left at the far end of a branch net get a buffer of their own
source $::env(FLOW_DIR)/clock_stray_sinks.tcl
detailed_placement

estimate_parasitics -placement
repair_design -max_wire_length $::env(REPAIR_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -placement
repair_timing_helper -setup

# serial rebuffer cells left by the repair are removed, and a second repair only resizes and swaps
source $::env(FLOW_DIR)/serial_buffers.tcl
if {[remove_serial_rebuffers] > 0} {
    estimate_parasitics -placement
    repair_timing_helper -setup -skip_buffering
}
# hold last, with its delay cells kept off the nets of near-critical setup paths
source $::env(FLOW_DIR)/hold_guard.tcl
estimate_parasitics -placement
repair_hold_guarded

detailed_placement
check_placement -verbose
# the legalization moves the repair's cells, so the summary estimates the wires again
estimate_parasitics -placement
source $::env(FLOW_DIR)/stage_summary.tcl
