# ECO 1's patch step, part two: the detailed routing of the patched database that flow/eco1_patch.tcl
# writes, in a session of its own. It reads the retry database when an earlier session of this
# script ended with one (see below), and the placed database otherwise.
source $::env(SCRIPTS_DIR)/load.tcl
set start_time [clock seconds]
set report [open $::env(REPORTS_DIR)/5_4_eco1_patch.rpt a]

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set retry $::env(RESULTS_DIR)/5_4_eco1_patch-retry.odb
set marker $::env(RESULTS_DIR)/5_4_eco1_patch.retry
set resumed [file exists $marker]
if {$resumed} {
  note "routing session on $retry"
  log_cmd read_db $retry
} else {
  note "routing session on 5_4_eco1_patch-placed.odb"
  log_cmd read_db $::env(RESULTS_DIR)/5_4_eco1_patch-placed.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] wire_shapes.tcl]
source [file join [file dirname [info script]] eco_clearance.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the nets that the patch step routes, as flow/eco1_patch.tcl names them in the report
set rerouted {}
set stream [open $::env(REPORTS_DIR)/5_4_eco1_patch.rpt]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^rerouted: (\S+)$} $line -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco1: net $name of the report is not in the database"
    }
    lappend rerouted $net
  }
}
close $stream
if {![llength $rerouted]} {
  error "eco1: the report names no rerouted net"
}


# the router can stop on a pin without access point (DRT-1231) on a net that was not touched (runs
# r36 to r38, each in its third pass). The wires of the nets on the named pins are removed, the
# database is written as the retry database with the marker file beside it, and the stage starts this
# script again in a new session (Makefile, eco1_place). The marker holds the stage's input key, and it
# stays until the routing is done, so a stage that was stopped goes on from the last retry database.
proc write_retry {} {
  write_db $::retry.new
  file rename -force $::retry.new $::retry
  set stream [open $::marker w]
  puts $stream $::env(ECO1_ROUTE_KEY)
  close $stream
  close [open $::env(RESULTS_DIR)/5_4_eco1_patch.next w]
}
proc find_pin_net {inst_name term_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco1: instance $inst_name is not in the database"
  }
  return [[$inst findITerm $term_name] getNet]
}
# the pins that stopped earlier runs (flow/eco1_no_access_pins.txt) lose their nets' wires first
if {!$resumed} {
  set stream [open [file join [file dirname [info script]] eco1_no_access_pins.txt]]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+)\s+(\S+)$} $line -> inst_name term_name]} {
      error "eco1: unreadable line in eco1_no_access_pins.txt: $line"
    }
    set net [find_pin_net $inst_name $term_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      note "rerouted, on a pin that stopped an earlier run: [$net getName]"
    }
  }
  close $stream
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco1_patch_drc.rpt -verbose 1]
set cleared {}
proc release_rule {} {
  foreach net $::cleared {
    $net setNonDefaultRule NULL
  }
}
proc route_or_retry {args} {
  if {![catch {tee -variable route_log [list detailed_route {*}$::route_args {*}$args]} message]} {
    return
  }
  release_rule
  set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $route_log]
  if {$message ne "DRT-1231" || $pins eq ""} {
    write_db $::env(RESULTS_DIR)/5_4_eco1_patch-failed.odb
    error "detailed_route: $message"
  }
  foreach {line inst_name term_name} $pins {
    set net [find_pin_net $inst_name $term_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    note "rerouted after DRT-1231 in a new session: [$net getName]"
  }
  write_retry
  error "eco1: DRT-1231, routing goes on in a new session"
}

# The first session routes the patch's nets in two passes (iterations 0 and 1), which rip up no
# routed release net, and writes them. The router writes its wires only when it finishes, so a later
# stop on DRT-1231 then costs only the session in which it comes.
if {!$resumed} {
  route_or_retry -droute_end_iter 1
  write_retry
  error "eco1: first routing written after two passes, routing goes on in a new session"
}

# the patch's nets keep their wires from here on, so those that reach M6 or M7 take eco_clearance
# by hand
foreach net $rerouted {
  if {[$net getNonDefaultRule] ne "NULL"} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in {M6 M7}} {
      $net setNonDefaultRule [eco_clearance_rule]
      lappend cleared $net
      break
    }
  }
}
note "routing session: [llength $cleared] of the patch's nets under eco_clearance"
route_or_retry
release_rule

proc m7_shapes {net} {
  set shapes {}
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      if {[on_layers [list $shape] {M7}]} {
        lappend shapes $shape
      }
    }
  }
  return $shapes
}
proc new_m7_nets {nets} {
  set found {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && [on_layers [wire_shapes $wire] {M7}]} {
      lappend found $net
    }
  }
  return $found
}
# a second routing with the top layer at M6: the router refuses a guide above its top layer
# (DRT-0155) and one that leaves a net's guides in pieces (DRT-0218), so the M7 guides of the
# release's routed nets move to M6, where they still join their neighbours. set_routing_layers
# reaches the router only in a session where it has not yet run (run r33: 10 nets still took M7 in
# this second routing); the stage eco1_m7 routes such nets again in a session of its own.
set m7_nets [new_m7_nets $rerouted]
if {[llength $m7_nets]} {
  foreach net $m7_nets {
    note "routed again below M7: [$net getName]"
    odb::dbWire_destroy [$net getWire]
  }
  set m6 [[$db getTech] findLayer M6]
  set m7_held [dict create]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "M7"} {
        if {![dict exists $m7_held [$net getName]] && [$net getWire] ne "NULL"} {
          dict set m7_held [$net getName] [llength [m7_shapes $net]]
        }
        set box [$guide getBox]
        set congested [$guide isCongested]
        odb::dbGuide_destroy $guide
        odb::dbGuide_create $net $m6 $m6 $box $congested
      }
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M6
  if {[catch {detailed_route {*}$route_args} message]} {
    note "detailed routing below M7 failed ($message), routed again with M7"
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    detailed_route {*}$route_args
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach net [new_m7_nets $rerouted] {
    note "rerouted with new M7 wiring: [$net getName]"
  }
  # the routed nets keep their M7 wiring
  dict for {name count} $m7_held {
    if {[llength [m7_shapes [$block findNet $name]]] != $count} {
      write_db $::env(RESULTS_DIR)/5_4_eco1_patch-failed.odb
      error "eco1: the M7 wiring of $name changed in the second routing"
    }
  }
}

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {
  detailed_route {*}$route_args
  incr antenna_rounds
}
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco1_patch_antennas.log]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set drc_markers 0
if {[file exists $::env(REPORTS_DIR)/5_4_eco1_patch_drc.rpt]} {
  set drc_markers [regexp -all -line {^violation type} [exec cat $::env(REPORTS_DIR)/5_4_eco1_patch_drc.rpt]]
}
set unrouted 0
foreach net [$block getNets] {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && [$net getWire] eq "NULL" && $terms > 1} {
    incr unrouted
  }
}
note "drc markers $drc_markers, antenna violations $antenna_violations, nets without wires $unrouted"
regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak
note [format "run time %.1f min, peak memory %.1f GB" [expr {([clock seconds] - $start_time) / 60.0}] \
  [expr {$peak / 1048576.0}]]
close $report
write_db $::env(RESULTS_DIR)/5_route.odb
file delete $marker $retry
if {$drc_markers || $antenna_violations || $unrouted} {
  error "eco1: the patched database is not clean"
}
