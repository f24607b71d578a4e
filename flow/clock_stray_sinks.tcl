# Sourced by flow/post_cts.tcl once the tree is built, after flow/clock_fanout.tcl and before
# the legalization and the repairs.
#
# The tree builder hangs some registers straight on a branch net of the tree, beside the leaf
# buffers that the branch drives and up to several hundred um from the branch's buffer, and the
# clock slew at such a register can exceed the sign-off's limit. Every register clock pin whose
# estimated slew at the slow corner exceeds 0.2 ns gets a buffer of the tree's own cell right
# next to it, which then drives that pin alone: the pin gets a sharp edge from a short wire, and
# the long wire ends at a buffer input, as a leaf buffer's does. The register gains one buffer
# stage, as the registers under the leaf buffers have, and the repairs that follow see the new
# arrivals.

namespace eval clock_stray_sinks {
    # well above the leaf clusters' estimated slews (under 0.12 ns at slow) and well below
    # what a branch net gives a register at its far end
    variable limit 0.2
    variable master sg13g2_buf_16

    proc pin_slew {pin} {
        set slew 0.0
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {![string is double -strict $value]} {
                error "clock_stray_sinks: no $property at [get_full_name $pin]: $value"
            }
            set slew [expr {max($slew, $value)}]
        }
        return $slew
    }

    proc run {} {
        variable limit
        variable master
        set block [ord::get_db_block]
        set units [$block getDbUnitsPerMicron]
        estimate_parasitics -placement
        set stray {}
        foreach pin [all_registers -clock_pins] {
            set slew [pin_slew $pin]
            if {$slew > $limit} {
                lappend stray [list [get_full_name $pin] $slew]
            }
        }
        set added 0
        foreach entry $stray {
            lassign $entry name slew
            set pin [get_pins $name]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {[$net getSigType] ne "CLOCK"} {
                error "clock_stray_sinks: the clock pin $name is on [$net getName], which is no clock net"
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            set buffer [insert_buffer -buffer_cell $master -load_pins $pin -location [list $x $y] \
                -buffer_name [format "clkstray_%d" $added] -net_name [format "clkstraynet_%d" $added]]
            set new_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            $new_net setSigType CLOCK
            utl::info FLW 912 [format "clock pin %s: %.3f ns estimated at slow on %s; buffer %s at (%.1f, %.1f)" \
                $name $slew [$net getName] [get_full_name $buffer] $x $y]
            incr added
        }
        utl::info FLW 912 "clock pins over [format %.2f $limit] ns of estimated slew: $added, each given a buffer"
        return $added
    }
}
clock_stray_sinks::run
