# placed timing at the slow corner before and after one setup repair, judged on a copy of the placed database
read_db $::env(PLACED_ODB)
set ::env(CORNERS) slow
define_corners slow
read_liberty -corner slow $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
read_sdc $::env(PLACED_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
estimate_parasitics -placement

puts "placed, before repair"
report_worst_slack -max -digits 3
report_tns -digits 1
report_worst_slack -min -digits 3

repair_timing -setup -max_passes 50
detailed_placement
estimate_parasitics -placement

puts "placed, after setup repair and legalization"
report_worst_slack -max -digits 3
report_tns -digits 1
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 2
write_db $::env(TIMED_ODB)
