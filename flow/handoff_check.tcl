# The views loaded as a chip would load them: the kit's LEFs, the block's LEF and one corner's
# Liberty, linked under a generated top. Every mismatch is counted and fails the session.
set corner $::env(HANDOFF_CORNER)
set liberty $::env(HANDOFF_LIBERTY)
set work $::env(HANDOFF_CHECK_DIR)
set mismatches 0

proc mismatch {text} {
    incr ::mismatches
    puts "handoff-check $::corner: MISMATCH $text"
}

proc say {text} {
    puts "handoff-check $::corner: $text"
}

# Ports without a timing arc in the functional view. A clock is checked as a clock pin instead.
set clocks {clk_core clk_smp clk_mac clk_ring}
set exceptions {}
foreach name {scan_en test_mode} {
    dict set exceptions $name "static test pin, held low by case analysis in functional mode"
}
for {set bit 0} {$bit < 8} {incr bit} {
    dict set exceptions scan_out\[$bit\] "scan chain output, read only while shifting, so the functional constraints give it no output delay"
}
for {set bit 24} {$bit <= 30} {incr bit} {
    dict set exceptions seed_data\[$bit\] "unread, since the seed format ignores bits 30 to 24"
}

# libraries
foreach lef $::env(HANDOFF_CHECK_LEFS) {
    read_lef $lef
    say "read [file tail $lef]"
}
set master [[ord::get_db] findMaster milonga_rake]
if {$master eq "NULL"} {
    error "handoff_check.tcl: no milonga_rake in the LEFs"
}
read_liberty $liberty
set cells [get_lib_cells -quiet */milonga_rake]
if {[llength $cells] != 1} {
    error "handoff_check.tcl: [llength $cells] Liberty cells named milonga_rake"
}
set cell [lindex $cells 0]
say "read [file tail $liberty], cell [get_full_name $cell]"
set channel [open $liberty]
set head [read $channel 2000]
close $channel
if {[regexp {/\*\s*(Estimate:[^*]*)\*/} $head -> note]} {
    say "note in the view: [string trim $note]"
}

# LEF pins: signal bits by name, supplies by use
set lef_bits {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set use [$mterm getSigType]
    if {$use in {POWER GROUND}} {
        dict set lef_supplies $name [string tolower $use]
    } else {
        dict set lef_bits $name [string tolower [$mterm getIoType]]
    }
}

# Liberty ports: bits by name, buses with their ranges, supplies
set lib_bits {}
set lib_buses {}
set lib_supplies {}
set lib_ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set name [$port name]
    dict set lib_ports $name $port
    if {[$port is_pwr_gnd]} {
        dict set lib_supplies $name [get_property $port direction]
    } elseif {[$port has_members]} {
        set members [$port member_iterator]
        set indices {}
        while {[$members has_next]} {
            set bit [$members next]
            dict set lib_bits [$bit name] [get_property $bit direction]
            regexp {\[(\d+)\]$} [$bit name] -> index
            lappend indices $index
        }
        $members finish
        dict set lib_buses $name [lsort -integer $indices]
    } else {
        dict set lib_bits $name [get_property $port direction]
    }
}
$iterator finish

# LEF buses from their bit names
set lef_buses {}
dict for {name direction} $lef_bits {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend lef_buses $base $index
    }
}

# directions and widths
proc bus_range {indices} {
    set first [lindex $indices 0]
    set last [lindex $indices end]
    if {$last - $first + 1 == [llength $indices]} {
        return "\[$last:$first\]"
    }
    return "bits {$indices}"
}

set matched 0
dict for {name direction} $lef_bits {
    if {![dict exists $lib_bits $name]} {
        mismatch "$name ($direction) is in the LEF and not in the Liberty"
    } elseif {[dict get $lib_bits $name] ne $direction} {
        mismatch "$name is $direction in the LEF and [dict get $lib_bits $name] in the Liberty"
    } else {
        incr matched
    }
}
dict for {name direction} $lib_bits {
    if {![dict exists $lef_bits $name]} {
        mismatch "$name ($direction) is in the Liberty and not in the LEF"
    }
}
set buses_matched 0
dict for {base indices} $lef_buses {
    set indices [lsort -integer $indices]
    if {![dict exists $lib_buses $base]} {
        mismatch "$base\[[lindex $indices end]:[lindex $indices 0]\] is a bus in the LEF and not in the Liberty"
    } elseif {[dict get $lib_buses $base] ne $indices} {
        mismatch "$base is [bus_range $indices] in the LEF and [bus_range [dict get $lib_buses $base]] in the Liberty"
    } else {
        incr buses_matched
    }
}
dict for {name use} $lef_supplies {
    if {![dict exists $lib_supplies $name]} {
        mismatch "supply $name ($use) is in the LEF and not a supply pin of the Liberty"
    } elseif {[dict get $lib_supplies $name] ne $use} {
        mismatch "supply $name is $use in the LEF and [dict get $lib_supplies $name] in the Liberty"
    } else {
        incr matched
    }
}
say "$matched of [expr {[dict size $lef_bits] + [dict size $lef_supplies]}] LEF pins match the Liberty in name and direction\
    ([dict size $lef_supplies] of them supplies), and $buses_matched of [dict size $lef_buses] buses in width"

