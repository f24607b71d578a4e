# ECO round on the routed database, run by 'make eco' through the flow's 'run' target.
#
# Reads 5_2_route.odb (detailed routing and its antenna repair, before fill), times it on
# extracted parasitics, repairs slew, capacitance and fanout, takes delay buffers out of the
# clocks of SRAMs whose read paths are short of slack, repairs setup and hold, legalizes only the
# new and resized cells, gives the changed nets new guides, routes every signal net again from
# its guides (unless the repair changed no net and no net breaks an antenna rule), repairs
# antennas, places the fill cells, and writes 5_4_eco.odb, which 'make eco' then makes the
# routed database 5_route.odb.
# Figures go to the log: before, from extracted parasitics with the func constraints; during
# repair, estimated; after rerouting, extracted, with hold timed as in the shift mode.
source $::env(SCRIPTS_DIR)/load.tcl
# the repair margins and cell lists of the earlier stages stay in the environment
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# extraction read at each corner as the sign-off reads it (flow/parasitics.tcl)
proc eco_extract {label} {
    extract_corner_parasitics $::env(RESULTS_DIR)/5_4_eco_$label
}

proc eco_figures {label} {
    # sta::max_fanout_violation_count crashes in this OpenROAD; fanout is counted by the sign-off
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    utl::info FLW 961 [format "ECO %s: setup worst %.3f ns, %d endpoints; hold worst %.3f ns, %d endpoints; slew %d, capacitance %d" \
        $label $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# cell masters and locations, and each net's pins, before the repair
proc eco_snapshot {} {
    set cells [dict create]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    foreach net [[ord::get_db_block] getNets] {
        set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        dict set nets [$net getName] $pins
    }
    return [list $cells $nets]
}

eco_extract before
eco_figures before

set snapshot [eco_snapshot]
set before_cells [lindex $snapshot 0]
set before_nets [lindex $snapshot 1]

log_cmd global_route -start_incremental
# Rebuffer chains (flow/serial_buffers.tcl) are not removed here: remove_buffers stopped OpenROAD
# with a segmentation fault in GlobalRouter::removeNet at global routing in runs signoff-12 and
# signoff-13, inside an incremental routing session as this one, and the global routing stage no
# longer removes them either (flow/post_global_route.tcl).
repair_design_helper

# SRAM clocks. The tree reaches each SRAM through a chain of its own delay buffers
# (delaybuf_*), which put the SRAM clocks of run signoff-17 up to 0.65 ns after the registers
# that take their read data (2.492 against 1.842 ns at slow for u_tap_bank[0] to
# u_tap_ctrl.snapshot_taps), and its tap-memory read paths were the last setup misses of the ECO
# repair (-0.047 ns), while the same late clock made its write data miss hold and take delay
# cells. Where an SRAM's worst read path has less than ECO_SRAM_READ_TARGET of slack, the last
# delay buffer before its clock pin is taken out (its loads move to its input net), one buffer a
# round for at most three rounds, where that buffer drives SRAM clock pins only. Each buffer is
# about 0.1 ns at slow. The SRAM inputs then need less hold delay and have less setup slack:
# eco_trade_sram_input_delay gives the delay cells in front of each SRAM input whose setup slack is
# under 0.25 ns the next smaller size, as long as the pin keeps the flow's hold margin.
set ::eco_sram_read_target 0.15
set ::eco_sram_input_floor 0.25
proc eco_sram_clock_pins {} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > -1e6} {
            lappend pins $pin
        }
    }
    return $pins
}
proc eco_worst_slack {paths} {
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
proc eco_advance_sram_clocks {} {
    set block [ord::get_db_block]
    set bypassed 0
    for {set round 1} {$round <= 3} {incr round} {
        set chosen {}
        foreach pin [eco_sram_clock_pins] {
            set net [get_nets -of_objects $pin]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                continue
            }
            set cell [get_cells -of_objects $driver]
            if {![string match delaybuf_* [get_full_name $cell]]} {
                continue
            }
            set read [eco_worst_slack [find_timing_paths -from $pin -path_delay max -group_path_count 1]]
            if {$read >= $::eco_sram_read_target} {
                continue
            }
            # only SRAM clock pins on this net, so that no register moves with them
            set ok 1
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $load] ref_name]]} {
                    set ok 0
                }
            }
            if {$ok} {
                dict set chosen [get_full_name $cell] [format "%s read %.3f ns" [get_full_name $pin] $read]
            }
        }
        if {[dict size $chosen] == 0} {
            break
        }
        dict for {name reason} $chosen {
            set cell [get_cells $name]
            set in_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
            set out_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            set loads [get_pins -of_objects $out_net -filter "direction == input"]
            foreach load $loads {
                disconnect_pin $out_net $load
                connect_pin $in_net $load
            }
            delete_instance $cell
            delete_net $out_net
            incr bypassed
            utl::info FLW 970 "ECO SRAM clock round $round: $name taken out ($reason)"
        }
    }
    utl::info FLW 970 "ECO SRAM clocks: $bypassed delay buffers taken out"
}


