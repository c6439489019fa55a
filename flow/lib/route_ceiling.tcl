# ============================================================================
# route_ceiling.tcl  The global router's layer range over the kit macros
# ============================================================================

# The global router keeps no capacity on the top layer of its range over a
# macro whose obstructions cover the layer below that one. The context bank
# SRAMs have obstructions on M1 to M4, so with the quadrant's range of M2 to
# M5 the router held M5 over all four banks as full and sent every
# north-south net, the clock root among them, through the pair channels and
# the outer columns (run record R46). The detailed router has no such rule,
# and Specification 6.3 has the vertical buses cross the bank band on M5
# over the SRAMs.
#
# For the global router alone, the signal range is therefore taken one
# layer higher on a block whose macros meet that case, and that layer is
# derated in full, so that the router keeps the top layer's capacity over
# the macros and routes no net on the layer above. A probe on R45's clock
# tree database found no guide on that layer. The block's own range is set
# again before anything else reads it.

# Returns the layer above the block's top signal layer when a kit macro of
# the block has obstructions that reach the layer just below the top signal
# layer and none on that layer, else an empty string.
proc route_ceiling_layer {} {
    global block
    if {![info exists block(macro_masters)]} { return "" }
    set tech [ord::get_db_tech]
    lassign [split $block(signal_layers) -] bottom top
    set top_level [[$tech findLayer $top] getRoutingLevel]
    set applies 0
    foreach name $block(macro_masters) {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL" || $master eq ""} { error "route_ceiling: macro $name not loaded" }
        set levels {}
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || $layer eq ""} continue
            lappend levels [$layer getRoutingLevel]
        }
        if {[llength $levels] && [tcl::mathfunc::max {*}$levels] == $top_level - 1} { set applies 1 }
    }
    if {!$applies} { return "" }
    set above [$tech findRoutingLayer [expr {$top_level + 1}]]
    if {$above eq "NULL" || $above eq ""} { error "route_ceiling: no routing layer above $top" }
    return [$above getName]
}

# Before a global route: the range one layer higher, that layer derated in full.
proc set_route_ceiling {} {
    global block
    set above [route_ceiling_layer]
    if {$above eq ""} return
    lassign [split $block(signal_layers) -] bottom top
    set_routing_layers -signal $bottom-$above -clock $block(clock_layers)
    set_global_routing_layer_adjustment $above 1.0
    puts "flow: global routes on $bottom-$above, $above derated in full, so that $top keeps its capacity over the macros"
}

# After the global routes: the block's own range again.
proc clear_route_ceiling {} {
    global block
    set_routing_layers -signal $block(signal_layers) -clock $block(clock_layers)
}
