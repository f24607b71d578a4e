set ::flow_test_pins_free 1
source $::env(FUNC_SDC)

# test pins
# the flow leaves scan enable and test mode free, so that repair also sees the scan paths
set_input_delay {*}$core_arrival 0.0 [get_ports {scan_en test_mode}]
set_output_delay {*}$core_arrival 0.0 [get_ports {scan_out[*]}]
# scan enable and test mode reach registers of every domain and change only between modes, so they are bounded like the resets
set_max_delay 6.993 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# no hold check on scan enable and test mode, which are static within a mode
set_false_path -hold -from [get_ports {scan_en test_mode}]
# scan outputs are read only while shifting, when shift.sdc gives them the tester's budget
set_max_delay 6.993 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# no hold check on the scan outputs here, for the same reason
set_false_path -hold -to [get_ports {scan_out[*]}]
