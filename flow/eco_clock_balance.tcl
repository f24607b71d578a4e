# Clock sink balance for the ECO round (flow/eco.tcl), on its extracted timing at the slow corner.
#
# The tree builder reaches the SRAM clock pins and the clock gates through chains of delay
# buffers (delaybuf_*) sized on its own estimate, and the routed clk_core of run signoff-23 came
# out with 0.653 ns between its earliest and its latest sink at slow with maximum RC, against the
# requirements' 0.6 ns: the read clock of u_smp_buf[2] six delay buffers below its leaf buffer at
# 2.394 ns, the registers behind one clone of u_smp_read's word gate at 2.36 ns, and the registers
# behind u_comb1's chip gates at 1.741 ns. The same late SRAM clocks set the hold of the SRAM
# inputs (u_tap_bank[1] clocked 0.18 ns after the register that drives A_DIN[53] at fast).
#
# A sink group is an SRAM clock pin, a clock gate's clock pin with the registers of its gated
# tree, or an ungated register. A group moves one tree buffer earlier by taking its entry pin
# from the buffer's output net to the buffer's input net; the buffer goes when nothing is left
# on its output. A group moves later by a buffer of the tree's cell in front of its entry pin.
#  1. Each SRAM clock pin that arrives more than half a buffer after the median register of its
#     clock moves earlier, a buffer at a time, as the design review asks of the SRAM clocks.
#  2. While the sinks of a clock spread over more than ::eco_clock_balance::target, the groups
#     beyond the earliest sink plus the target move one buffer earlier, where their earliest sink
#     stays at or after the clock's earliest; then the groups before the latest sink less the
#     target move one buffer later, where their latest sink stays at or before the clock's latest.
# Times are the session's: extracted, slow corner, maximum RC and the constraints' 5% late
# derate, so that 0.6 ns in the requirements' terms reads about 0.63 ns here. The target of
# 0.5 ns leaves about 0.1 ns for the routes that the ECO round draws again.
namespace eval eco_clock_balance {
    variable target 0.5
    variable rounds 4
    # a tree buffer moves a group only where the entry pin lies within this distance of it, so
    # that no sink is hung on a far branch net (flow/clock_stray_sinks.tcl)
    variable reach 200.0
    variable master sg13g2_buf_16
    variable added 0
    # at most this many new buffers in all, so that a fault cannot fill the core with them
    variable most_added 40

    # the clock edges that a sink's setup checks name, from its Liberty cell
    variable edges {}
    proc active_edges {pin} {
        variable edges
        set cell [sta::Instance_liberty_cell [sta::Pin_instance $pin]]
        set port [sta::Pin_liberty_port $pin]
        set key "[sta::LibertyCell_name $cell]/[sta::LibertyPort_name $port]"
        if {![dict exists $edges $key]} {
            set found {}
            foreach arcs [sta::LibertyCell_timing_arc_sets $cell] {
                if {[sta::TimingArcSet_from $arcs] eq $port && [sta::TimingArcSet_role $arcs] eq "setup"} {
                    foreach arc [sta::TimingArcSet_timing_arcs $arcs] {
                        lappend found [sta::TimingArc_from_edge_name $arc]
                    }
                }
            }
            dict set edges $key [lsort -unique $found]
        }
        return [dict get $edges $key]
    }

    # clock latency of a sink in ns: the latest arrival on its active edge less that edge's time at
    # the clock source, as the project's clock-tree check measures it
    proc arrival {pin} {
        set vertex [lindex [sta::Pin_vertices $pin] 0]
        set value -1e30
        foreach edge [active_edges $pin] {
            set paths [sta::Vertex_path_iterator $vertex $edge max]
            while {[sta::VertexPathIterator_has_next $paths]} {
                set path [sta::VertexPathIterator_next $paths]
                set start [sta::Path_start_path $path]
                set value [expr {max($value, ([sta::Path_arrival $path] - [sta::Path_arrival $start]) * 1e9)}]
            }
            sta::VertexPathIterator_finish $paths
        }
        if {$value < -1e20} {
            error "eco_clock_balance: no clock arrival on the active edge at [get_full_name $pin]"
        }
        return $value
    }

