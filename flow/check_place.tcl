# placed database: legal cells and macros, every supply pin on its net, grid connected
read_db $::env(PLACED_ODB)
set failures 0

if {[catch {check_placement -verbose} message]} {
    puts "FAIL placement: $message"
    incr failures
}

set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
            puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr loose
        }
    }
}
if {$loose > 0} {
    incr failures
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL grid: $net $message"
        incr failures
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        puts "FAIL macro: [$inst getName] is not fixed"
        incr failures
    }
}

if {$failures > 0} {
    puts "check_place: $failures failures"
    exit 1
}
puts "check_place: placement legal, supplies connected, grid connected"
