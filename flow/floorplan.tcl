source $::env(FLOW_DIR)/scan_replace.tcl

# cell area as the floorplan will hold it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_cells [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* [$master getName]]} {
        continue
    } elseif {[$master getName] in $tie_cells} {
        # repair_tie_fanout gives each load its own tie cell
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
                set cell_area [expr {$cell_area + $loads * $area}]
            }
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(FLOORPLAN_UTILIZATION)}]

# outline
# The die is W by 2W with the same margin on every side. Rows snap to the site grid, so W is kept
# to a multiple of both the site width and half a row, and the margins to whole sites and rows.
set site NULL
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
if {$site eq "NULL"} {
    utl::error FLW 905 "site $::env(PLACE_SITE) is in no library"
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set half_row [expr {$row_height / 2}]
set width_step $site_width
while {$width_step % $half_row} {
    incr width_step $site_width
}
set margin_min [expr {round($::env(FLOORPLAN_MARGIN_MIN) * $dbu)}]
set first_step [expr {int(sqrt($core_target / 2.0) * $dbu / $width_step)}]

set best {}
for {set steps $first_step} {$steps <= $first_step + 3} {incr steps} {
    set width [expr {$steps * $width_step}]
    for {set margin_y [expr {int(ceil(double($margin_min) / $row_height)) * $row_height}]} \
        {$margin_y <= $margin_min + $width_step} {incr margin_y $row_height} {
        set margin_x [expr {round(double($margin_y) / $site_width) * $site_width}]
        set core_area [expr {double($width - 2 * $margin_x) * (2 * $width - 2 * $margin_y) / ($dbu * $dbu)}]
        set error [expr {abs($core_area - $core_target) / $core_target}]
        if {$best eq "" || $error < [lindex $best 0] - 1e-6} {
            set best [list $error $width $margin_x $margin_y $core_area]
        }
    }
}
lassign $best error width margin_x margin_y core_area

set ::env(DIE_AREA) [lmap value [list 0 0 $width [expr {2 * $width}]] {format %.3f [expr {double($value) / $dbu}]}]
set ::env(CORE_AREA) [lmap value [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {2 * $width - $margin_y}]] \
    {format %.3f [expr {double($value) / $dbu}]}]

# the outline frozen with the RTL stands from then on, whatever the sizing above gives
if {[info exists ::env(FROZEN_DIE_AREA)] && $::env(FROZEN_DIE_AREA) ne ""} {
    utl::info FLW 906 "sized die $::env(DIE_AREA) gives way to the frozen outline"
    set ::env(DIE_AREA) $::env(FROZEN_DIE_AREA)
    set ::env(CORE_AREA) $::env(FROZEN_CORE_AREA)
    lassign $::env(CORE_AREA) x0 y0 x1 y1
    set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
}
utl::info FLW 903 [format "cells %.0f um2, macros %.0f um2, core %.0f um2 for %.0f, utilization %.2f%%" \
    $cell_area $macro_area $core_area $core_target [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
utl::info FLW 904 "die $::env(DIE_AREA), core $::env(CORE_AREA)"
