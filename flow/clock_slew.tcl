# Clock slew at the registers' clock pins at the typical corner (1.2 V, 25 C), where the
# sign-off judges it (at most 150 ps), with the worst pins and the geometry of their clock nets:
# the driving tree cell, its distance to the pin, the net's fanout and pin span. Run standalone
# (openroad -exit -no_init), since the flow's sessions hold the slow and fast corners only; the
# ECO round (flow/eco.tcl) runs it on its routed database and repairs the nets that it lists.
#   SLEW_ODB       database to read
#   SLEW_SDC       constraints
#   SLEW_EXTRACT   1: extract the routed wires with the kit's rules, as the ECO round does;
#                  otherwise the wires are estimated from placement
#   SLEW_TARGET_PS clock nets with a register clock pin above this go to SLEW_LIST (default 150)
#   SLEW_LIST      file to write those nets to, one a line: the net's database name, its worst
#                  pin's slew in ps and that pin, separated by tabs (optional)
#   SLEW_WORST     pins to print (default 20)
# The last line is "CLOCK SLEW worst W ps, N pins over T ps, M nets" or, where it cannot time the
# database, "CLOCK SLEW FAIL", with a non-zero exit.
proc give_up {message} {
    puts "FAIL $message"
    puts "CLOCK SLEW FAIL"
    exit 1
}
foreach name {SLEW_ODB SLEW_SDC FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set worst_count [expr {[info exists ::env(SLEW_WORST)] ? $::env(SLEW_WORST) : 20}]
set target_ps [expr {[info exists ::env(SLEW_TARGET_PS)] ? double($::env(SLEW_TARGET_PS)) : 150.0}]
if {[catch {read_db $::env(SLEW_ODB)} message]} {
    give_up "database $::env(SLEW_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "database $::env(SLEW_ODB) holds no block"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set libraries [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [[$inst getMaster] getName] 1
    }
}
foreach master [dict keys $macros] {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        give_up "library $library: $message"
    }
}
if {[catch {read_sdc $::env(SLEW_SDC)} message]} {
    give_up "constraints $::env(SLEW_SDC): $message"
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SLEW_EXTRACT)] && $::env(SLEW_EXTRACT) eq "1"} {
    # the extraction reaches the timer only through a SPEF file, as in flow/parasitics.tcl
    set spef [file rootname $::env(SLEW_ODB)]_clock_slew.spef
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
        give_up "extraction: $message"
    }
    write_spef $spef
    if {[catch {read_spef $spef} message]} {
        give_up "parasitics $spef: $message"
    }
    file delete $spef
    set parasitics "extracted with the kit's rules"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock slew at typ_1p20V_25C, parasitics $parasitics, [file tail $::env(SLEW_ODB)]"

set units [$block getDbUnitsPerMicron]
proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}
proc pin_slew {pin} {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value]} {
            give_up "no $property at [get_full_name $pin]: $value"
        }
        set slew [expr {max($slew, $value)}]
    }
    return $slew
}
set rows {}
foreach pin [all_registers -clock_pins] {
    lappend rows [list [pin_slew $pin] [get_full_name $pin]]
}
if {[llength $rows] == 0} {
    give_up "no register clock pins"
}
set rows [lsort -real -decreasing -index 0 $rows]
set over {}
set over_pins 0
foreach row $rows {
    lassign $row slew name
    if {$slew * 1e3 <= $target_ps} {
        break
    }
    incr over_pins
    set net [[sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]] getName]
    if {![dict exists $over $net]} {
        dict set over $net [format "%.1f\t%s" [expr {$slew * 1e3}] $name]
    }
}
puts [format "%d register clock pins, worst %.1f ps" [llength $rows] [expr {[lindex $rows 0 0] * 1e3}]]
foreach row [lrange $rows 0 [expr {$worst_count - 1}]] {
    lassign $row slew name
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set sink_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set db_net [sta::sta_to_db_net $net]
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    set box [$db_net getTermBBox]
    set span [format "%.0fx%.0f um" [expr {[$box dx] / double($units)}] [expr {[$box dy] / double($units)}]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_text "no driving cell"
    set distance 0
    if {$driver ne ""} {
        set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        lassign [inst_xy $driver_inst] dx dy
        lassign [inst_xy $sink_inst] sx sy
        set distance [expr {abs($dx - $sx) + abs($dy - $sy)}]
        set driver_text [format "driver %s %s (slew %.1f ps)" [$driver_inst getName] [[$driver_inst getMaster] getName] \
            [expr {1e3 * [pin_slew $driver]}]]
    }
    puts [format "%6.1f ps %s (%s) net %s fanout %d span %s; %s, %.0f um from the pin" \
        [expr {$slew * 1e3}] $name [[$sink_inst getMaster] getName] [get_full_name $net] $fanout $span \
        $driver_text $distance]
}
if {[info exists ::env(SLEW_LIST)] && $::env(SLEW_LIST) ne ""} {
    set channel [open $::env(SLEW_LIST) w]
    dict for {net text} $over {
        puts $channel "$net\t$text"
    }
    close $channel
}
puts [format "CLOCK SLEW worst %.1f ps, %d pins over %.1f ps, %d nets" [expr {[lindex $rows 0 0] * 1e3}] $over_pins \
    $target_ps [dict size $over]]
