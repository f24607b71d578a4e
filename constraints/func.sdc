# clocks
create_clock -name clk_core -period 6.993 [get_ports clk_core]
create_clock -name clk_smp -period 45.45 [get_ports clk_smp]
create_clock -name clk_mac -period 25.0 [get_ports clk_mac]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -setup 1.364 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.75 [get_clocks clk_mac]
set_clock_uncertainty -setup 1.2 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test pins
# the flow sets flow_test_pins_free before sourcing this file, so that its repairs also see the scan paths
if {![info exists ::flow_test_pins_free]} {
    # functional mode holds scan enable low, so every scan mux selects its functional input
    set_case_analysis 0 [get_ports scan_en]
    # functional mode holds test mode low, so every reset passes through its synchronizer
    set_case_analysis 0 [get_ports test_mode]
}

# environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# sample bus, forwarded with clk_smp and timed at its pin
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay -clock clk_smp -max 20.0 $sample_inputs
set_input_delay -clock clk_smp -min 2.0 $sample_inputs

# seed bus
set seed_inputs [get_ports {seed_valid seed_addr[*] seed_data[*]}]
set core_arrival [at_mean_arrival clk_core]
set_input_delay {*}$core_arrival -max 3.1 $seed_inputs
set_input_delay {*}$core_arrival -min 0.0 $seed_inputs

# decision outputs
set decision_outputs [get_ports {dec_valid dec_data[*] dec_quality[*]}]
set mac_arrival [at_mean_arrival clk_mac]
set_output_delay {*}$mac_arrival -max 12.5 $decision_outputs
set_output_delay {*}$mac_arrival -min 0.0 $decision_outputs

# register ring
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set ring_arrival [at_mean_arrival clk_ring]
set_input_delay {*}$ring_arrival -max 16.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set_output_delay {*}$ring_arrival -max 16.0 [get_ports ring_out]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports ring_out]

# resets
set reset_inputs [get_ports {rst_smp_n rst_core_n rst_mac_n rst_ring_n}]
# every reset pin enters a two-stage synchronizer in each domain it reaches, at the first stage's data input where assertion is synchronized too and at the asynchronous clears elsewhere, so the path is bounded by the fastest period instead of a clock edge
set_max_delay 6.993 -ignore_clock_latency -from $reset_inputs
# no hold check on an asynchronous reset, since the synchronizer absorbs its edges at any time
set_false_path -hold -from $reset_inputs

# scan inputs
set_input_delay {*}$core_arrival 0.0 [get_ports {scan_in[*]}]
# the chain heads lie in several domains and functional mode never shifts, so the scan inputs are bounded like the resets
set_max_delay 6.993 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# no hold check on the scan inputs, which are static in functional mode
set_false_path -hold -from [get_ports {scan_in[*]}]

# clock domain crossings
# the Gray write pointer passes a two-stage synchronizer, and the sample buffers are read on clk_core only behind that pointer, so the bound is one clk_core period
set_max_delay 6.993 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
# no hold check on the sample crossing, since the synchronizer and the pointer order the transfer
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
# the output FIFO's Gray write pointer is synchronized into clk_mac and its words are read only behind that pointer, so the bound is one clk_core period
set_max_delay 6.993 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mac]
# no hold check on the FIFO's write side, since the pointer synchronizer orders the transfer
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mac]
# the output FIFO's Gray read pointer is synchronized back into clk_core, bounded by one clk_core period
set_max_delay 6.993 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_core]
# no hold check on the FIFO's read pointer, since it passes a synchronizer
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_core]
# the ring's request toggle is synchronized into clk_core and its shadow data is held until the acknowledge returns, so the bound is one clk_core period
set_max_delay 6.993 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# no hold check on the ring handshake, since the held data is stable while the toggle is synchronized
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# the core's acknowledge toggle is synchronized back into clk_ring, bounded by one clk_core period
set_max_delay 6.993 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# no hold check on the acknowledge toggle, since it passes a synchronizer
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