proc eco_trade_sram_input_delay {} {
    set margin $::env(HOLD_SLACK_MARGIN)
    set smaller {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 \
                 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
    set resized 0
    set pins 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
                     -filter "direction == input && is_clock == 0"] {
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup] || $setup >= $::eco_sram_input_floor} {
            continue
        }
        incr pins
        # the delay cells and buffers in a row in front of the pin, each driving that row alone
        set load $pin
        for {set depth 0} {$depth < 4 && [get_property $pin slack_max] < $::eco_sram_input_floor} {incr depth} {
            set net [get_nets -of_objects $load]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            # loads other than antenna diodes
            set loads 0
            foreach other [get_pins -of_objects $net -filter "direction == input"] {
                if {[get_property [get_cells -of_objects $other] ref_name] ne "sg13g2_antennanp"} {
                    incr loads
                }
            }
            if {[llength $driver] != 1 || $loads != 1} {
                break
            }
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {![dict exists $smaller $master]} {
                utl::info FLW 971 [format "ECO SRAM input %s: setup %.3f ns, hold %.3f ns; %s (%s) is no delay cell" \
                    [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min] [get_full_name $cell] $master]
                break
            }
            while {[dict exists $smaller $master] && [get_property $pin slack_max] < $::eco_sram_input_floor} {
                set next [dict get $smaller $master]
                replace_cell $cell [lindex [get_lib_cells */$next] 0]
                if {[get_property $pin slack_min] < $margin} {
                    replace_cell $cell [lindex [get_lib_cells */$master] 0]
                    break
                }
                set master $next
                incr resized
            }
            set load [get_pins -of_objects $cell -filter "direction == input"]
        }
    }
    utl::info FLW 971 "ECO SRAM inputs: $pins under [format %.2f $::eco_sram_input_floor] ns of setup slack, $resized delay cells made smaller"
}


# Setup left after repair_timing: on each of the worst failing paths, each single- or
# double-strength cell is given the next larger size of its own kind (sg13g2_inv_1 to
# sg13g2_inv_2 and so on), and keeps it where the endpoint's slack rises by 5 ps or more while
# the design's worst slack does not fall. A resize keeps the nets as they are, so the extracted
# wires still stand. In trial T5 on signoff-17's routed database repair_timing left one endpoint,
# u_tracker.tap_held[26] at -0.042 ns, behind an sg13g2_inv_1 driving 98 fF (0.667 ns).
proc eco_upsize_worst_paths {target} {
    set kept 0
    for {set round 1} {$round <= 3} {incr round} {
        # names first: a resize makes the timer's path objects invalid
        set worklist {}
        foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $target] {
            set cells {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output" && ![get_property $pin is_clock]} {
                    lappend cells [get_full_name [get_cells -of_objects $pin]]
                }
            }
            lappend worklist [get_full_name [get_property $path endpoint]] $cells
        }
        set before $kept
        foreach {endpoint_name cells} $worklist {
            set endpoint [get_pins -quiet $endpoint_name]
            foreach cell_name $cells {
                set cell [get_cells -quiet $cell_name]
                if {$endpoint eq "" || $cell eq ""} {
                    continue
                }
                set master [get_property $cell ref_name]
                if {![regexp {^(sg13g2_[a-z0-9]+)_([12])$} $master -> stem size]} {
                    continue
                }
                set larger [get_lib_cells -quiet */${stem}_[expr {$size * 2}]]
                set inst [[ord::get_db_block] findInst $cell_name]
                if {$larger eq "" || $inst eq "NULL" || [$inst isDoNotTouch]} {
                    continue
                }
                set slack [get_property $endpoint slack_max]
                set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
                replace_cell $cell [lindex $larger 0]
                if {[get_property $endpoint slack_max] >= $slack + 0.005 && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $worst - 1e-4} {
                    incr kept
                } else {
                    replace_cell $cell [lindex [get_lib_cells */$master] 0]
                }
            }
        }
        if {$kept == $before} {
            break
        }
    }
    utl::info FLW 972 "ECO: $kept cells on the worst setup paths made one size larger"
}

