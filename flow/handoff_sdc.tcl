# A mode's constraints without the sign-off's helper. The helper picks, for each clock, the register
# nearest the mean clock arrival at every corner, so the three corners are loaded together here, as
# one file serves them all. With HANDOFF_SDC_READ set, the written file is read back instead and the
# constraints that it gives are written for comparison with those of the original.
set mode $::env(HANDOFF_MODE)
set corners {slow typ fast}

define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(HANDOFF_ODB)

# parasitics
if {$::env(HANDOFF_SPEF_slow) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
    }
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

set ::clock_tree_built 1
set standalone $::env(HANDOFF_DIR)/milonga_rake_$mode.sdc

if {[info exists ::env(HANDOFF_SDC_READ)]} {
    read_sdc $standalone
    write_sdc -no_timestamp $::env(HANDOFF_DIR)/logs/${mode}_standalone.sdc
    exit
}

read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_DIR)/logs/${mode}_original.sdc

# registers that the helper chose
set register {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin [join [lrange [split $key ,] 1 end] ,]
    if {[dict exists $register $clock] && [dict get $register $clock] ne $pin} {
        error "handoff_sdc.tcl: $clock was measured from two registers, [dict get $register $clock] and $pin"
    }
    dict set register $clock $pin
    puts "handoff: $mode budgets of $clock count from $pin"
}

set channel [open $::env(HANDOFF_MODE_SDC)]
set text [read $channel]
close $channel
set helper {^source\s+\S*sdc\.tcl\s*$}
if {[regexp -all -line $helper $text] != 1} {
    error "handoff_sdc.tcl: $::env(HANDOFF_MODE_SDC) must source the helper exactly once"
}
if {[regexp {mean_clock_arrival} $text]} {
    error "handoff_sdc.tcl: mean_clock_arrival has no standalone form here"
}

set table ""
dict for {clock pin} $register {
    append table "        [list $clock $pin]\n"
}
set replacement "# port budgets count from the register nearest each clock's mean arrival in the final database
set_propagated_clock \[all_clocks\]
proc at_mean_arrival {clock} {
    set register {
$table    }
    list -clock \$clock -reference_pin \[get_pins \[dict get \$register \$clock\]\]
}"

set channel [open $standalone w]
puts $channel "# $mode mode of milonga_rake: the project's $mode constraints with the sign-off helper's registers written in"
puts -nonewline $channel [regsub -line $helper $text [string map {\\ \\\\ & \\&} $replacement]]
close $channel
