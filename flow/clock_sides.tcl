# Sourced by flow/post_cts.tcl once the tree is built, before any repair.
#
# No signal layer crosses a pair of SRAMs from one channel to the next: Metal2 and Metal4
# are blocked over the macros, and Metal3 and Metal5 run east-west. The tree builder places
# its buffers and the clock gates at points of its own tree, legalized to either side of a
# pair, so that a wire between two tree cells on opposite sides runs round the pair through
# the west band. In run signoff-2 the gate u_smp_read.u_word_gate sat north of the pair
# u_smp_buf[1]/u_smp_buf[2] and its root buffer south of it (0.243 pF on an sg13g2_slgcp_1
# output, 1.23 ns at the slow corner), and the leaf buffer that drives the gate sat south of
# the pair with all its loads north of it: routed clk_core insertion 4.63 ns and skew
# 2.59 ns at the slow corner, against 2.35 ns and 0.39 ns estimated before routing.
#
# Each clock-tree cell (tree buffer or clock gate) with a connection that must run round a
# macro, from the roots down, moves to the one of a few candidate points (where it is, the
# centroid of its loads, its driver, each load) that costs least in wire: Manhattan length
# plus the detour round any macro that lies between the two ends of a connection. It moves
# only where that shortens the detours by 50 um or more; cells without a detour keep the
# tree builder's place. The detailed placement that follows legalizes.

namespace eval clock_sides {
    variable block [ord::get_db_block]
    variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
    variable macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    proc is_tree_cell {inst} {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        return [expr {[string match clkbuf_* $name] || [string match delaybuf_* $name] ||
                      $master eq "sg13g2_slgcp_1" || $master eq "sg13g2_lgcp_1"}]
    }

    # the clock input and output terminals of a tree cell
    proc clock_in {inst} {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        return $iterm
    }
    proc clock_out {inst} {
        set iterm [$inst findITerm GCLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm X]
        }
        return $iterm
    }

    proc centre {iterm} {
        set box [[$iterm getInst] getBBox]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
        }
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # wire from p to q: Manhattan length plus twice the reach east of the west edge of any
    # macro that lies wholly between them in y, since such a wire must pass west of it
    proc cost {p q} {
        variable macros
        lassign $p px py
        lassign $q qx qy
        set low [expr {min($py, $qy)}]
        set high [expr {max($py, $qy)}]
        set west [expr {min($px, $qx)}]
        set detour 0
        foreach macro $macros {
            lassign $macro x0 y0 x1 y1
            if {$y0 >= $low && $y1 <= $high && $west > $x0} {
                set detour [expr {max($detour, 2 * ($west - $x0))}]
            }
        }
        return $detour
    }

    # wire length with detours, and the detours alone
    proc total {point ends} {
        set sum 0
        set detours 0
        foreach end $ends {
            set detour [cost $point $end]
            set sum [expr {$sum + abs([lindex $point 0] - [lindex $end 0]) + abs([lindex $point 1] - [lindex $end 1]) + $detour}]
            set detours [expr {$detours + $detour}]
        }
        return [list $sum $detours]
    }

    variable moved 0
    variable saved 0

    proc visit {inst} {
        variable dbu
        variable moved
        variable saved
        set in [clock_in $inst]
        set out [clock_out $inst]
        if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} {
            return
        }
        set ends {}
        set candidates {}
        foreach iterm [[$in getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                lappend ends [centre $iterm]
                lappend candidates [centre $iterm]
            }
        }
        foreach bterm [[$in getNet] getBTerms] {
            set box [$bterm getBBox]
            lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set loads {}
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
                lappend ends [centre $iterm]
                lappend candidates [centre $iterm]
            }
        }
        if {[llength $loads] == 0} {
            return
        }
        set sx 0
        set sy 0
        foreach iterm $loads {
            lassign [centre $iterm] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        lappend candidates [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
        set here [centre $out]
        set best $here
        lassign [total $here $ends] best_cost best_detour
        set now_cost $best_cost
        set now_detour $best_detour
        if {$now_detour == 0} {
            # no connection of this cell runs round a macro: the tree builder's place stands
            foreach iterm $loads {
                if {[is_tree_cell [$iterm getInst]]} {
                    visit [$iterm getInst]
                }
            }
            return
        }
        foreach point $candidates {
            lassign [total $point $ends] point_cost point_detour
            if {$point_cost < $best_cost} {
                set best $point
                set best_cost $point_cost
                set best_detour $point_detour
            }
        }
        # move only where the detours shrink by at least 50 um and the wire as a whole shrinks
        if {$now_detour - $best_detour > 50 * $dbu && $best_cost < $now_cost} {
            set box [$inst getBBox]
            set x [expr {[lindex $best 0] - ([$box xMax] - [$box xMin]) / 2}]
            set y [expr {[lindex $best 1] - ([$box yMax] - [$box yMin]) / 2}]
            utl::info FLW 941 "[$inst getName] moved: wire [format %.0f [expr {$now_cost / double($dbu)}]] to [format %.0f [expr {$best_cost / double($dbu)}]] um"
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
            incr moved
            set saved [expr {$saved + ($now_cost - $best_cost) / double($dbu)}]
        }
        # then the tree cells that this one drives, with this one where it now stands
        foreach iterm $loads {
            if {[is_tree_cell [$iterm getInst]]} {
                visit [$iterm getInst]
            }
        }
    }

    # roots: tree cells not driven by another tree cell
    foreach inst [$block getInsts] {
        if {![is_tree_cell $inst]} {
            continue
        }
        set in [clock_in $inst]
        if {$in eq "NULL" || [$in getNet] eq "NULL"} {
            continue
        }
        set rooted 1
        foreach iterm [[$in getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [is_tree_cell [$iterm getInst]]} {
                set rooted 0
            }
        }
        if {$rooted} {
            visit $inst
        }
    }
    utl::info FLW 942 "$moved clock tree cells moved, [format %.0f $saved] um of clock wire saved by the estimate with detours"
}
