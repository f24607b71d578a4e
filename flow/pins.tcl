set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bus {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# west edge in the front end's frozen order, each group beside the macros that it feeds
set west_groups [list \
    RM_IHPSG13_2P_256x32_c2_bm_bist [concat clk_smp rst_smp_n smp_valid [bus smp_data 63 0]] \
    RM_IHPSG13_1P_256x64_c2_bm_bist [concat clk_core rst_core_n seed_valid [bus seed_addr 7 0] [bus seed_data 31 0]] \
    RM_IHPSG13_1P_256x48_c2_bm_bist [concat clk_mac rst_mac_n dec_valid [bus dec_data 7 0] [bus dec_quality 7 0]]]
set north_pins {clk_ring rst_ring_n ring_in ring_shift ring_update ring_out}
set south_pins [concat scan_en test_mode [bus scan_in 7 0] [bus scan_out 7 0]]

set pin_width 0.3
set pin_depth 1.0
set y_pitch [expr {round(0.42 * $dbu)}]
set x_pitch [expr {round(0.48 * $dbu)}]

dict for {master_name pins} $west_groups {
    set top [$core yMin]
    set bottom [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set top [expr {max($top, [[$inst getBBox] yMax])}]
            set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
        }
    }
    if {$top <= $bottom} {
        utl::error FLW 921 "no $master_name placed to align its pins with"
    }
    set spacing [expr {double($top - $bottom) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set y [expr {round(($top - ($index + 0.5) * $spacing) / $y_pitch) * $y_pitch}]
        place_pin -pin_name $pin -layer Metal3 -location [list [expr {[$die xMin] / double($dbu) + $pin_depth / 2}] [expr {$y / double($dbu)}]] \
            -pin_size [list $pin_depth $pin_width]
        incr index
    }
}

# north and south pins over the logic band west of the macros
set band_east [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_east [expr {min($band_east, [[$inst getBBox] xMin])}]
    }
}
set band_west [$core xMin]
foreach {pins y} [list $north_pins [expr {[$die yMax] - $pin_depth * $dbu / 2}] $south_pins [expr {[$die yMin] + $pin_depth * $dbu / 2}]] {
    set spacing [expr {double($band_east - $band_west) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set x [expr {round(($band_west + ($index + 0.5) * $spacing) / $x_pitch) * $x_pitch}]
        place_pin -pin_name $pin -layer Metal2 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -pin_size [list $pin_width $pin_depth]
        incr index
    }
}
