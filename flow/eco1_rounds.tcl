# ECO 1's repair rounds: the release's flow/eco.tcl, unchanged, with the layers of the released
# abstract held (ECO_HOLD_LAYERS, M7 for ECO 1). The router moves neighbouring wires and trunks even
# when they are fixed, so while detailed_route runs, every net with a shape on a held layer is
# special wiring (flow/eco_hold.tcl); and global routing gives the held layers no new wire.
source [file join [file dirname [info script]] eco_hold.tcl]
set ::eco_hold_layers $::env(ECO_HOLD_LAYERS)
if {![llength $::eco_hold_layers]} {
  error "eco1_rounds: ECO_HOLD_LAYERS is empty"
}

rename detailed_route detailed_route_unheld
proc detailed_route {args} {
  set held [hold_layers [ord::get_db_block] $::eco_hold_layers]
  puts "eco1_rounds: held as special wiring: [llength $held] nets with shapes on $::eco_hold_layers"
  set failed [catch {uplevel 1 [list detailed_route_unheld {*}$args]} message options]
  release_layers $held
  return -options $options $message
}

rename global_route global_route_unheld
proc global_route {args} {
  if {"-start_incremental" in $args} {
    foreach layer $::eco_hold_layers {
      set_global_routing_layer_adjustment $layer 1.0
    }
  }
  uplevel 1 [list global_route_unheld {*}$args]
}

source [file join [file dirname [info script]] eco.tcl]
