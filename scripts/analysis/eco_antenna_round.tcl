# The ECO stage's antenna round on a routed database: does the detailed router accept the
# guides after repair_antennas -allow_congestion?
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
global_route -start_incremental
global_route -end_incremental -congestion_iterations 10 -allow_congestion
puts "ANTENNA before: [check_antennas]"
repair_antennas -ratio_margin 30 -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/antenna_round_drc.rpt -verbose 1 -droute_end_iter 40]
detailed_route {*}$route_args
puts "ANTENNA after: [check_antennas]"
