# Channel fences for global placement.
#
# The SRAM column stands flush east, and each pair of back-to-back SRAMs blocks both vertical
# routing layers (Metal2 and Metal4) over its width, so a net whose cells stand in the channels on
# both sides of a pair is routed round the pair's west end: a 300 um connection then takes about
# 2 mm (run place-2). The global placer counts the straight distance and does not see this.
#
# Here each channel becomes an exclusive region for the cells that belong to it by data flow: the
# cells within CHANNEL_FENCE_DEPTH connections of that channel's two SRAMs and farther than one more
# connection from every other channel's SRAMs. Nets of more than CHANNEL_FENCE_FANOUT pins (clocks,
# resets, scan enable, broadcast selects) are not followed. All other cells are kept out of the
# channels, that is in the west band, where the vertical layers are free. A cell owned by one
# channel then has no neighbour owned by another, so no net joins two channels except through the
# west band or a net not followed.
#
# The fences only guide global placement: channel_fence_remove undoes them after it, and restores
# the soft blockages of flow/macro_place.tcl, so that legalization, the tree and the repairs work
# as before.

# the column from north to south: straddle_column of flow/straddle_move.tcl
source [file join [file dirname [info script]] straddle_move.tcl]

# the pins of every signal net of a cell that the search follows (at most fanout_limit pins)
proc channel_fence_followed {inst fanout_limit} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] <= $fanout_limit} {
            lappend result {*}$iterms
        }
    }
    return $result
}

proc channel_fence_neighbours {inst fanout_limit} {
    set result {}
    foreach other [channel_fence_followed $inst $fanout_limit] {
        set neighbour [$other getInst]
        if {![[$neighbour getMaster] isBlock]} {
            lappend result $neighbour
        }
    }
    return $result
}

# the easternmost SRAM pin of the given macros that a cell connects to through a net that the search follows
proc channel_fence_pin_x {inst macros fanout_limit} {
    set x_max -1
    foreach other [channel_fence_followed $inst $fanout_limit] {
        if {[lsearch -exact $macros [$other getInst]] >= 0} {
            set x_max [expr {max($x_max, [[$other getBBox] xMax])}]
        }
    }
    return $x_max
}

proc channel_fence_create {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set depth $::env(CHANNEL_FENCE_DEPTH)
    set fanout_limit $::env(CHANNEL_FENCE_FANOUT)
    # the placement stage does not see MACRO_PLACE_HALO, so the fences keep their own copy of it
    set halo [expr {round($::env(CHANNEL_FENCE_HALO) * $dbu)}]
    set column [straddle_column $block]
    if {[llength $column] % 2 != 0} {
        utl::error FLW 981 "the column has [llength $column] macros, not pairs"
    }
    set channels [expr {[llength $column] / 2}]

    # distance of each cell from each channel's SRAMs, by breadth-first search to depth + 1
    set distance [dict create]
    for {set channel 0} {$channel < $channels} {incr channel} {
        set seen [dict create]
        set frontier {}
        foreach macro [lrange $column [expr {2 * $channel}] [expr {2 * $channel + 1}]] {
            foreach inst [channel_fence_neighbours $macro $fanout_limit] {
                if {![dict exists $seen $inst]} {
                    dict set seen $inst 1
                    lappend frontier $inst
                }
            }
        }
        for {set level 1} {$level <= $depth + 1 && [llength $frontier] > 0} {incr level} {
            set next {}
            foreach inst $frontier {
                dict set distance $inst $channel $level
                foreach neighbour [channel_fence_neighbours $inst $fanout_limit] {
                    if {![dict exists $seen $neighbour]} {
                        dict set seen $neighbour 1
                        lappend next $neighbour
                    }
                }
            }
            set frontier $next
        }
    }

    # owners
    set members [lrepeat $channels {}]
    dict for {inst levels} $distance {
        if {[$inst isFixed] || [[$inst getMaster] isFiller]} {
            continue
        }
        set owners {}
        set close 0
        dict for {channel level} $levels {
            if {$level <= $depth} {
                lappend owners $channel
            }
            incr close
        }
        if {[llength $owners] == 1 && $close == 1} {
            set channel [lindex $owners 0]
            lset members $channel [concat [lindex $members $channel] [list $inst]]
        }
    }

    # the channels' soft blockages give way to the fences
    set ::channel_fence_blockages {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend ::channel_fence_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbBlockage_destroy $blockage
        }
    }

    for {set channel 0} {$channel < $channels} {incr channel} {
        set above [[lindex $column [expr {2 * $channel}]] getBBox]
        set below [[lindex $column [expr {2 * $channel + 1}]] getBBox]
        # the west end of each channel, CHANNEL_FENCE_OPEN wide, stays open to all cells: a net that
        # passes a pair there detours by at most twice that width
        set x_min [expr {max([$above xMin], [$below xMin]) + round($::env(CHANNEL_FENCE_OPEN) * $dbu)}]
        set y_min [expr {[$below yMax] + $halo}]
        set y_max [expr {[$above yMin] - $halo}]
        set region [odb::dbRegion_create $block "channel_fence_$channel"]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x_min $y_min [$core xMax] $y_max
        set group [odb::dbGroup_create $region "channel_fence_$channel"]
        set area 0.0
        set count 0
        set channel_macros [lrange $column [expr {2 * $channel}] [expr {2 * $channel + 1}]]
        foreach inst [lindex $members $channel] {
            # a cell at an SRAM pin in the open west end stays free
            if {[dict get $distance $inst $channel] == 1 && [channel_fence_pin_x $inst $channel_macros $fanout_limit] < $x_min} {
                continue
            }
            $group addInst $inst
            incr count
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
        set box_area [expr {([$core xMax] - $x_min) * double($y_max - $y_min) / ($dbu * $dbu)}]
        utl::info FLW 982 [format "channel %d fence (%.1f, %.1f) to (%.1f, %.1f): %d cells, %.0f um2, %.0f%% of the fence" \
            $channel [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
            [expr {$y_max / double($dbu)}] $count $area [expr {100.0 * $area / $box_area}]]
    }
}

proc channel_fence_remove {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {[string match channel_fence_* [$group getName]]} {
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
    }
    foreach region [$block getRegions] {
        if {[string match channel_fence_* [$region getName]]} {
            odb::dbRegion_destroy $region
        }
    }
    if {![info exists ::channel_fence_blockages]} {
        utl::error FLW 984 "no channel fences to remove"
    }
    foreach box $::channel_fence_blockages {
        set blockage [odb::dbBlockage_create $block {*}$box]
        $blockage setSoft
    }
    utl::info FLW 983 "channel fences removed, [llength $::channel_fence_blockages] soft blockages restored"
}
