# Sourced by flow/post_cts.tcl once the tree is built, before any repair, after flow/clock_geometry.tcl.
#
# No signal layer crosses a pair of SRAMs from one channel to the next (flow/clock_geometry.tcl).
# The tree builder places its buffers and the clock gates at points of its own tree, legalized
# to either side of a pair, so that a wire between two tree cells on opposite sides runs round
# the pair through the west band. In run signoff-2 the gate u_smp_read.u_word_gate sat north of the pair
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
                lappend ends [clock_geometry::centre $iterm]
                lappend candidates [clock_geometry::centre $iterm]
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
                lappend ends [clock_geometry::centre $iterm]
                lappend candidates [clock_geometry::centre $iterm]
            }
        }
        if {[llength $loads] == 0} {
            return
        }
        lappend candidates [clock_geometry::centroid $loads]
        set here [clock_geometry::centre $out]
        set best $here
        lassign [clock_geometry::total $here $ends] best_cost best_detour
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
            lassign [clock_geometry::total $point $ends] point_cost point_detour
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

    # A tree buffer whose loads lie on both sides of a macro pair drives wires that run round
    # the pair or along it through the west band: in run signoff-3 the level-4 buffer
    # clkbuf_4_15_0_clk_core_regs stood in the west band at the end of the pair
    # u_smp_buf[1]/u_smp_buf[2], with three leaf loads in the channel south of the pair and
    # four north of it, 600 to 1,100 um away, and its leaves' registers were the latest of
    # clk_core. The loads are parted by side (flow/clock_geometry.tcl); the group that costs
    # least in wire from the buffer stays with it, and each other group with more than
    # 1,500 um of wire from it gets a copy of the buffer at its centroid, driven by the
    # buffer's own driver, so that every load keeps its number of stages. Only a buffer
    # driven by another tree buffer is copied: a clock gate's output is weak, and the roots'
    # wires are long whatever their loads. On the tree of run signoff-3, copies for every far
    # group over 200 um (55 copies) raised clk_core insertion at the slow corner from 3.03 to
    # 3.31 ns, and over 800 um (19 copies) left skew at 0.96 ns.
    variable copies 0

    proc copy_sides {inst} {
        variable dbu
        variable block
        variable copies
        set in [$inst findITerm A]
        set out [$inst findITerm X]
        if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} {
            return
        }
        set driver [[$in getNet] getFirstOutput]
        if {$driver eq "NULL" || !([string match clk*buf_* [[$driver getInst] getName]] || [string match delaybuf_* [[$driver getInst] getName]])} {
            return
        }
        set groups [clock_geometry::sides [lmap iterm [[$out getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        if {[llength $groups] < 2} {
            return
        }
        set here [clock_geometry::centre $out]
        set costs [lmap group $groups {lindex [clock_geometry::total $here [lmap iterm $group {clock_geometry::centre $iterm}]] 0}]
        set keep [lsearch -exact $costs [tcl::mathfunc::min {*}$costs]]
        foreach group $groups group_cost $costs index [lsearch -all $costs *] {
            if {$index == $keep || $group_cost <= 1500 * $dbu} {
                continue
            }
            set name "clkbuf_side_${copies}_[$inst getName]"
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            set box [$copy getBBox]
            lassign [clock_geometry::centroid $group] x y
            $copy setLocation [expr {int($x - ([$box xMax] - [$box xMin]) / 2)}] [expr {int($y - ([$box yMax] - [$box yMin]) / 2)}]
            $copy setPlacementStatus PLACED
            set net [odb::dbNet_create $block "${name}_net"]
            $net setSigType CLOCK
            [$copy findITerm A] connect [$in getNet]
            [$copy findITerm X] connect $net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            utl::info FLW 943 "[$inst getName]: [llength $group] loads across a macro go to $name, [format %.0f [expr {$group_cost / double($dbu)}]] um of wire from the buffer"
            incr copies
        }
    }

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match clkbuf_* $name] || [string match delaybuf_* $name]} {
            copy_sides $inst
        }
    }
    utl::info FLW 944 "$copies clock buffers copied to the far side of a macro"
}
