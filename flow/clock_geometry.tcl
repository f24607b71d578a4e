# Geometry of clock wires among the macros, shared by flow/clock_gate_clone.tcl (before the
# tree) and flow/clock_sides.tcl and flow/clock_fanout.tcl (after it).
#
# No signal layer crosses a pair of SRAMs from one channel to the next: Metal2 and Metal4
# are blocked over the macros, and Metal3 and Metal5 run east-west. A wire between points on
# opposite sides of a pair therefore runs round the pair through the west band.

namespace eval clock_geometry {
    variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
    variable macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # centre of a terminal: of the pin on a macro, of the cell otherwise
    proc centre {iterm} {
        set box [[$iterm getInst] getBBox]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
        }
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    proc centroid {iterms} {
        set sx 0
        set sy 0
        foreach iterm $iterms {
            lassign [centre $iterm] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
    }

    # detour of a wire from p to q: twice the reach east of the west edge of any macro that
    # lies wholly between them in y, since such a wire must pass west of it
    proc detour {p q} {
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

    # wire length from a point to each of some ends, detours included, and the detours alone
    proc total {point ends} {
        set sum 0
        set detours 0
        foreach end $ends {
            set detour [detour $point $end]
            set sum [expr {$sum + abs([lindex $point 0] - [lindex $end 0]) + abs([lindex $point 1] - [lindex $end 1]) + $detour}]
            set detours [expr {$detours + $detour}]
        }
        return [list $sum $detours]
    }

    # terminals in groups such that no macro lies between any two terminals of one group
    proc sides {iterms} {
        set groups {}
        foreach iterm $iterms {
            set point [centre $iterm]
            set joined 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                if {[detour [centre [lindex $groups $i 0]] $point] == 0} {
                    lset groups $i end+1 $iterm
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend groups [list $iterm]
            }
        }
        return $groups
    }

    # terminals halved along the longer side of their bounding box while a group has more
    # than `count` terminals or spans more than `span` um
    proc halve {iterms count span} {
        variable dbu
        set xs [lmap iterm $iterms {lindex [centre $iterm] 0}]
        set ys [lmap iterm $iterms {lindex [centre $iterm] 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $iterms] < 2 || ([llength $iterms] <= $count && max($width, $height) <= $span * $dbu)} {
            return [list $iterms]
        }
        set wide [expr {$width >= $height}]
        set keyed {}
        foreach iterm $iterms x $xs y $ys {
            lappend keyed [list [expr {$wide ? $x : $y}] [expr {$wide ? $y : $x}] $iterm]
        }
        # lsort is stable: by the cross coordinate first, then by the long one
        set sorted [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
        set half [expr {[llength $sorted] / 2}]
        return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $count $span] [halve [lrange $sorted $half end] $count $span]]
    }
}