    # delay of a tree buffer in ns, its output's latest rising arrival less its input's
    proc buffer_delay {input output} {
        set a [get_property $input arrival_max_rise]
        set b [get_property $output arrival_max_rise]
        if {![string is double -strict $a] || ![string is double -strict $b]} {
            error "eco_clock_balance: no arrival at [get_full_name $input] or [get_full_name $output]"
        }
        return [expr {$b - $a}]
    }

    proc driver_of {pin} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        return [get_pins -quiet -of_objects $net -filter "direction == output"]
    }

    proc is_tree_buffer {cell} {
        set name [get_full_name $cell]
        return [expr {[string match clkbuf_* $name] || [string match delaybuf_* $name] ||
                      [string match clkstray_* $name] || [string match eco_clock_delay_* $name]}]
    }

    proc is_gate {cell} {
        return [string match sg13g2_*lgcp_* [get_property $cell ref_name]]
    }

    # entry pin of each sink: the clock pin of the clock gate above its gated tree, or the sink
    proc entry_of {pin} {
        set current $pin
        while {1} {
            set driver [driver_of $current]
            if {[llength $driver] != 1} {
                return $pin
            }
            set cell [get_cells -of_objects $driver]
            if {[is_gate $cell]} {
                return [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
            }
            if {![is_tree_buffer $cell]} {
                return $pin
            }
            set current [get_pins -of_objects $cell -filter "direction == input"]
            if {[llength $current] != 1} {
                return $pin
            }
        }
    }

    # groups of one clock: entry name -> {earliest latest sinks}, and the clock's register arrivals
    proc groups {clock} {
        set groups {}
        set registers {}
        foreach pin [sta::find_register_clk_pins [get_clocks $clock] rise_fall 1 1] {
            set clocks [lmap c [get_property $pin clocks] {get_name $c}]
            if {[lsearch -exact $clocks $clock] < 0} {
                continue
            }
            set a [arrival $pin]
            set sram [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
            if {!$sram} {
                lappend registers $a
            }
            set entry [get_full_name [entry_of $pin]]
            if {[dict exists $groups $entry]} {
                lassign [dict get $groups $entry] lo hi count
                dict set groups $entry [list [expr {min($lo, $a)}] [expr {max($hi, $a)}] [incr count]]
            } else {
                dict set groups $entry [list $a $a 1]
            }
        }
        return [list $groups $registers]
    }

    proc spread {groups} {
        set lo 1e30
        set hi -1e30
        dict for {entry value} $groups {
            set lo [expr {min($lo, [lindex $value 0])}]
            set hi [expr {max($hi, [lindex $value 1])}]
        }
        return [list $lo $hi]
    }

    proc distance {pin cell} {
        set block [ord::get_db_block]
        set a [[sta::sta_to_db_pin $pin] getBBox]
        set b [[sta::sta_to_db_inst $cell] getBBox]
        set units [$block getDbUnitsPerMicron]
        return [expr {(abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2.0 +
                       abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2.0) / $units}]
    }

    # the tree buffer right above an entry pin and its delay, or {} where the group cannot move earlier
    proc earlier_step {entry} {
        variable reach
        set pin [get_pins $entry]
        set driver [driver_of $pin]
        if {[llength $driver] != 1} {
            return {}
        }
        set cell [get_cells -of_objects $driver]
        if {![is_tree_buffer $cell] || [distance $pin $cell] > $reach} {
            return {}
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $input] != 1 || [get_nets -quiet -of_objects $input] eq ""} {
            return {}
        }
        return [list $cell [buffer_delay $input $driver]]
    }

    proc move_earlier {entry cell reason} {
        set pin [get_pins $entry]
        set out_net [get_nets -of_objects $pin]
        set in_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        set name [get_full_name $cell]
        disconnect_pin $out_net $pin
        connect_pin $in_net $pin
        set left [get_pins -quiet -of_objects $out_net -filter "direction == input"]
        if {$left eq ""} {
            delete_instance $cell
            delete_net $out_net
            set name "$name, taken out"
        }
        utl::info FLW 974 "ECO clock balance: $entry moves above $name ($reason)"
    }

    proc move_later {entry reason} {
        variable master
        variable added
        set pin [get_pins $entry]
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        # beside the entry pin; the legalization moves the buffer into the nearest free row
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set buffer [insert_buffer -buffer_cell $master -load_pins $pin -location [list $x $y] \
            -buffer_name [format "eco_clock_delay_%d" $added] -net_name [format "eco_clock_delay_net_%d" $added]]
        [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
        incr added
        utl::info FLW 974 "ECO clock balance: $entry behind a new buffer [get_full_name $buffer] ($reason)"
    }

    proc report {label} {
        foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
            lassign [groups $clock] groups registers
            if {[dict size $groups] == 0} {
                continue
            }
            lassign [spread $groups] lo hi
            set srams {}
            dict for {entry value} $groups {
                if {[string match */?_CLK $entry]} {
                    lappend srams [format "%.3f" [lindex $value 1]]
                }
            }
            utl::info FLW 974 [format "ECO clock sinks (%s): %s earliest %.3f ns, latest %.3f ns, spread %.3f ns at slow; SRAM clock pins %s" \
                $label $clock $lo $hi [expr {$hi - $lo}] [expr {$srams eq "" ? "none" : [join [lsort -real $srams] " "]}]]
        }
    }

    proc median {values} {
        set sorted [lsort -real $values]
        return [lindex $sorted [expr {[llength $sorted] / 2}]]
    }

    proc run {} {
        variable target
        variable rounds
        report before
        set moves 0
        # 1. SRAM clock pins to the median register of their clock
        foreach clock [lmap c [all_clocks] {get_name $c}] {
            for {set round 1} {$round <= $rounds} {incr round} {
                lassign [groups $clock] groups registers
                if {[llength $registers] == 0} {
                    break
                }
                set middle [median $registers]
                set moved 0
                dict for {entry value} $groups {
                    set cell [get_cells -of_objects [get_pins $entry]]
                    if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
                        continue
                    }
                    set step [earlier_step $entry]
                    if {$step eq ""} {
                        continue
                    }
                    lassign $step buffer delay
                    if {[lindex $value 1] - $delay / 2.0 > $middle} {
                        move_earlier $entry $buffer [format "%s SRAM clock %.3f ns, median register %.3f ns" $clock [lindex $value 1] $middle]
                        incr moved
                    }
                }
                incr moves $moved
                if {$moved == 0} {
                    break
                }
            }
        }
        # 2. the spread of each clock
        foreach clock [lmap c [all_clocks] {get_name $c}] {
            for {set round 1} {$round <= $rounds} {incr round} {
                lassign [groups $clock] groups registers
                lassign [spread $groups] lo hi
                if {$hi - $lo <= $target} {
                    break
                }
                set moved 0
                dict for {entry value} $groups {
                    lassign $value first last
                    if {$last <= $lo + $target} {
                        continue
                    }
                    set step [earlier_step $entry]
                    if {$step eq ""} {
                        utl::info FLW 974 [format "ECO clock balance: %s (%.3f ns) has no tree buffer within reach to move above" $entry $last]
                        continue
                    }
                    lassign $step buffer delay
                    if {$first - $delay >= $lo} {
                        move_earlier $entry $buffer [format "%s group latest %.3f ns, earliest sink %.3f ns" $clock $last $lo]
                        incr moved
                    }
                }
                lassign [groups $clock] groups registers
                lassign [spread $groups] lo hi
                if {$hi - $lo > $target} {
                    # about one buffer of the tree's cell at slow, as the delay buffers read here
                    set delay 0.1
                    dict for {entry value} $groups {
                        lassign $value first last
                        if {$first < $hi - $target && $last + $delay <= $hi} {
                            if {$::eco_clock_balance::added >= $::eco_clock_balance::most_added} {
                                utl::warn FLW 974 "ECO clock balance: $entry left early, $::eco_clock_balance::most_added new buffers already"
                                continue
                            }
                            move_later $entry [format "%s group earliest %.3f ns, latest sink %.3f ns" $clock $first $hi]
                            incr moved
                        }
                    }
                }
                incr moves $moved
                if {$moved == 0} {
                    break
                }
            }
        }
        report after
        return $moves
    }
}
