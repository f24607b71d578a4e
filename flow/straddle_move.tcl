# Cells of nets that straddle a macro pair move west of the pair after global placement.
#
# Each pair of back-to-back SRAMs blocks both vertical routing layers over its width, so a net
# with cells in the channels on both sides of a pair is routed round the pair's west end: a
# 300 um connection then takes about 2 mm (run place-2), and the global placer, which counts
# the straight distance, makes about 240 such nets. Here, for each such net, the channel cells
# on one side of the pair (the side with fewer of them, leaving out cells with a pin on an SRAM
# net, which stay at the SRAM pins) move to just west of the pair's west end at their own
# height. A moved cell stands in the west band, where the vertical layers are free, so it can
# straddle no pair; its other nets grow along the channel, where the horizontal layers are
# free. Legalization and the placement repair follow as usual.
#
# Run place-3 judged it at global routing against signoff-6's placement: straddling nets after
# the tree 232 against 339, first global route 396 overflowing tiles against 666, and setup on
# the global routes at slow with maximum RC -2.109 ns (TNS -227.9 ns, 626 endpoints) against
# -5.458 ns (TNS -280.4 ns, 668).

# a moved cell stands this far west of its pair's west end (um)
set ::straddle_move_margin 10
# nets of more pins (clocks, resets, scan enable, broadcast selects) are left to their trees
set ::straddle_move_fanout 60

proc straddle_column {block} {
    set column {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend column [list [[$inst getBBox] yMax] $inst]
        }
    }
    return [lmap entry [lsort -integer -decreasing -index 0 $column] {lindex $entry 1}]
}

# pairs from north to south as {y_min y_max x_min_span x_max_span x_west}: the two SRAMs' extent
# in y, the x span that both cover, and the west end of the wider one
proc straddle_pairs {column} {
    set pairs {}
    for {set index 1} {$index + 1 < [llength $column]} {incr index 2} {
        set upper [[lindex $column $index] getBBox]
        set lower [[lindex $column [expr {$index + 1}]] getBBox]
        lappend pairs [list [$lower yMin] [$upper yMax] [expr {max([$upper xMin], [$lower xMin])}] \
            [expr {min([$upper xMax], [$lower xMax])}] [expr {min([$upper xMin], [$lower xMin])}]]
    }
    return $pairs
}

proc straddle_on_sram_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}

# the cells of a list that may move: placed, not fixed, no pin on an SRAM net
proc straddle_free {insts} {
    set free {}
    foreach inst $insts {
        if {![$inst isFixed] && ![straddle_on_sram_net $inst]} {
            lappend free $inst
        }
    }
    return $free
}

proc straddle_move {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set column [straddle_column $block]
    set pairs [straddle_pairs $column]
    set margin [expr {round($::straddle_move_margin * $dbu)}]
    set fanout_limit $::straddle_move_fanout
    set moved [dict create]
    for {set round 1} {$round <= 3} {incr round} {
        set straddling 0
        set moves 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL"} {
                continue
            }
            set iterms [$net getITerms]
            if {[llength $iterms] < 2 || [llength $iterms] > $fanout_limit} {
                continue
            }
            foreach pair $pairs {
                lassign $pair y_min y_max x_min x_max x_west
                set above {}
                set below {}
                foreach iterm $iterms {
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock]} {
                        continue
                    }
                    set box [$inst getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$x < $x_min || $x > $x_max} {
                        continue
                    }
                    if {$y > $y_max} {
                        lappend above $inst
                    } elseif {$y < $y_min} {
                        lappend below $inst
                    }
                }
                if {[llength $above] == 0 || [llength $below] == 0} {
                    continue
                }
                incr straddling
                set free_above [straddle_free [lsort -unique $above]]
                set free_below [straddle_free [lsort -unique $below]]
                # the side that can move entirely, the smaller one first
                set sides {}
                if {[llength $free_above] == [llength [lsort -unique $above]]} {
                    lappend sides [list [llength $free_above] $free_above]
                }
                if {[llength $free_below] == [llength [lsort -unique $below]]} {
                    lappend sides [list [llength $free_below] $free_below]
                }
                if {[llength $sides] == 0} {
                    continue
                }
                set side [lindex [lsort -integer -index 0 $sides] 0 1]
                foreach inst $side {
                    set box [$inst getBBox]
                    set width [expr {[$box xMax] - [$box xMin]}]
                    set x [expr {max([$core xMin], $x_west - $margin - $width)}]
                    $inst setLocation $x [$box yMin]
                    dict set moved $inst 1
                    incr moves
                }
                break
            }
        }
        utl::info FLW 951 "straddle move, round $round: $straddling straddling nets, $moves cell moves"
        if {$moves == 0} {
            break
        }
    }
    utl::info FLW 952 "straddle move: [dict size $moved] cells moved west of their pair"
}