# generated top
set verilog $work/milonga_rake_top_$corner.v
set channel [open $verilog w]
set declarations {}
set connections {}
dict for {name direction} $lef_bits {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        if {[dict exists $declarations $base]} continue
        set indices [lsort -integer [dict get $lef_buses $base]]
        dict set declarations $base "$direction \[[lindex $indices end]:[lindex $indices 0]\] $base;"
    } else {
        dict set declarations $name "$direction $name;"
    }
}
puts $channel "module milonga_rake_top ([join [dict keys $declarations] {, }]);"
dict for {name declaration} $declarations {
    puts $channel "  $declaration"
    lappend connections ".$name\($name\)"
}
puts $channel "  milonga_rake u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $verilog
link_design milonga_rake_top
say "linked milonga_rake_top, a top of [dict size $declarations] ports around one milonga_rake"

# timing arcs of the instance, by the block pin at either end
proc block_edges {pin side} {
    set found {}
    foreach edge [get_timing_edges $side $pin] {
        set from [get_full_name [get_property $edge from_pin]]
        set to [get_full_name [get_property $edge to_pin]]
        if {[string match u_block/* $from] && [string match u_block/* $to]} {
            lappend found [list [string range $from 8 end] [string range $to 8 end] [$edge role]]
        }
    }
    return $found
}

# clocks
foreach clock $clocks {
    if {![dict exists $lib_ports $clock]} {
        mismatch "clock $clock is not a pin of the Liberty"
    } elseif {![get_property [dict get $lib_ports $clock] is_clock]} {
        mismatch "clock $clock is not a clock pin in the Liberty"
    } elseif {![llength [block_edges [get_pins u_block/$clock] -from]]} {
        mismatch "clock $clock clocks no arc"
    } else {
        say "$clock is a clock pin and clocks [llength [block_edges [get_pins u_block/$clock] -from]] arcs"
    }
}

# every other signal bit has an arc or a listed reason
set timed 0
set summary {}
dict for {name direction} $lef_bits {
    if {$name in $clocks || ![dict exists $lib_bits $name]} continue
    set pin [get_pins u_block/$name]
    set arcs [concat [block_edges $pin -to] [block_edges $pin -from]]
    set listed [dict exists $exceptions $name]
    if {[llength $arcs] && $listed} {
        mismatch "$name has timing arcs and is listed as an exception ([dict get $exceptions $name])"
    } elseif {![llength $arcs] && !$listed} {
        mismatch "$name ($direction) has no timing arc and is not listed"
    } elseif {$listed} {
        say "$name has no arc: [dict get $exceptions $name]"
    } else {
        incr timed
        set kinds {}
        foreach arc $arcs {
            lassign $arc from to role
            set other [expr {$from eq $name ? $to : $from}]
            lappend kinds "$role $other"
        }
        regsub {\[\d+\]$} $name {} base
        dict lappend summary "$base $direction: [join [lsort -unique $kinds] {, }]" $name
    }
}
dict for {line names} $summary {
    say "[llength $names] [expr {[llength $names] == 1 ? {bit} : {bits}}] of $line"
}
dict for {name reason} $exceptions {
    if {![dict exists $lef_bits $name]} {
        mismatch "listed exception $name is no pin of the LEF"
    }
}
say "$timed signal bits have arcs, [llength $clocks] are clocks, [dict size $exceptions] are listed exceptions"

say "not checked: arc values against the sign-off, the LEF's geometry against the GDS, the netlist, SPEF and SDC views,\
    antenna data, and supply voltages beyond their presence"
if {$mismatches} {
    say "FAIL with $mismatches mismatches"
    exit 1
}
say "PASS"
