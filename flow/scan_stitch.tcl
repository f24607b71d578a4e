# After global placement: cells of nets that straddle a macro pair first move west of the pair
# (flow/straddle_move.tcl), then the scan chains are stitched by location.
source $::env(FLOW_DIR)/straddle_move.tcl
straddle_move

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set band_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# clock port and polarity of a clock pin, traced through buffers, inverters and clock gates
proc clock_source {iterm} {
    set inverted 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 931 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            utl::error FLW 932 "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_* - sg13g2_dlygate* {
                set iterm [$inst findITerm A]
            }
            sg13g2_inv_* {
                set iterm [$inst findITerm A]
                set inverted [expr {!$inverted}]
            }
            sg13g2_*lgcp_* {
                set iterm [$inst findITerm CLK]
            }
            default {
                utl::error FLW 933 "clock net [$net getName] is driven by [$inst getName], which the scan tracer does not pass"
            }
        }
    }
}

# scan flops by domain and edge
set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    lassign [clock_source [$inst findITerm CLK]] domain inverted
    dict set domain_of $inst $domain
    set edge [expr {$inverted ? "fall" : "rise"}]
    set box [$inst getBBox]
    lappend flops [list $inst $domain $edge [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $flops] < $chain_count} {
    utl::error FLW 935 "only [llength $flops] scan flops for $chain_count chains"
}

# a synchronizer's first stage takes its D from a port, a tie cell or another domain
proc first_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            return 1
        }
        if {[dict exists $domain_of $driver] && [dict get $domain_of $driver] ne [dict get $domain_of $inst]} {
            return 1
        }
    }
    return 0
}

# chain order
# falling-edge flops lead, so that no rising-edge flop ever feeds a falling-edge one. The domains then
# follow SCAN_DOMAIN_ORDER, in which each neighbouring pair is a functional crossing that the constraints
# already bound, and a domain named twice shares its flops between its places. Within a group the flops
# run in a serpentine over bands of ten rows.
proc serpentine {flops domain edge band_height} {
    set members {}
    foreach flop $flops {
        if {[lindex $flop 1] eq $domain && [lindex $flop 2] eq $edge} {
            set band [expr {[lindex $flop 4] / $band_height}]
            set along [expr {$band % 2 ? -[lindex $flop 3] : [lindex $flop 3]}]
            lappend members [list $band $along $flop]
        }
    }
    return [lmap member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {lindex $member 2}]
}
set domain_order $::env(SCAN_DOMAIN_ORDER)
foreach flop $flops {
    if {[lindex $flop 1] ni $domain_order} {
        utl::error FLW 941 "[[lindex $flop 0] getName] is in [lindex $flop 1], which SCAN_DOMAIN_ORDER leaves out"
    }
}
foreach domain [lsort -unique $domain_order] {
    if {[llength [serpentine $flops $domain fall $band_height]] && $domain ne [lindex $domain_order 0]} {
        utl::error FLW 942 "$domain has falling-edge flops but does not lead SCAN_DOMAIN_ORDER"
    }
}
set order [serpentine $flops [lindex $domain_order 0] fall $band_height]
set used [dict create]
foreach domain $domain_order {
    set group [serpentine $flops $domain rise $band_height]
    set places [llength [lsearch -all -exact $domain_order $domain]]
    dict incr used $domain
    set part [dict get $used $domain]
    set first [expr {($part - 1) * [llength $group] / $places}]
    set last [expr {$part * [llength $group] / $places - 1}]
    lappend order {*}[lrange $group $first $last]
}

# new cells and nets
proc place_beside {inst neighbour} {
    set box [$neighbour getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}
proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# stitch
set base [expr {[llength $order] / $chain_count}]
set extra [expr {[llength $order] % $chain_count}]
set start 0
set lockups 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
    puts $report "chain $chain length $length"

    # no chain ends on a synchronizer's first stage
    set last [expr {$length - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $members $index 0] $domain_of]} {
            break
        }
    }
    if {$index < 0} {
        utl::error FLW 936 "chain $chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set tail [lindex $members $index]
        set members [lreplace $members $index $index]
        lappend members $tail
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 937 "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    # each scan port gets its own buffer, as the other ports got theirs before placement
    set input_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_in_buffer_$chain"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
    }
    [$input_buffer findITerm A] connect [$scan_in getNet]
    set source_net [output_net $input_buffer X "scan_in_buffered_$chain"]
    place_beside $input_buffer [lindex $members 0 0]
    set previous ""
    foreach member $members {
        lassign $member inst domain edge
        if {$previous ne ""} {
            lassign $previous previous_inst previous_domain previous_edge
            set source_net [output_net $previous_inst Q "[$previous_inst getName]__scan_q"]
            if {$domain ne $previous_domain} {
                if {$edge ne $previous_edge} {
                    utl::error FLW 938 "chain $chain would cross from $previous_domain $previous_edge to $domain $edge"
                }
                # lockup latch, transparent while the launching clock is low, so the next domain sees the bit half a period late
                set name "scan_lockup_${chain}_$lockups"
                set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
                set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
                [$latch findITerm D] connect $source_net
                [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
                [$latch findITerm RESET_B] connect [output_net $tie L_HI "${name}_reset"]
                set source_net [output_net $latch Q "${name}_q"]
                place_beside $latch $previous_inst
                place_beside $tie $previous_inst
                puts $report "  $name"
                incr lockups
            }
        }
        [$inst findITerm SCD] connect $source_net
        puts $report "  [$inst getName] $domain $edge"
        set previous $member
    }

    # scan out is gated by scan_en, so it stays low in functional mode as before insertion
    set tail_inst [lindex $previous 0]
    # remove the tie cell, and any port buffer behind it, that held the port low
    set port_net [$scan_out getNet]
    set net $port_net
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [llength [$net getITerms]] > 1 && $net ne $port_net} {
            break
        }
        set net "NULL"
        switch -glob [[$driver getMaster] getName] {
            sg13g2_buf_* {
                set net [[$driver findITerm A] getNet]
                odb::dbInst_destroy $driver
            }
            sg13g2_tie* {
                odb::dbInst_destroy $driver
            }
            default {
                utl::error FLW 940 "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
            }
        }
    }
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
    [$gate findITerm A] connect [output_net $tail_inst Q "[$tail_inst getName]__scan_q"]
    [$gate findITerm B] connect [[$tail_inst findITerm SCE] getNet]
    set output_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_out_buffer_$chain"]
    [$output_buffer findITerm A] connect [output_net $gate X "scan_out_gated_$chain"]
    [$output_buffer findITerm X] connect $port_net
    place_beside $gate $tail_inst
    place_beside $output_buffer $tail_inst
}
close $report
utl::info FLW 939 "scan: [llength $order] flops in $chain_count chains, $lockups lockup latches"
