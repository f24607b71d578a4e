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

# resets
# the tester holds every reset pin inactive for the whole shift, so with the synchronizers bypassed no reset pin of a flop can change here
set_case_analysis 1 [get_ports {rst_smp_n rst_core_n rst_mac_n rst_ring_n}]

# environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set domains {clk_core clk_smp clk_mac clk_ring}
foreach clock $domains {
    set arrival($clock) [at_mean_arrival $clock]
}

# scan chains
# a chain may begin or end in any domain (chain 0 begins on clk_smp, chain 7 ends on clk_mac), and the tester
# sees each domain at its own insertion delay, so every scan port counts from the clock of the flop behind it
foreach clock $domains {
    foreach register [all_registers -clock $clock -cells] {
        set register_clock([get_full_name $register]) $clock
    }
}
foreach port [get_ports {scan_in[*]}] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set owner [get_full_name [get_cells -of_objects $pin]]
        if {[info exists register_clock($owner)]} {
            set clock $register_clock($owner)
            set_input_delay {*}$arrival($clock) -max 10.0 $port
            set_input_delay {*}$arrival($clock) -min 2.0 $port
            break
        }
    }
}
foreach port [get_ports {scan_out[*]}] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        set owner [get_full_name [get_cells -of_objects $pin]]
        if {[info exists register_clock($owner)]} {
            set clock $register_clock($owner)
            set_output_delay {*}$arrival($clock) -max 10.0 $port
            set_output_delay {*}$arrival($clock) -min 0.0 $port
            break
        }
    }
}

# functional ports keep their budgets, all counted from the mean clock arrival since the tester drives every clock
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$arrival(clk_smp) -max 20.0 $sample_inputs
set_input_delay {*}$arrival(clk_smp) -min 2.0 $sample_inputs

set seed_inputs [get_ports {seed_valid seed_addr[*] seed_data[*]}]
set_input_delay {*}$arrival(clk_core) -max 3.1 $seed_inputs
set_input_delay {*}$arrival(clk_core) -min 0.0 $seed_inputs

set decision_outputs [get_ports {dec_valid dec_data[*] dec_quality[*]}]
set_output_delay {*}$arrival(clk_mac) -max 12.5 $decision_outputs
set_output_delay {*}$arrival(clk_mac) -min 0.0 $decision_outputs

set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$arrival(clk_ring) -max 16.0 $ring_inputs
set_input_delay {*}$arrival(clk_ring) -min 0.0 $ring_inputs
set_output_delay {*}$arrival(clk_ring) -max 16.0 [get_ports ring_out]
set_output_delay {*}$arrival(clk_ring) -min 0.0 [get_ports ring_out]

# crossing receivers
set crossing_receivers {
    clk_smp {u_smp_read.u_count_sync.first_stage*/D}
    clk_core {u_out.u_write_gray_sync.first_stage*/D u_ring.u_acknowledge_sync.first_stage*/D u_out.dec_data*/D u_out.dec_quality*/D}
    clk_mac {u_out.u_read_gray_sync.first_stage*/D}
    clk_ring {u_ring.u_request_sync.first_stage*/D u_ring.config_word*/D}
}
foreach {source receivers} $crossing_receivers {
    # every flop here is a scan flop that ignores D while scan_en is high, but the library's hold arc on D does not
    # depend on SCE, so case analysis leaves it in. Only the paths from the other domain into these D pins lose hold,
    # so SCD, every chain link and every lockup latch keep their checks, and setup keeps the 40 ns bound.
    set_false_path -hold -from [get_clocks $source] -to [get_pins $receivers]
}
