# Clearance to the clock trunks for nets that an ECO stage routes. The trunk nets carry
# the non-default rule clock_trunk (flow/post_cts.tcl: triple width and the LEF's wide-wire spacing
# of 0.072 um on M6 and M7). On a routed database the detailed router keeps that spacing only around
# a net that it routes under the rule, and a net routed next to an untouched trunk wire gets the
# default spacing while the router's own DRC report shows nothing. So each net that the router is
# about to route (a net without a wire and without a rule of its own) and whose global route reaches
# M6 or M7 routes under eco_clearance, the trunks' spacing at the default width, and gets the
# default rule back once the router is done. Only those nets get it, because the rule makes the
# router several times slower. A net routed without the rule that still comes out with wiring on M6
# or M7 is named in the log, and stage eco1_trunk routes again every net left too close to a trunk
# wire. Sourcing this file wraps detailed_route.
source [file join [file dirname [info script]] wire_shapes.tcl]
if {[info commands detailed_route_plain] eq ""} {
  rename detailed_route detailed_route_plain
}
proc eco_clearance_rule {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule eco_clearance]
  if {$rule eq "NULL"} {
    create_ndr -name eco_clearance -spacing {M6:M7 0.072}
    set rule [$block findNonDefaultRule eco_clearance]
  }
  return $rule
}
proc detailed_route {args} {
  set rule [eco_clearance_rule]
  set nets {}
  set plain {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
    set upper 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] in {M6 M7}} {
        set upper 1
        break
      }
    }
    if {$upper} {
      $net setNonDefaultRule $rule
      lappend nets $net
    } else {
      lappend plain $net
    }
  }
  utl::info FLW 770 "[llength $nets] nets routed under eco_clearance, [llength $plain] without"
  catch {uplevel 1 [list detailed_route_plain {*}$args]} message options
  foreach net $nets {
    $net setNonDefaultRule NULL
  }
  set upper 0
  foreach net $plain {
    if {[$net getWire] ne "NULL" && [on_layers [wire_shapes [$net getWire]] {M6 M7}]} {
      utl::info FLW 771 "routed onto M6 or M7 without eco_clearance: [$net getName]"
      incr upper
    }
  }
  utl::info FLW 772 "$upper nets routed without eco_clearance have wiring on M6 or M7"
  return -options $options $message
}
