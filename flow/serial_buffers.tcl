# Setup repair strings rebuffer cells one after another, each the only load of the one before
# it, and then fails on that path. After the tree, 283 such cells cost 0.4 ns of worst slack
# (run route-2). The repair at global routing strings them again: 171 of its 582 new rebuffer
# cells in run signoff-3, and the worst setup path at global routing of run cts-2 ran through a
# chain of 42 sg13g2_buf_1 rebuffer cells (5.6 ns of its 7.3 ns of data delay).
#
# remove_serial_rebuffers removes every rebuffer cell that is the only load of another rebuffer
# cell and returns how many it removed; the caller repairs again without buffering.
proc remove_serial_rebuffers {} {
    set serial {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net == "NULL" || [llength [$net getITerms]] != 2} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver != "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
                lappend serial [$inst getName]
            }
        }
    }
    utl::info FLW 921 "[llength $serial] rebuffer cells driven only by another rebuffer cell"
    # remove_buffers with no argument would remove every buffer, the clock tree's too
    if {[llength $serial] > 0} {
        remove_buffers {*}$serial
    }
    return [llength $serial]
}
