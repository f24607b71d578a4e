# Sourced before the clock tree (PRE_CTS_TCL): clock gates are cloned by region.
#
# Synthesis gives one clock gate to each enable, and the tree builder hangs each gate on a
# leaf of its domain's tree and builds the gate's own tree below it. Three gates drive
# registers spread over most of the core: u_comb1.u_unit_gate (908 registers, 59 to
# 1,212 um by 87 to 2,079 um), u_comb2.u_unit_gate (916) and u_regen.u_pipe_gate (553). Their
# trees are seven and six levels deep below a gate that is itself a leaf load, so that their
# registers are the latest of clk_core; the tree builder then delays the register tree and the
# SRAM clock pins to balance them, with delay buffers ahead of the register tree's root and
# chains of 8 to 14 ahead of each SRAM (run signoff-3: clk_core insertion 3.03 ns at the slow
# corner on placement parasitics, against a limit of 2.7).
#
# Each gate's loads are halved along the longer side of their bounding box until a group
# holds at most 64 loads within 400 um, and then parted by side of any macro pair between
# them (flow/clock_geometry.tcl). The first group stays with the gate, which moves to its
# centroid; every other group gets a copy of the gate at its centroid with the same inputs,
# so that each register sees the same enable and test enable through a gate of the same
# cell. The detailed placement that follows legalizes.

source $::env(FLOW_DIR)/clock_geometry.tcl

namespace eval clock_gate_clone {
    variable block [ord::get_db_block]
    variable count 64
    variable span 400
    variable clones 0

    proc clone {gate} {
        variable block
        variable count
        variable span
        variable clones
        set out [$gate findITerm GCLK]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
            return
        }
        set net [$out getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set groups {}
        foreach group [clock_geometry::halve $loads $count $span] {
            lappend groups {*}[clock_geometry::sides $group]
        }
        if {[llength $groups] < 2} {
            return
        }
        set index 0
        foreach group $groups {
            lassign [clock_geometry::centroid $group] x y
            if {$index == 0} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
                foreach iterm [$gate getITerms] {
                    set from [$iterm getNet]
                    if {$from ne "NULL" && [$iterm getMTerm] ne [$out getMTerm]} {
                        [$copy findITerm [[$iterm getMTerm] getName]] connect $from
                    }
                }
                set leaf [odb::dbNet_create $block "[$net getName]_clone_$index"]
                $leaf setSigType CLOCK
                [$copy findITerm GCLK] connect $leaf
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $leaf
                }
                incr clones
            }
            set box [$copy getBBox]
            $copy setLocation [expr {int($x - ([$box xMax] - [$box xMin]) / 2)}] [expr {int($y - ([$box yMax] - [$box yMin]) / 2)}]
            $copy setPlacementStatus PLACED
            incr index
        }
        utl::info FLW 931 "[$gate getName]: [llength $loads] loads over [llength $groups] gates"
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
            clone $inst
        }
    }
    utl::info FLW 932 "$clones clock gates added by region"
}
detailed_placement
