set corner $::env(HANDOFF_CORNER)

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_TIMING_SDC)

# parasitics
if {$::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# the model keeps the tree's insertion delay in its arcs and leaves the source latency to the chip
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay max -group_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 1 -format end -digits 3
set liberty $::env(HANDOFF_DIR)/milonga_rake_$corner.lib
write_timing_model -library_name milonga_rake_$corner -cell_name milonga_rake $liberty

set channel [open $liberty]
set text [read $channel]
close $channel

# supply pins
# write_timing_model gives the supply terminals as plain inputs, which a chip's tools would connect as
# signals, so each becomes a pg_pin at the corner's voltage
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "handoff_timing.tcl: $liberty has no nom_voltage"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    switch [$bterm getSigType] {
        POWER { set type primary_power; set level $voltage }
        GROUND { set type primary_ground; set level 0.0 }
        default continue
    }
    set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
    set replacement "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1}"
    if {![regsub $pattern $text $replacement text]} {
        error "handoff_timing.tcl: no plain pin $name in $liberty"
    }
    append voltage_maps "  voltage_map ($name, $level);\n"
}
regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n[string trimright $voltage_maps]" text

# a corner whose SRAM view stands at another temperature than the cells' is marked in the file
if {$::env(HANDOFF_NOTE) ne ""} {
    set note [string map {\\ \\\\ & \\&} $::env(HANDOFF_NOTE)]
    if {![regsub {^(library \([^)]*\) \{\n)} $text "\\1/* $note */\n" text]} {
        error "handoff_timing.tcl: no library group at the head of $liberty"
    }
}

set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
