# Figures of the ECO round's result with the func constraints, in a session of its own since
# the ECO round ends with hold timed as in the shift mode. Run by 'make eco' after flow/eco.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
# extraction read at each corner as the sign-off reads it (flow/parasitics.tcl)
extract_corner_parasitics $::env(RESULTS_DIR)/5_5_eco_report
utl::info FLW 971 [format "ECO result, func: setup worst %.3f ns, %d endpoints; hold worst %.3f ns, %d endpoints; slew %d, capacitance %d" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
utl::info FLW 972 "ECO result: [check_antennas] nets break an antenna rule"
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