# Slew and capacitance left after repair_design. On extracted parasitics repair_design finds
# the violations but judges its buffering of a net by its own wire estimate, and the sign-off of
# run signoff-17 read 15 slew and 3 capacitance misses on 8 nets driven by single-strength
# gates and flops (up to 3.07 ns against 2.507 ns). Each net whose pin misses a limit, or comes
# within the repair margin of it, and whose driver has one or two times the drive strength, gets
# a strong buffer right at its driver, which then drives only that buffer's input; the setup
# repair below sees the buffer's delay.
proc eco_buffer_weak_drivers {} {
    set block [ord::get_db_block]
    # the repair margin of the earlier stages, applied to every limit for this search only
    set_max_transition [expr {2.5074 * (100 - $::env(SLEW_MARGIN)) / 100.0}] [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -no_line_splits
    set text [sta::redirect_string_end]
    # the library's own limit again (the slow corner's default_max_transition)
    set_max_transition 2.5074 [current_design]
    set nets {}
    set lines 0
    set unresolved 0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        incr lines
        set slash [string last / $name]
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            # the report prints bus bits plain; the database keeps them escaped
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        set iterm "NULL"
        if {$slash > 0 && $inst ne "NULL"} {
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            # a port or a pin that the database does not name so: reported, not repaired here
            incr unresolved
            utl::warn FLW 969 "ECO: slew or capacitance pin $name not found in the database"
            continue
        }
        dict set nets [[$iterm getNet] getName] 1
    }
    if {$lines == 0 && [regexp {VIOLATED} $text]} {
        error "ECO: the slew and capacitance report could not be read"
    }
    set buffered 0
    set strong 0
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isDoNotTouch]} {
            continue
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        # A net that repair_design has just split drives only its new buffers, which it placed
        # near the loads, and the timer still gives it the extracted wire of the whole former
        # net; in run signoff-19 such nets left their single-strength drivers on long wires
        # (_199122_ 2.84 ns). Every flagged net whose driver has one or two times the drive
        # strength gets the buffer; a stronger driver is left as it is.
        if {![regexp {_[12]$} [[[$driver getInst] getMaster] getName]]} {
            incr strong
            continue
        }
        set location [[$driver getInst] getLocation]
        set x [expr {double([lindex $location 0]) / [$block getDbUnitsPerMicron]}]
        set y [expr {double([lindex $location 1]) / [$block getDbUnitsPerMicron]}]
        set sta_net [get_nets -quiet $name]
        if {$sta_net eq ""} {
            error "ECO: net $name not found by the timer"
        }
        insert_buffer -net $sta_net -buffer_cell sg13g2_buf_8 -location [list $x $y] \
            -buffer_name [format "eco_drive_%d" $buffered]
        incr buffered
    }
    utl::info FLW 968 "ECO: $lines pins, $unresolved not found; [dict size $nets] nets miss a slew or capacitance limit within the margin; $strong of them have a driver of four times the drive strength or more; $buffered get a strong buffer at their driver"
}
eco_figures "repair_design, estimated"

