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
detailed_placement

estimate_parasitics -placement
repair_timing_helper

# Setup repair strings rebuffer cells one after another, each the only load of the one
# before it, and then fails on that path: 283 such cells cost 0.4 ns of worst slack after
# the tree (run route-2). They are removed, and a second repair only resizes and swaps.
set serial_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net == "NULL" || [llength [$net getITerms]] != 2} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver != "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            lappend serial_buffers [$inst getName]
        }
    }
}
utl::info FLW 921 "[llength $serial_buffers] rebuffer cells driven only by another rebuffer cell"
if {[llength $serial_buffers] > 0} {
    remove_buffers {*}$serial_buffers
    estimate_parasitics -placement
    repair_timing_helper -skip_buffering
}

detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/stage_summary.tcl
