# clocks
# the tester drives all four clock pins from one 25 MHz source, so the domains are timed together here
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_mac -period 40.0 [get_ports clk_mac]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test pins
# shift mode holds scan enable high, so every scan mux selects its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode holds test mode high, so every reset pin bypasses its synchronizer
set_case_analysis 1 [get_ports test_mode]

# environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]

# scan chains
set_input_delay {*}$core_arrival -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 2.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]

# functional ports keep their budgets, all counted from the mean clock arrival since the tester drives every clock
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set sample_arrival [at_mean_arrival clk_smp]
set_input_delay {*}$sample_arrival -max 20.0 $sample_inputs
set_input_delay {*}$sample_arrival -min 2.0 $sample_inputs

set seed_inputs [get_ports {seed_valid seed_addr[*] seed_data[*]}]
set_input_delay {*}$core_arrival -max 3.1 $seed_inputs
set_input_delay {*}$core_arrival -min 0.0 $seed_inputs

set decision_outputs [get_ports {dec_valid dec_data[*] dec_quality[*]}]
set mac_arrival [at_mean_arrival clk_mac]
set_output_delay {*}$mac_arrival -max 12.5 $decision_outputs
set_output_delay {*}$mac_arrival -min 0.0 $decision_outputs

set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set ring_arrival [at_mean_arrival clk_ring]
set_input_delay {*}$ring_arrival -max 16.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set_output_delay {*}$ring_arrival -max 16.0 [get_ports ring_out]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports ring_out]

# resets
set reset_inputs [get_ports {rst_smp_n rst_core_n rst_mac_n rst_ring_n}]
# the tester holds the resets inactive while shifting, and they reach the registers directly, so the path is bounded by the fastest functional period instead of a clock edge
set_max_delay 6.993 -ignore_clock_latency -from $reset_inputs
# no hold check on a reset that stays inactive for the whole shift
set_false_path -hold -from $reset_inputs