# repair_design here sees the new nets that it makes without any wire (EST-0027) and gives them
# single-strength buffers: in run signoff-19 its fanout and wire buffers (sg13g2_buf_1) drove
# 0.31 to 0.49 pF once routed, with slews up to 3.4 ns, and setup went from +0.153 ns by the
# stage's estimate to -3.637 ns after the route. Each buffer that it added becomes an
# sg13g2_buf_8, which drives 0.5 pF well inside the slew limit.
proc eco_strengthen_new_buffers {before_cells} {
    set strengthened 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $before_cells $name] || ![regexp {^sg13g2_buf_[124]$} $master]} {
            continue
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells */sg13g2_buf_8] 0]
        incr strengthened
    }
    utl::info FLW 973 "ECO: $strengthened buffers added by repair_design made sg13g2_buf_8"
}
eco_strengthen_new_buffers $before_cells
eco_figures "new buffers strengthened, estimated"
eco_advance_sram_clocks
# the SRAM clock pins to the registers' median, and each clock's sinks within 0.5 ns at slow
source $::env(FLOW_DIR)/eco_clock_balance.tcl
eco_clock_balance::run
eco_trade_sram_input_delay
eco_figures "SRAM clocks, estimated"
eco_buffer_weak_drivers
eco_figures "strong drivers, estimated"
# The setup repair aims 0.15 ns above zero here, where the earlier stages aim 0.05 ns: the routes
# drawn again after this repair move the worst slack by about a tenth of a nanosecond either way.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) 0.15
repair_timing_helper -setup
eco_upsize_worst_paths $::env(SETUP_SLACK_MARGIN)
eco_figures "setup repaired, estimated"
set ::env(SETUP_SLACK_MARGIN) $setup_margin
# hold with its delay cells kept off the nets of near-critical setup paths
source $::env(FLOW_DIR)/hold_guard.tcl
repair_hold_guarded
eco_figures "func repaired, estimated"

# Hold in the shift mode. Its constraints give the four clocks no exceptions between one
# another, while the func constraints declare the crossings false for hold, and the flow's
# repairs saw func alone. Here the func constraints lose their hold exceptions at the crossings
# and at scan_out, and scan_en and test_mode are held high as in shift. Every clock has a rising
# edge at zero in both modes, so the hold relation between any two clocks is the same in both.
# Setup keeps the func exceptions.
set shift_hold_crossings {clk_smp clk_core  clk_core clk_mac  clk_mac clk_core  clk_ring clk_core  clk_core clk_ring}
foreach {from to} $shift_hold_crossings {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
}
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# While shifting, scan_en selects the scan input of every crossing receiver, so its functional D
# pin captures nothing from the other domain; as in the shift constraints, only those paths lose
# hold, and a hold buffer there would only slow a crossing that the synchronizer absorbs.
set crossing_receivers {
    clk_smp {u_smp_read.u_count_sync.first_stage*/D}
    clk_core {u_out.u_write_gray_sync.first_stage*/D u_ring.u_acknowledge_sync.first_stage*/D u_out.dec_data*/D u_out.dec_quality*/D}
    clk_mac {u_out.u_read_gray_sync.first_stage*/D}
    clk_ring {u_ring.u_request_sync.first_stage*/D u_ring.config_word*/D}
}
foreach {source receivers} $crossing_receivers {
    set_false_path -hold -from [get_clocks $source] -to [get_pins $receivers]
}
eco_figures "shift hold, estimated"
repair_hold_guarded
eco_figures "shift hold repaired, estimated"

# only new and resized cells may move in legalization
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name] &&
        [dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
    }
}
log_cmd detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed, or that touch a new, resized or moved cell: the incremental global
# route below gives them new guides, and every other net keeps its guides (run eco-2: 0 of
# 69,308 kept nets had new guides).
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && !([$net getSigType] in {POWER GROUND})} {
                dict set touched [$net getName] 1
            }
        }
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
        dict set touched $name 1
    }
}

# Every signal net loses its wires and keeps its guides, so that the detailed route below is a
# first routing of the whole design from the guides, as in the detailed routing stage: 15
# passes to no violation in 1 h 07 min in runs signoff-18 and signoff-19. On the wires that it
# reads back, the detailed router of this OpenROAD goes over the whole die and adds violations
# by the hundred thousand: runs eco-1 and eco-2 (796,332 after 80% of the first pass), and the
# third try of run signoff-20, which kept the wires of every net that the repair had not
# changed, 988,679 after the first pass. It also misreads some stored wires at SRAM and port
# pins (DRT-1010: the first two tries of signoff-20, about 40 SRAM nets an attempt, then one
# port net an attempt).
# A repair that changed no net, on routed wires that break no antenna rule, leaves the wires as
# the detailed router drew them, and the stage then costs no route.
set antennas_routed [check_antennas]
set reroute [expr {[dict size $touched] > 0 || $antennas_routed > 0}]
set unrouted 0
if {$reroute} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
}
utl::info FLW 962 "ECO: [dict size $touched] nets changed by the repair get new guides; $antennas_routed nets break an antenna rule on the routed wires; $unrouted signal nets lose their wires and are routed again"

