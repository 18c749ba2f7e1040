# ECO 1's repair rounds: the release's flow/eco.tcl, unchanged, with no new wire on the layers of the
# released abstract (ECO_KEEP_LAYERS, M7 for ECO 1). Global routing gives those layers no capacity,
# so rerouted nets stay below them, and sign-off's frozen check compares them with the release.
set ::eco_keep_layers $::env(ECO_KEEP_LAYERS)
if {![llength $::eco_keep_layers]} {
  error "eco1_rounds: ECO_KEEP_LAYERS is empty"
}

rename global_route global_route_free
proc global_route {args} {
  if {"-start_incremental" in $args} {
    foreach layer $::eco_keep_layers {
      set_global_routing_layer_adjustment $layer 1.0
    }
  }
  uplevel 1 [list global_route_free {*}$args]
}

# repair_design builds each net's tree from the incremental global routes, and with the kept layers at
# no capacity an untouched net can come back with a route that misses a pin (RSZ-0074). It reads
# placement estimates instead.
rename repair_design repair_design_routed
proc repair_design {args} {
  estimate_parasitics -placement
  uplevel 1 [list repair_design_routed {*}$args]
}

# every net that the rounds route keeps the clock trunks' spacing (flow/eco_clearance.tcl)
source [file join [file dirname [info script]] eco_clearance.tcl]

source [file join [file dirname [info script]] eco.tcl]
