# Corner SPEF for the views. The sign-off reads one nominal extraction at its slow corner with every
# capacitance times the maximum-RC factor and at its fast corner with the minimum-RC factor, so each
# corner file is the flow's nominal extraction with only its *C_UNIT line changed.

# corner factors only: with no corner listed, parasitics.tcl sets no layer values
set ::env(CORNERS) {}
source [file join [file dirname [info script]] parasitics.tcl]

set channel [open $::env(HANDOFF_SPEF)]
set text [read $channel]
close $channel
if {![regexp -line {^\*C_UNIT 1 PF$} [string range $text 0 2000]]} {
    error "handoff_spef.tcl: $::env(HANDOFF_SPEF) has no capacitance unit of 1 PF"
}

foreach corner {slow fast} {
    set scale [dict get $::corner_capacitance_scale $corner]
    set channel [open $::env(HANDOFF_DIR)/milonga_rake_$corner.spef w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $channel
    puts "handoff: milonga_rake_$corner.spef with capacitance times $scale"
}