# as the flow's own incremental routes: ten rounds, and any overflow left to the detailed router
log_cmd global_route -end_incremental -congestion_iterations 10 -allow_congestion

if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)]} {
    utl::info FLW 963 "ECO: stopped before detailed routing"
    report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -fields {cap slew fanout input_pins} -digits 3
    report_checks -path_delay min -group_path_count 6 -endpoint_path_count 1 -digits 3 -format end
    exit
}

# the detailed router's settings as in the flow's detailed routing step
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# Up to 40 passes, where the detailed routing stage stops after 14: that stage of run signoff-17
# went from 40 violations after its 11th pass to 23 and 11, and ended with 11 after its 14th,
# passes of 28, 12, 6 and 2 seconds. The router stops by itself once no violation is left.
lappend route_args -droute_end_iter 40
# A detailed route can stop with DRT-1231 (a pin without an access point; the instance's nets
# then lose their wires) or, on wires that it drew and reads back in the antenna rounds, with
# DRT-1010 (a misread wire; the net loses its wire). The route then runs again, at most eight
# times. The names come from this stage's log, from where the
# failed route began.
proc eco_log_size {} {
    set log [file join $::env(LOG_DIR) 5_4_eco.log]
    return [expr {[file exists $log] ? [file size $log] : 0}]
}

