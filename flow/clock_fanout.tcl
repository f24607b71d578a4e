# Sourced by flow/post_cts.tcl once the tree is built, before any repair, after flow/clock_geometry.tcl.
#
# The Liberty fanout limit of 8 binds clock nets too. The tree builder inserts no buffer on an
# H-tree segment shorter than the distance between buffers, so that on a small gated tree the
# root buffer drove its 32 leaf buffers directly: fanout 32 on the root buffers of
# u_fwht1.u_unit_gate, u_fwht2.u_unit_gate, u_fwht2.capture_clock and u_regen.shift_clock
# (run signoff-2). Such loads are split by halving along the longer side of their bounding box
# until each group has at most 8 loads, and each group gets a buffer of the tree's own cell at
# its centroid; every load of the net gains the same one stage, so the subtree stays balanced.

namespace eval clock_fanout {
    variable limit 8
    variable block [ord::get_db_block]
    variable master [[ord::get_db] findMaster sg13g2_buf_16]
    variable added 0

    proc split {inst} {
        variable limit
        variable block
        variable master
        variable added
        set out [$inst findITerm X]
        if {$out eq "NULL"} {
            set out [$inst findITerm GCLK]
        }
        set net [$out getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= $limit} {
            return 0
        }
        set groups [clock_geometry::halve $loads $limit 1e9]
        set index 0
        foreach group $groups {
            lassign [clock_geometry::centroid $group] sx sy
            set name "clkbuf_split_${index}_[$net getName]"
            set buffer [odb::dbInst_create $block $master $name]
            set box [$buffer getBBox]
            $buffer setLocation [expr {$sx - ([$box xMax] - [$box xMin]) / 2}] \
                [expr {$sy - ([$box yMax] - [$box yMin]) / 2}]
            $buffer setPlacementStatus PLACED
            set leaf [odb::dbNet_create $block "${name}_net"]
            $leaf setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $leaf
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $leaf
            }
            incr index
            incr added
        }
        utl::info FLW 951 "[$inst getName]: [llength $loads] loads split over [llength $groups] buffers"
        # the driver may still exceed the limit when there were more than 64 loads
        split $inst
        return 1
    }

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match clkbuf_* $name] || [string match delaybuf_* $name]} {
            split $inst
        }
    }
    utl::info FLW 952 "$added clock buffers added for the fanout limit of $limit"
}
