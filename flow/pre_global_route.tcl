# Global routing capacity: signals and clocks on Metal2 to Metal5. The SRAM column blocks both vertical
# layers over most of the core width, so every net between the north and the south of the block crosses
# the macro rows in the west band, whose vertical tracks decide routability: Metal2 and Metal4 keep only
# what the detailed router needs for pin access and spacing. With 0.65 on Metal2 and 0.15 on Metal4, ten
# rounds left 8,723 overflowing tiles; with 0.25 and 0.05 they left 475, all over the widest macro row
# (run route-2).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1

# clock nets lose the tree's double-spacing rule: the router otherwise drops it net by net, each time
# followed by another ten rounds of rerouting around the SRAM column
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] != "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Every later global route of the stock script, the incremental ones, stops after ten rounds and leaves
# the remaining overflow over the SRAM column to the detailed router. The stock script passes these options
# only to its first call, and an incremental call otherwise runs fifty rounds and then stops the flow.
if {[info commands stock_global_route] == ""} {
    rename global_route stock_global_route
    proc global_route {args} {
        if {[lsearch -exact $args -congestion_iterations] < 0} {
            lappend args -congestion_iterations 10
        }
        stock_global_route {*}$args -allow_congestion
    }
}