proc eco_route_failures {message offset} {
    set text $message
    set log [file join $::env(LOG_DIR) 5_4_eco.log]
    if {[file exists $log]} {
        set channel [open $log]
        seek $channel $offset
        append text "\n" [read $channel]
        close $channel
    }
    set block [ord::get_db_block]
    set nets {}
    foreach {match inst_name} [regexp -all -inline {(\S+)/\S+(?: \(\S+\))? does not have (?:any )?access point} $text] {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    foreach {match net_name} [regexp -all -inline {DRT-1010\] Unsupported non-orthogonal wire [^\n]* on net (\S+)} $text] {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}

proc eco_detailed_route {route_args} {
    for {set try 1} {1} {incr try} {
        set offset [eco_log_size]
        if {![catch {log_cmd detailed_route {*}$route_args} message]} {
            return
        }
        if {$try > 8} {
            error $message
        }
        set destroyed 0
        foreach net [eco_route_failures $message $offset] {
            if {!([$net getSigType] in {POWER GROUND}) && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        if {$destroyed == 0} {
            error $message
        }
        utl::warn FLW 964 "ECO: detailed route stopped on wires it had drawn; $destroyed nets lose their wires, route again"
    }
}
if {$reroute} {
    eco_detailed_route $route_args
    # the routed database before the antenna rounds, for diagnosis; no later step reads it
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
}

# Clock slew at the registers' clock pins, which the sign-off limits at the typical corner.
# Routing every net again can lengthen clock leaves, and this session holds the slow and fast
# corners only, so flow/clock_slew.tcl times the routed database at typical in a session of its
# own, on an extraction with the kit's rules, and lists the clock nets with a register clock pin
# over 140 ps. Each such net's driver takes the next larger buffer where there is one, the net
# loses its wire, and the nets of any cell that changed get new guides; the detailed router then
# draws them again in this session, which keeps every other wire.
set ::eco_clock_slew_target 140
proc eco_clock_slew {label} {
    set odb $::env(RESULTS_DIR)/5_4_eco_clock.odb
    set list $::env(RESULTS_DIR)/5_4_eco_clock_nets.txt
    file delete -force $list
    write_db $odb
    set ::env(SLEW_ODB) $odb
    set ::env(SLEW_SDC) $::env(RESULTS_DIR)/5_1_grt.sdc
    set ::env(SLEW_EXTRACT) 1
    set ::env(SLEW_TARGET_PS) $::eco_clock_slew_target
    set ::env(SLEW_LIST) $list
    set ::env(SLEW_WORST) 10
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set status [catch {exec $openroad -exit -no_init -threads 1 $::env(FLOW_DIR)/clock_slew.tcl 2>@1} output]
    # only the variables set above: the flow's own SLEW_MARGIN stays for the round after the route
    foreach name {SLEW_ODB SLEW_SDC SLEW_EXTRACT SLEW_TARGET_PS SLEW_LIST SLEW_WORST} {
        unset ::env($name)
    }
    file delete -force $odb
    puts $output
    set summary [lindex [regexp -all -inline -line {^CLOCK SLEW .*$} $output] end]
    if {$status != 0 || ![regexp {^CLOCK SLEW worst ([0-9.]+) ps} $summary -> worst] || ![file exists $list]} {
        utl::warn FLW 966 "ECO clock slew ($label): the typical-corner timing did not run; no clock net is repaired"
        return {}
    }
    set nets {}
    set channel [open $list]
    foreach line [split [read $channel] "\n"] {
        set fields [split $line "\t"]
        if {[llength $fields] == 3} {
            dict set nets [lindex $fields 0] [lrange $fields 1 2]
        } elseif {$line ne ""} {
            error "ECO clock slew: unreadable line in $list: $line"
        }
    }
    close $channel
    utl::info FLW 966 [format "ECO clock slew (%s): worst %s ps at typical, %d clock nets over %d ps" \
        $label $worst [dict size $nets] $::eco_clock_slew_target]
    return $nets
}

proc eco_clock_slew_round {nets} {
    set block [ord::get_db_block]
    set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    log_cmd global_route -start_incremental
    set resized 0
    dict for {name text} $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::warn FLW 967 "ECO clock slew: net $name not found in the database"
            continue
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set master [expr {$driver eq "NULL" ? "none" : [[$driver getMaster] getName]}]
        set action "wire drawn again"
        if {[dict exists $larger $master]} {
            replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */[dict get $larger $master]] 0]
            set action "driver [$driver getName] $master made [dict get $larger $master], wire drawn again"
            incr resized
        }
        utl::info FLW 967 "ECO clock slew: $name ([lindex $text 0] ps at [lindex $text 1]): $action"
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]] &&
            [dict get $cells_before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    if {$resized > 0} {
        log_cmd detailed_placement
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    # the flagged nets and every net of a cell that changed lose their wires
    set redraw [dict keys $nets]
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]] ||
            [dict get $cells_before [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && !([[$iterm getNet] getSigType] in {POWER GROUND})} {
                    lappend redraw [[$iterm getNet] getName]
                }
            }
        }
    }
    set destroyed 0
    foreach name [lsort -unique $redraw] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    log_cmd global_route -end_incremental -congestion_iterations 10 -allow_congestion
    utl::info FLW 967 "ECO clock slew: $resized drivers made larger, $destroyed nets drawn again"
}

# Antenna repair, up to five rounds while any net breaks a rule. The detailed routing stage
# repairs none (flow/detail_route.mk); each round costs another detailed route, and a round's
# route can leave a net that breaks a rule again. Within this session the router keeps the
# wires that it drew, so a later route reads none of them back.
# repair_antennas updates the global routes, and without -allow_congestion it marks the guides
# congested where the ECO's global route left overflow, and the detailed router then refuses
# them: run signoff-18 stopped so (DRT-0352, "Input route guides are congested") after its
# first detailed route had ended with no violation. The margin is the global routing stage's.
set ::eco_antenna_rounds 5
proc eco_antenna_rounds {route_args} {
    for {set round 1} {$round <= $::eco_antenna_rounds} {incr round} {
        set antenna_nets [check_antennas]
        utl::info FLW 965 "ECO antenna round $round: $antenna_nets nets break an antenna rule"
        if {$antenna_nets == 0} {
            return 0
        }
        if {$antenna_nets <= 10} {
            check_antennas -report_violating_nets
        }
        repair_antennas -ratio_margin 30 -allow_congestion
        eco_detailed_route $route_args
    }
    set left [check_antennas -report_violating_nets]
    utl::info FLW 965 "ECO after $::eco_antenna_rounds antenna rounds: $left nets break an antenna rule"
    return $left
}

