# SRAM clock arrivals against the registers that their read data reach: the ECO stage's
# opening (routed database, extraction at each corner), then for each SRAM clock pin its
# arrival at slow, the chain of tree cells that drive it, and the clock arrival of the
# registers at the worst endpoints of its read paths.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
extract_corner_parasitics $::env(RESULTS_DIR)/analysis_sram_clock
report_worst_slack -max -digits 3
set block [ord::get_db_block]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e6} {
        continue
    }
    puts [format "SRAMCLK %-45s arrival %.3f" $name $arrival]
    # driver chain
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 3} {incr depth} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$drivers eq ""} { puts "   port [get_full_name $net]"; break }
        set cell [get_cells -of_objects $drivers]
        set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
        set loc [[$block findInst [get_full_name $cell]] getLocation]
        puts [format "   %-28s %-18s fanout %3d out %.3f at %s" [get_full_name $cell] [get_property $cell ref_name] $fanout \
            [get_property $drivers arrival_max_rise] $loc]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} { break }
        set net [get_nets -of_objects $inputs]
    }
    # worst read paths from this SRAM
    set macro [get_cells -of_objects $pin]
    foreach path [find_timing_paths -from $macro -path_delay max -group_path_count 3 -endpoint_path_count 1] {
        puts [format "   read path to %-50s slack %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach path [find_timing_paths -to $macro -path_delay min -group_path_count 2 -endpoint_path_count 1] {
        puts [format "   hold into %-50s slack %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach path [find_timing_paths -to $macro -path_delay max -group_path_count 2 -endpoint_path_count 1] {
        puts [format "   setup into %-50s slack %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}
