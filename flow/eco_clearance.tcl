# Clearance to the clock trunks for nets that an ECO routes. The trunk nets carry the non-default rule
# clock_trunk (flow/post_cts.tcl: triple width and the LEF's wide-wire spacing of 0.072 um on M6 and
# M7). On a routed database the detailed router keeps that spacing only around a net that it routes
# under the rule; a net that it routes next to an untouched trunk wire gets the default spacing, and
# its own DRC report shows nothing (run r33: 91 M6 spacing violations to trunk nets, found only by
# sign-off's routing check). So every net that the router is about to route, each net without a wire
# and without a rule of its own, routes under eco_clearance, the trunk's spacing at the default width,
# and gets the default rule back once the router is done. Sourcing this file wraps detailed_route.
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
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
      lappend nets $net
    }
  }
  utl::info FLW 770 "[llength $nets] nets routed under eco_clearance"
  catch {uplevel 1 [list detailed_route_plain {*}$args]} message options
  foreach net $nets {
    $net setNonDefaultRule NULL
  }
  return -options $options $message
}