if {$reroute} {
    # at most two clock rounds, each followed by the antenna rounds that its routes need
    eco_antenna_rounds $route_args
    for {set clock_round 1} {$clock_round <= 2} {incr clock_round} {
        set clock_nets [eco_clock_slew "clock round $clock_round"]
        if {[dict size $clock_nets] == 0} {
            break
        }
        eco_clock_slew_round $clock_nets
        eco_detailed_route $route_args
        eco_antenna_rounds $route_args
    }
    if {$clock_round > 2} {
        eco_clock_slew "after the clock rounds"
    }
}

# Hold at the SRAM inputs and setup after the last route. The repairs above time the nets that
# they change on estimates, and the routes drawn afterwards moved the hold of one SRAM input by
# 0.083 ns in run signoff-23 (u_tap_bank[1] A_DIN[53], +0.081 ns estimated, -0.003 ns at the
# sign-off) and one setup endpoint by 0.68 ns. On an extraction of the routes of this session,
# each SRAM input under the flow's hold margin gets delay cells right at the pin, whatever drives
# it, as long as its setup slack stays at ::eco_late_setup_floor or more (repair_sram_input_hold,
# flow/hold_guard.tcl); each net that misses a slew or capacitance limit on these routes gets a
# strong buffer at its weak driver (eco_buffer_weak_drivers), since a route drawn again can be
# longer than the one that the repairs above judged; and each cell on a path that then misses
# setup is tried one size larger (eco_upsize_worst_paths). Only new and resized cells move, their
# nets are drawn again, and the antenna rounds follow. Nothing is done where nothing misses.
set ::eco_late_setup_floor 0.1
proc eco_timing_after_route {route_args} {
    set block [ord::get_db_block]
    eco_extract late
    eco_figures "routed, shift-mode hold"
    set margin $::env(HOLD_SLACK_MARGIN)
    set short 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
                     -filter "direction == input && is_clock == 0"] {
        set hold [get_property $pin slack_min]
        if {[string is double -strict $hold] && $hold < $margin} {
            utl::info FLW 975 [format "ECO after the route: SRAM input %s hold %.3f ns, setup %.3f ns" \
                [get_full_name $pin] $hold [get_property $pin slack_max]]
            incr short
        }
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    utl::info FLW 975 [format "ECO after the route: %d SRAM inputs under %.3f ns of hold slack; setup worst %.3f ns; %d slew and %d capacitance misses" \
        $short $margin $setup $slew $capacitance]
    if {$short == 0 && $setup >= 0 && $slew == 0 && $capacitance == 0} {
        return 0
    }
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    log_cmd global_route -start_incremental
    if {$short > 0} {
        set guard $::env(HOLD_SETUP_GUARD)
        set ::env(HOLD_SETUP_GUARD) $::eco_late_setup_floor
        repair_sram_input_hold
        set ::env(HOLD_SETUP_GUARD) $guard
    }
    if {$slew > 0 || $capacitance > 0} {
        eco_buffer_weak_drivers
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    }
    if {$setup < 0} {
        eco_upsize_worst_paths 0.0
    }
    eco_figures "after the route, repaired, estimated"
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]] &&
            [dict get $cells_before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    log_cmd detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    set redraw {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]] ||
            [dict get $cells_before [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && !([[$iterm getNet] getSigType] in {POWER GROUND})} {
                    dict set redraw [[$iterm getNet] getName] 1
                }
            }
        }
    }
    set destroyed 0
    foreach name [dict keys $redraw] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    log_cmd global_route -end_incremental -congestion_iterations 10 -allow_congestion
    utl::info FLW 975 "ECO after the route: [dict size $redraw] nets of new or changed cells drawn again ($destroyed had wires)"
    if {[dict size $redraw] == 0} {
        return 0
    }
    eco_detailed_route $route_args
    eco_antenna_rounds $route_args
    return [dict size $redraw]
}
if {$reroute} {
    eco_timing_after_route $route_args
}

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the extraction, which drops the router's patch shapes: in run
# signoff-19, written after it, the sign-off's routing check read 17,807 minimum-area
# violations on Metal2 to Metal4 where the router had ended with none.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

eco_extract after
eco_figures "after, shift-mode hold"
eco_clock_balance::report "after, extracted"
