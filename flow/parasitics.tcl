# Wire parasitics by corner. The sign-off extracts the routed layout once with the kit's rules
# and reads that extraction at its slow corner with every capacitance times 1.12 (maximum RC) and
# at its fast corner times 0.88 (minimum RC), with nominal resistance at both: its SPEF files of
# run signoff-4a differ only in their *C_UNIT line (1.12 PF and 0.88 PF, R_UNIT 1 OHM). The
# estimates and the ECO extraction of the flow take the same factors.
set ::corner_capacitance_scale {slow 1.12 fast 0.88}

# Placement estimates put 16% less capacitance on the signal nets than the nominal extraction of
# the same final database (674 against 780 pF over 64,066 nets of run signoff-4a), and up to 24% less
# on nets of 50 to 100 fF. The placement wire values carry that factor, so that the repairs at
# placement and after the tree see the loads that the routed wires will have.
set placement_scale 1.16

# nominal values: the platform's own layer and wire figures
set layer_rc {
    Metal1 8.54576e-03 1e-10
    Metal2 2.53519e-03 1.69121e-04
    Metal3 1.54329e-03 1.82832e-04
    Metal4 6.31424e-04 1.66454e-04
    Metal5 6.84051e-04 8.57431e-05
}
set wire_rc {
    signal 2.07259e-03 1.73072e-04
    clock 2.48603e-03 1.44812e-04
}

# Via resistance per cut as the technology LEF gives it, which is what the extraction uses.
# The platform estimates assume a tenth of that (2 ohm for Via1 to Via4).
set via_resistance {
    Via1 20e-3
    Via2 20e-3
    Via3 20e-3
    Via4 20e-3
    TopVia1 4e-3
    TopVia2 2.2e-3
}

foreach corner $::env(CORNERS) {
    if {![dict exists $::corner_capacitance_scale $corner]} {
        error "parasitics.tcl: no RC corner for the timing corner $corner"
    }
    set scale [dict get $::corner_capacitance_scale $corner]
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $via_resistance {
        set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    foreach {kind resistance capacitance} $wire_rc {
        set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale * $placement_scale}]
    }
}

# ECO extraction with the sign-off's corners: one extraction with the kit's rules, read at each
# timing corner with its capacitance factor. The nominal SPEF is written as STEM.spef and removed.
proc extract_corner_parasitics {stem} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stem.spef
    set channel [open $stem.spef]
    set text [read $channel]
    close $channel
    if {![string match "*\n\*C_UNIT 1 PF\n*" [string range $text 0 2000]]} {
        error "extract_corner_parasitics: $stem.spef has no capacitance unit of 1 PF"
    }
    foreach corner $::env(CORNERS) {
        set scale [dict get $::corner_capacitance_scale $corner]
        set channel [open $stem.$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $channel
        read_spef -corner $corner $stem.$corner.spef
        file delete $stem.$corner.spef
    }
    file delete $stem.spef
    file delete $::env(DESIGN_NAME).totCap
}
